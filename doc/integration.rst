Integration notes
=================

The density engine is one flat block in IHP SG13G2, delivered in two designs built from the same RTL. The base, ``density_engine``, has 13 banks of 512 x 64 bits and runs the core clock ``clk`` at 135 MHz (7.407 ns). The derivative, ``density_engine_1k``, has 13 banks of 1,024 x 64 bits in an outline of its own and runs ``clk`` at 120 MHz (8.333 ns). Both run the register-port clock ``reg_clk`` at 50 MHz, asynchronous to ``clk``. Both use Metal1 to TopMetal1 and leave TopMetal2 to the chip, whose grid feeds each supply net at six taps.

The chip receives two hand-offs:

- The base's main line at release 3.3 (commit c77f8df), whose layout and views are those of release 3.2 (see Layout figures), with revision 2 of the interface specification (ID 0x44450D02). Its pins, pin order, supply taps and abstract are release 1.1's, so it takes the place of any release since 1.1 in the chip's floorplan.
- The derivative's metal-only ECO ``eco1``, which gives revision 3 of the function (a single-shot trigger, ID 0x44454D03). It was made on the derivative's release 3.2 main-line layout, which stays the ECO's frozen start.

These notes describe the base, and the section The derivative ``density_engine_1k`` gives only what differs. Neither design is signed off. The full sign-off of each ends open on the kit's TopMetal2 density rule (TM2.c) alone, which the chip's grid and fill must meet (see Chip tasks over the block), and every other check passes. Coordinates are in um from the die's lower left corner, and every figure names its run (see Layout figures).

.. figure:: images/layout.png
   :width: 100%

   Final layout of the base in release 3.2, drawn by flow/picture.tcl from the routed design.

Hand-off views
--------------

``make handoff`` builds a design to its finished database and copies its views into ``build/density_engine/handoff``, or ``build/density_engine_1k/eco1/handoff`` for the derivative, whose hand-off is the ECO's database. Every file carries the design's cell name, and all views come from one run.

.. list-table::
   :header-rows: 1

   * - View
     - File (base)
     - Contents
   * - GDS
     - ``density_engine.gds``
     - The kit's cells and SRAMs merged in, with decap, spares and fill on every layer but TopMetal2
   * - Abstract
     - ``density_engine.lef``
     - Signal pins on Metal2 and Metal3, the twelve supply pins on TopMetal1, and obstructions on Metal1 to TopMetal1 over the whole outline
   * - Liberty
     - ``density_engine_slow.lib``, ``density_engine_typ.lib``, ``density_engine_fast.lib``
     - Timing models at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and -40 C
   * - Netlist
     - ``density_engine.v``
     - The final netlist with scan, spares and antenna diodes. Decap and filler cells hold no logic and are left out
   * - Parasitics
     - ``density_engine_slow.spef``, ``density_engine_typ.spef``, ``density_engine_fast.spef``
     - Extracted from the routed design
   * - Constraints
     - ``density_engine_func.sdc``, ``density_engine_shift.sdc``
     - Both modes as the timer holds them on the final layout, with the port budgets' reference registers resolved
   * - Pin order
     - ``density_engine.pins``
     - Every port with its edge, layer and centre, in order along each edge
   * - Manifest
     - ``MANIFEST``
     - Every view with its size and SHA-256, and the commit and sign-off configuration it came from (``signoff/density_engine.toml``, or ``signoff/density_engine_1k_eco1.toml`` for the derivative)

The manifests of release 3.3 are committed under ``runs/data/release_3_3/``, so a received folder can be checked view by view with ``sha256sum``. Two clean builds of the release commit gave the same manifests and the same views byte for byte (the release 3.3 record in runs/).

The Liberty views model the functional mode only, so scan shift is timed at the chip flat from the netlist, the SPEF and the ``shift`` SDC. They carry the insertion of ``clk`` and ``reg_clk`` as minimum and maximum clock tree path tables for the chip's clock tree tool, and are written from the functional constraints without their driving cell. The kit gives one set of nominal extraction rules. The typical SPEF is that extraction, and the slow and fast files scale every capacitance by 1.12 and 0.88, as sign-off does.

``make check-views``, a step of ``make signoff``, holds the abstract to the final DEF and the base's to release 1.1's (size, the 218 pins with their shapes, and the obstructions), each Liberty view's 780 port figures to flat timing with that corner's SPEF within 10 ps optimistic and 50 ps pessimistic, and the netlist to the one that passed equivalence (runs/, the hand-off views record). Every view of both hand-offs passed in ``release 3.2``. The chip's timing must allow for two effects:

- The views' clock-to-output arcs and clock tree paths carry no OCV derate, while their setup and hold values do, so the chip's 5% cell derate applies to them as to any cell.
- The hold of ``bmp_ready`` in the base's views is pessimistic against flat timing by up to 38 ps at the slow corner, 22 ps at typical and 15 ps at fast, and a few ``reg_addr`` and ``reg_wdata`` bits by up to 7.5 ps (views check of ``release 3.2``). The router's timer, which writes the views, shortens a gate's min delay where two of its inputs switch together, and sign-off does not.

Ports and pins
--------------

The base's die is 2,776.32 x 1,742.58 um, with the core 20.16 um inside the east and west edges and 22.68 um inside the north and south edges. The interface specification gives the behaviour at every port and register. Every input is timed as driven by ``sg13g2_buf_4`` and every output as loaded by 20 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Edge, layer
     - Budget in ``func``
   * - FFT input
     - ``fft_valid``, ``fft_last``, ``fft_i[17:0]``, ``fft_q[17:0]`` in, ``fft_ready`` out
     - ``clk``
     - west, Metal3
     - 3.3 ns
   * - Bitmap readout
     - ``bmp_valid``, ``bmp_last``, ``bmp_data[63:0]`` out, ``bmp_ready`` in
     - ``clk``
     - east, Metal3
     - 3.8 ns
   * - Trigger
     - ``trig_hit``, ``trig_bin[7:0]`` out
     - ``clk``
     - east, Metal3
     - 4.2 ns
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]`` in, ``reg_ack``, ``reg_rdata[31:0]`` out
     - ``reg_clk``
     - south (west half), Metal2
     - 8.0 ns
   * - Clocks
     - ``clk``, ``reg_clk``
     -
     - south, Metal2
     - 7.407 ns and 20 ns periods
   * - Resets
     - ``rst_n``, ``reg_rst_n``
     - asynchronous
     - south, Metal2
     - bounded to 7.407 ns up to their synchronizers, no hold check
   * - Test ports
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``, and ``reg_clk`` for ``test_mode``, ``scan_en`` and chain 7
     - north, Metal2
     - 1.852 ns on ``clk``, 5.0 ns on ``reg_clk``
   * - Supply
     - ``VDD``, ``VSS``
     -
     - TopMetal1 at the taps
     -

A budget is the delay that the chip may spend outside the block, from the clock's mean arrival at the block's port registers (the reference register that the SDC names for each port) to an input pin, or from an output pin to the capturing register's setup. The minimum delay is 0 ns on every port, so the chip's paths to and from the block must cover their own hold with the clocks balanced (see Clocks). The test ports take a quarter of the period of each clock that they reach. In scan shift both clocks run at 40 ns, and every port takes 10 ns, a quarter of that period, with ``rst_n`` bounded on both clocks and ``reg_rst_n`` on ``reg_clk``.

The pins do not stand in bit order along an edge, so the chip must take their order from the pin order file, which has one line per port with the columns ``edge``, ``pin``, ``layer``, ``x_um`` and ``y_um`` (the pin centre), sorted by edge and then along it. The file lists each supply net once, at its first tap, so the supply pins should be taken from the abstract or from Supply taps. The pin spans are in Layout figures.

Clocks
------

``clk`` enters at the middle of the south edge, next to ``rst_n``, and its tree reaches every flop and the clock pins of all 14 SRAMs. ``reg_clk`` enters on the south edge among the register-port pins and clocks only the port side of the register port. The spare registers' clock pins are tied low. Both trees were checked on extracted wires at every corner, and their insertion and skew, against the specification's 3.0 ns and 0.6 ns, are in Layout figures.

The chip's clock tree balances the engine with the FFT block and the acquisition controller, which exchange synchronous data with it. At the ``clk`` pin it must match the block's mean arrival at its port registers, the reference of every port budget: 1.740 ns at the slow corner, 1.104 ns at typical and 0.739 ns at fast (``release 3.2``).

Each SRAM clock pin has a leaf of its own and leads the registers of the SRAM's read data by about 0.20 ns (0.17 to 0.23 ns at the slow corner by the clock check), which the bank read needs at 135 MHz. Bank 0's SRAM clock pin is therefore the earliest sink and sets the skew. The input ports keep at least +0.081 ns of hold at the fast corner (see Layout figures), so the FFT block's clock should not lead the engine's port registers by more than its own clock-to-output and wire delay.

Register-port clock and crossings
---------------------------------

``reg_clk`` and ``clk`` may come from unrelated sources, and the block keeps no phase relation between them. The register port crosses by a four-phase level handshake, in which a request level and an acknowledge level are synchronized and the words that they guard are held. An access takes 5 to 7 ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``, and a mask access that meets bins arriving back to back up to 17.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Kind
   * - Request level
     - ``reg_clk`` to ``clk``
     - two-flop synchronizer (``u_register_port.u_request_sync``)
   * - Acknowledge level
     - ``clk`` to ``reg_clk``
     - two-flop synchronizer (``u_register_port.u_acknowledge_sync``)
   * - Address, write flag, write data
     - ``reg_clk`` to ``clk``
     - held words, read only after the synchronized request
   * - Read data
     - ``clk`` to ``reg_clk``
     - held word, read only after the synchronized acknowledge
   * - ``rst_n`` into the port side
     - pin to ``reg_clk``
     - reset synchronizer (``u_reset_core_port``)

Each crossing is bounded by a ``set_max_delay`` of one ``clk`` period without clock latency and has its hold check cut. These bounds and the same bound on the reset pins' paths into their synchronizers are the block's only timing exceptions, 13 covering 322 endpoints (``release 3.2``, ``runs/signoff.csv``). A flat chip timing run should read the ``func`` SDC or keep the same bounds, and otherwise treat the two clocks as asynchronous.

Resets
------

Both resets are active low and asynchronous at the pins. Each is registered on assertion and release by a two-flop reset synchronizer in every clock domain that it reaches, and both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Holds at the ports
   * - ``rst_n``
     - 80 ns (4 ``reg_clk`` cycles, which covers 9 ``clk`` cycles at either rate)
     - the core: pipelines, row buffer, scheduler, readout, BIST, registers, counters and trigger
     - ``fft_ready``, ``bmp_valid`` and ``trig_hit`` low, ``reg_ack`` low with new requests refused
   * - ``reg_rst_n``
     - 80 ns (4 ``reg_clk`` cycles)
     - the port side of the register port
     - ``reg_ack`` low

The two resets need no order, and a reset of one alone leaves the other side running. A reset takes hold at the ports within three edges of the port's clock. After ``rst_n`` rises, ``fft_ready`` rises within 8 ``clk`` cycles, and the engine discards bins up to and including the first one with ``fft_last``. A register access after either reset is acknowledged within the port's usual bounds, counted from ``reg_req`` or from the third ``reg_clk`` edge after the reset rises, whichever is later. A master that is not reset with the port must lower ``reg_req`` while ``reg_rst_n`` is low, because a request still high after that reset is taken as a new access and performed again. The bitmap and mask SRAMs keep their contents through a reset and the mask has no reset value, so software must write the mask before it enables the trigger. The interface specification (Resets) gives the outcome of a reset that meets a register write.

Registers used at bring-up
--------------------------

The register map is complete in the interface specification. Addresses are word addresses.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Use
   * - 0x000
     - ID
     - 0x44450D02 in the base (13 banks, revision 2) since release 1.1, 0x44454D03 in the derivative's hand-off. The first check of the register port
   * - 0x001
     - CONTROL
     - [0] trigger_enable, set only after the mask is written. The derivative adds [1] single_shot (see Revision 3)
   * - 0x002
     - COMMAND
     - write 1 to [0] decay, [1] readout, [2] bist or [3] clear_counters
   * - 0x003
     - STATUS
     - [0] decay, [1] readout and [2] BIST pending or running, [3] synced to the spectrum framing
   * - 0x009, 0x00B
     - TRIGGER_COUNT, LAST_TRIGGER
     - triggers raised, and the bin of the last one
   * - 0x00C
     - BIST_STATUS
     - [13:0] fail flag per SRAM (bit b for bank b, bit 13 for the mask), [16] done
   * - 0x00D
     - BIST_INJECT
     - [3:0] SRAM index, [8] enable, to force one SRAM to fail
   * - 0x100 to 0x1FF
     - MASK
     - upper limit in [31:16] and lower limit in [15:0] of bin (address - 0x100)


Memory BIST
-----------

The BIST runs March C- over all 14 SRAMs through their functional ports, with all-zero and all-one backgrounds. The SRAMs' own BIST ports are tied off inside the block, so the chip connects nothing for it. A run is started and read through the register port:

1. Write COMMAND with bit 2 set. STATUS bit 2 reads 1 while the run is pending or running.
2. The input stops after the next accepted bin that ends a spectrum (at once between spectra), the pipeline drains, and the test runs. ``trig_hit`` stays low and mask accesses wait until the end.
3. Poll STATUS until bit 2 reads 0. BIST_STATUS then holds done (bit 16) and one fail flag per SRAM in bits 13 to 0, all zero on a pass.
4. A passing run, or one with BIST_INJECT set, leaves every count and mask word at zero, so the mask must be loaded again before the trigger is enabled.

Done alone is no sign that the run asked for has ended, because it still shows the previous run while a new one waits for the end of the spectrum under way. A mask loaded in that time is cleared by the new run.

While BIST_INJECT's enable bit is set, the compare of the selected SRAM expects inverse data, so that SRAM alone fails. The March takes 768 x BANK_ROWS ``clk`` cycles. With an idle input, ``fft_ready`` is low for 6,154 to 6,157 cycles in the base (45.6 us) and 12,298 to 12,301 cycles in the derivative (102.5 us). Bins arriving add the rest of the spectrum under way and the pipeline's drain.

Test ports and scan
-------------------

``test_mode`` and ``scan_en`` must be held low in functional operation, and ``scan_out`` carries no defined value then. Every functional flop, 4,419 in all, is in one of eight scan chains from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 run on ``clk`` with 619 flops each and chain 7 on ``reg_clk`` with 86, so a scan pattern needs 619 shift cycles (``release 3.2``, scan check). The SRAMs are in no chain, and no chain crosses between the clocks. The 93 spare registers are scan cells in no chain (see Spare cells), and a test tool that derives the chains from the netlist must leave them out.

Scan shift runs with these settings:

- ``test_mode`` high. It bypasses the reset synchronizers, so the reset pins reach the registers directly and must be held high unless the tester means to reset.
- ``scan_en`` high to shift and low to capture. While high it holds every clock gate open. The shift constraints leave it free, so both states are timed.
- ``clk`` and ``reg_clk`` at 40 ns (25 MHz), at any phase to each other. The project's scan check shifts ``reg_clk`` 21 ns behind ``clk``.

In ``release 3.2`` the scan check shifted a pattern through all eight chains of the final netlist at 40 ns (651 edges), and every flop held its bit.

Spare cells
-----------

Both designs carry spare groups for metal-only changes. The route stage places them after the clock tree on a grid of 180 um, and adds a group beside any flop still farther than 140 um from one. Group G holds a NAND2 ``spare_G_0`` (``sg13g2_nand2_2``), an inverter ``spare_G_1`` (``sg13g2_inv_2``), a scan register with asynchronous reset and both output polarities ``spare_G_2`` (``sg13g2_sdfrbp_1``), and one tie-low cell (``sg13g2_tielo``) whose net ``spare_G_low_0`` ties all 8 inputs. A NAND2 and inverters stand in for a NOR2.

The register's data, scan data, scan enable and clock pins are tied low and its reset is held asserted, so its output Q is 0 from power-up and it is in no clock tree and no scan chain. A change that uses it must connect its clock, reset and scan pins along with its data, write its own scan order and time the new sink, as ``eco1`` did (see Revision 3).

.. list-table::
   :header-rows: 1

   * - Figure, ``release 3.2``
     - ``density_engine``
     - ``density_engine_1k``, main line
     - ``density_engine_1k``, hand-off ``eco1``
   * - Groups
     - 93
     - 88
     - 88
   * - Free spare cells, tie cells included, and their share of the logic cells
     - 372, 1.04% of 35,616
     - 352, 0.96% of 36,583
     - 337, 0.92% of 36,583
   * - Spare cells used
     - none
     - none
     - 15, from 9 groups (see Revision 3)
   * - Farthest flop from a group
     - 128.5 um
     - 128.9 um
     - 128.9 um

The spare check gives these figures and holds every group to its four cells, the tie-low cell with at most 8 loads, and each other cell free with every input tied or used with none tied. The tie check finds no buffer or inverter on a constant outside the groups.

Supply taps
-----------

The supply nets are ``VDD`` and ``VSS``, and each SRAM's array supply joins ``VDD``. The chip grid feeds each net at six taps on the tap line at mid-height (y = 871.29), at x = (i + 0.5) W / 6 with W = 2,776.32 um. The block's supply pins are TopMetal1 rectangles 6 um wide and 10 um long on the strap pair nearest each tap, ``VDD`` on the west strap 5 um west of the tap and ``VSS`` on the east strap 5 um east of it. These positions follow the frozen outline and are the sources of the sign-off's static IR analysis.

TopMetal1 strap pairs on every 24th of the die width run north to south, a wide Metal5 pair along the tap line ties them together in the spines and open areas, and Metal5 straps cross every SRAM, 6 um wide within 60 um of the tap line and 3 um elsewhere. Every tap stands over a bank (taps 0 and 1 over bank 1, 2 and 3 over bank 5, 4 and 5 over bank 9), so its current runs down its TopMetal1 strap pair and sideways across the bank in the SRAM's Metal5 straps.

The kit's average DC electromigration limits hold at 105 C. We derate them to the slow corner's 125 C by Black's equation with n = 2 and an activation energy of 0.9 eV, a factor of 0.500, so TopVia2 allows 5.0 mA a cut and TopMetal2 8.0 mA/um at the chip's side of the taps. The EM check holds every segment and via of both nets to the derated limit at 1.25 times the peak power, with the currents of the sign-off's static IR analysis. The table gives each tap's current at the peak power (156.13 mW) and at 1.25 times that power, and the worst ratio of current to derated limit on the tap's own strap and the vias under it (EM check of ``release 3.2``).

.. list-table::
   :header-rows: 1

   * - Tap
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - x of ``VDD`` / ``VSS`` (um)
     - 226.36 / 236.36
     - 689.08 / 699.08
     - 1,151.80 / 1,161.80
     - 1,614.52 / 1,624.52
     - 2,077.24 / 2,087.24
     - 2,539.96 / 2,549.96
   * - ``VDD`` at peak / at 1.25 times peak (mA)
     - 20.74 / 25.93
     - 20.81 / 26.01
     - 21.38 / 26.73
     - 21.51 / 26.88
     - 22.79 / 28.49
     - 22.86 / 28.57
   * - ``VDD`` worst ratio
     - 0.488
     - 0.487
     - 0.515
     - 0.523
     - 0.526
     - 0.531
   * - ``VSS`` at peak / at 1.25 times peak (mA)
     - 21.00 / 26.25
     - 20.66 / 25.82
     - 21.45 / 26.81
     - 21.39 / 26.73
     - 22.71 / 28.39
     - 22.91 / 28.64
   * - ``VSS`` worst ratio
     - 0.437
     - 0.426
     - 0.449
     - 0.449
     - 0.457
     - 0.465

At a ``VDD`` tap the worst ratio is on the TopVia1 array where the tap's strap meets the SRAM Metal5 strap on the tap line, and at a ``VSS`` tap on the 6 um TopMetal1 strap under the pin. The worst ratio of the whole grid is 0.579, on the SRAM Metal5 strap of ``VDD`` at (1,148.50, 870.88), beside tap 2 over bank 5. Each net's taps sum to 130.10 mA, the sign-off's power at 1.2 V.

Power and static drop
---------------------

The 13 bank SRAMs draw most of the power, 68.9 pJ a read and 80.0 pJ a write at the typical corner. The sign-off's power analysis counts only part of that energy, so the sign-off configuration adds the rest per macro through ``macro_mw``, and ``make macro-power`` holds the sum within 2% of the counted accesses (runs/, the SRAM access energy record).

Power and the static drop are taken on the specification's peak workload, the testbench's ``peak`` run (``test=peak,seed=13``). It fills the bitmap with one spectrum of axis-aligned bins that alternate between rows 0 and 103, so that every word of every bank holds a count, and reads it out. Broadband noise follows in which every segment is one whole pass of the 13 banks, so every bank does a read-modify-write in every pass. The decay sweep over the filled bitmap and a readout with the noise still arriving come last. The sign-off's window is the busiest 1,024 cycles of drawing, and ``release 3.2 sweep`` takes the full decay sweep (see Layout figures). The workload run (``test=workload,seed=3``) is the throughput run, taken by ``make release-targets``. All figures are at the typical corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Peak run, drawing, 91,818 to 99,403 ns
     - Peak run, full decay sweep, 103,190 to 110,775 ns
     - Workload run, whole window, 60,614 to 193,634 ns
     - Workload run, busiest span of noise, 173,240 to 180,825 ns
   * - Run
     - ``release 3.2``
     - ``release 3.2 sweep``
     - ``release 3.2``
     - ``release 3.2``
   * - Power
     - 156.13 mW
     - 144.48 mW
     - 81.79 mW
     - 139.71 mW
   * - In the SRAMs / outside them
     - 131.98 / 24.15 mW
     - 130.55 / 13.93 mW
     - 67.79 / 13.99 mW
     - 119.12 / 20.59 mW
   * - ``macro_mw``, bank / mask macro
     - 1.863 / 0.864 mW
     - derived for the span
     - 3.716 / 0.270 mW
     - 2.249 / 0.588 mW
   * - Static drop, ``VDD`` / ``VSS``
     - 0.688% (8.26 mV) / 0.734% (8.81 mV)
     - 0.661% (7.93 mV) / 0.712% (8.54 mV)
     - not taken
     - not taken
   * - Current of each supply net
     - 130.10 mA
     - 120.40 mA
     - not taken
     - not taken
   * - ``VDD`` current at taps 0 to 5 (mA)
     - see Supply taps
     - 18.39, 18.44, 19.62, 19.77, 22.05, 22.13
     - not taken
     - not taken
   * - ``VSS`` current at taps 0 to 5 (mA)
     - see Supply taps
     - 18.61, 18.32, 19.68, 19.67, 21.95, 22.16
     - not taken
     - not taken

The drawing span drops more on both rails and no tap carries more on the sweep, so the drawing span sets the block's share of the IR budget. ``VSS`` binds in both spans, at bank 11's read-data registers, and the east pair of taps, which feeds the east column and the lone bank, carries the most current. The filled bitmap is a transient, because under continued noise and decay the edge rows return to zero and the decay writes back no word that is all zero. A sweep in operation therefore draws less than the full sweep above, which bounds it.

The specification allows a static drop of 2% per rail at 1.25 times the peak-workload power, counted from the chip's supply, and the drops of the chip grid and of the block add. The block's drop from the taps scales with power, so its share is 1.25 times its drop at the peak, and the chip grid may take the rest of the 2%.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's share at 1.25 times peak
     - Left to the chip grid
   * - ``VDD``
     - 0.86%
     - 1.14% (13.7 mV)
   * - ``VSS``
     - 0.92%
     - 1.08% (13.0 mV)

The block's sign-off still holds it to the whole limit (1.6% at peak power), so the split must be read again from each new sign-off of the block. Release history gives the splits of earlier hand-offs.

Chip tasks over the block
-------------------------

- TopMetal2 grid. The block draws nothing on TopMetal2. The abstract obstructs TopMetal1 over the whole outline, pins included, because the block's TopMetal1 carries its supply straps, clock trunks and signal wires, so the chip's TopVia2 must land on the twelve supply pins and nowhere else. The chip may route over the block on TopMetal2.
- TopMetal2 density. The block holds no TopMetal2, so the chip's grid and TopMetal2 fill over the block must bring the chip to the kit's 25% (rule TM2.c, a global density).
- IR budget. The chip grid must keep its drop to the taps within what each block leaves at 1.25 times its peak power: 1.14% on ``VDD`` and 1.08% on ``VSS`` for the base (see Power and static drop), and 0.80% and 0.84% for the derivative (see Supply taps and drop).
- Vias and straps at the taps. The chip's TopVia2 and TopMetal2 onto each supply pin must carry that tap's current at 1.25 times the peak power within their own limits at 125 C (5.0 mA a TopVia2 cut). In the base that is up to 28.64 mA, at least six cuts (see Supply taps). In the derivative it is up to 54.83 mA at taps 2 and 3, at least 11 cuts, and 55.09 mA at tap 0, at least 12.
- Clock balancing. The chip's tree must match the block's ``clk`` latency at each corner (see Clocks).
- Test controls. The chip ties or drives ``test_mode`` and ``scan_en`` low in functional operation, and connects the scan ports where the pin order file puts them.
- Hand-off check. The chip holds each received folder to its ``MANIFEST`` (see Hand-off views).

The derivative ``density_engine_1k``
------------------------------------

``density_engine_1k`` has 13 banks of 1,024 x 64 bits, so its bitmap has 208 rows. It is built from the base's RTL with the bank depth as a parameter, under a top module and cell name of its own. Its ports, register map (but for revision 3's two registers) and every figure counted in cycles are the base's. The bank read of the 1,024-word SRAM has no slack at 135 MHz, so the derivative runs ``clk`` at 120 MHz.

The main line builds the derivative from the committed RTL as revision 2, and make builds ``eco1`` on its finished database, on which ``make handoff DESIGN=density_engine_1k`` and ``make check-views DESIGN=density_engine_1k`` work. The main line's own views (``build/density_engine_1k/final``) are revision 2 and are not handed off. In ``release 3.2`` the sign-offs of the main line and of the ECO both end open on TM2.c alone, with 28 and 29 checks passed, and every project check passes on both.

.. figure:: images/layout_1k.png
   :width: 100%

   Final layout of the derivative density_engine_1k, release 3.2's ECO eco1, drawn the same way.

The table gives what the chip sees differently from the base, from ``release 3.2`` unless it names another run. The main line's figures are the hand-off's (its latencies to 1 ps) except where the last column gives its own.

.. list-table::
   :header-rows: 1

   * - Item
     - Hand-off, ``eco1``
     - Main line, where it differs
   * - Function, ID, ROW_SCALE after reset
     - revision 3, 0x44454D03 (bits [15:14] give the depth), 0x0200 (2.0 rows per dB)
     - revision 2, 0x44454D02
   * - Die
     - 3,502.08 x 2,196.18 um, with the base's core margins
     -
   * - Latency to match at ``clk``, the mean arrival at the port registers, slow / typical / fast
     - 1.958 / 1.235 / 0.823 ns (``reg_clk`` 0.649 / 0.410 / 0.275 ns)
     -
   * - Insertion / skew of ``clk``, slow, typical and fast
     - 1.985 / 0.363, 1.300 / 0.256 and 0.913 / 0.200 ns over 4,388 sinks, single_shot among them
     - over 4,387 sinks
   * - SRAM clock leads, slow corner
     - 0.190 to 0.210 ns
     -
   * - Setup slack in ``func`` / ``shift``, slow corner
     - +0.242 ns (bank 9's read) / +7.421 ns. Bank reads +0.242 to +0.269 ns. Into the cells that the ECO feeds +2.41 ns or more (the register file gate's enable, from the core reset synchronizer)
     -
   * - Paths from the core reset synchronizer, slow corner
     - +1.910 ns or more (the magnitude unit's clock gate enable), recovery +3.23 ns, by ``make eco-target ECO_TARGET=classes-signoff`` on the ECO's sign-off parasitics. single_shot's reset +4.27 ns (sign-off's timing tables)
     - +1.914 ns or more (``make classes-signoff``), recovery +3.24 ns
   * - Hold slack, fast corner
     - +0.096 ns (bank 12's SRAM ``A_DIN[54]``). Into the cells that the ECO feeds +0.26 ns or more
     -
   * - Scan
     - 8 chains, 4,460 flops, 625 shift cycles (see Revision 3)
     - 4,459 flops, chain 1 of 624

Pins keep the base's edges and names, at positions of the derivative's own that its pin order file lists:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Span
   * - ``fft_*`` (39)
     - west, Metal3
     - y = 118.44 to 182.28, every fourth track
   * - ``bmp_*`` (67), then ``trig_*`` (9)
     - east, Metal3
     - y = 1,634.22 to 1,745.10 and 1,746.78 to 1,760.22
   * - ``reg_*`` (81)
     - south, Metal2
     - x = 1,079.04 to 1,232.64
   * - ``clk``, ``rst_n``
     - south, Metal2
     - x = 1,746.24 and 1,756.32
   * - ``test_mode``, ``scan_en``, ``scan_in[*]``, ``scan_out[*]``
     - north, Metal2
     - over the three spines, x = 852.00 to 2,646.24

The port budgets in ns are the base's, and the test ports take a quarter of the 8.333 ns period (2.083 ns) on ``clk``. The crossings and the reset pins' paths are bounded at 8.333 ns. The reset lengths of the interface specification hold at both rates.

Supply taps and drop
~~~~~~~~~~~~~~~~~~~~

The taps are placed as in the base, on the tap line at y = 1,098.09 with W = 3,502.08 um. Taps 0, 2 and 3 stand over the middle banks (banks 1, 5 and 9). Taps 1 and 4 stand in spines between bank columns and tap 5 over the open east column, where their straps reach few cells and no bank, so they carry little current. The table gives the hand-off's tap currents and worst ratios as for the base, at its peak power of 180.89 mW (EM check of the ECO in ``release 3.2``). The main line's currents differ by at most 0.01 mA.

.. list-table::
   :header-rows: 1

   * - Tap
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - x of ``VDD`` / ``VSS`` (um)
     - 286.84 / 296.84
     - 870.52 / 880.52
     - 1,454.20 / 1,464.20
     - 2,037.88 / 2,047.88
     - 2,621.56 / 2,631.56
     - 3,205.24 / 3,215.24
   * - ``VDD`` at peak / at 1.25 times peak (mA)
     - 44.07 / 55.09
     - 5.80 / 7.25
     - 43.86 / 54.83
     - 41.31 / 51.64
     - 7.38 / 9.23
     - 8.31 / 10.39
   * - ``VDD`` worst ratio
     - 0.773
     - 0.090
     - 0.769
     - 0.726
     - 0.115
     - 0.123
   * - ``VSS`` at peak / at 1.25 times peak (mA)
     - 44.05 / 55.07
     - 5.89 / 7.37
     - 43.87 / 54.83
     - 41.27 / 51.58
     - 7.40 / 9.24
     - 8.26 / 10.33
   * - ``VSS`` worst ratio
     - 0.754
     - 0.088
     - 0.757
     - 0.706
     - 0.087
     - 0.115

At taps 0, 2 and 3 the worst ratio is on the TopVia1 array where the tap's strap meets the SRAM Metal5 strap on the tap line, and at the other taps on the TopMetal1 strap or its rail vias. The worst ratio of the whole grid is 0.800, on the SRAM Metal5 strap of ``VSS`` beside tap 0 over bank 1. The 6 um TopMetal1 strap under each pin allows 45 mA at 125 C, and the tap's current divides up and down it.

``release 3.2 sweep`` covers 1,024 cycles of the derivative's 2,048-cycle decay sweep (211,396 to 219,929 ns), in which every bank reads and writes in every slot, on the main line's layout.

.. list-table::
   :header-rows: 1

   * - Figure, typical corner
     - Peak run's busiest 1,024 cycles of drawing
     - Decay sweep
   * - Run
     - ``release 3.2``, ``eco1``
     - ``release 3.2 sweep``, main line
   * - Power
     - 180.89 mW
     - 170.78 mW
   * - In the SRAMs / outside them
     - 159.15 / 21.74 mW
     - 158.19 / 12.58 mW
   * - Static drop, ``VDD`` / ``VSS``
     - 0.958% (11.5 mV) / 0.931% (11.2 mV)
     - 0.916% (11.0 mV) / 0.888% (10.7 mV)
   * - Current of each supply net
     - 150.74 mA
     - 142.31 mA
   * - Tap currents
     - see the table above
     - 5.2 to 41.4 mA, the most at tap 2 (41.37 mA on ``VDD``)
   * - Block's share at 1.25 times peak, ``VDD`` / ``VSS``
     - 1.20% / 1.16%
     -
   * - Left to the chip grid, ``VDD`` / ``VSS``
     - 0.80% (9.6 mV) / 0.84% (10.0 mV), less than the base leaves
     -

Every tap carries less on the sweep than on the drawing span, and the drawing span drops more on both rails, so it sets the derivative's share too. ``VDD`` binds in both spans, at the same cell in the north-west of the core. The ECO leaves the drawing span's power within 0.01 mW and its drop as it was, so the sweep was not taken again on the ECO's layout.

On noise at the derivative's reset scale (2.0 rows per dB) a bin needs a second pass with a probability of about 37%, against 13% at the base's 1.125 rows per dB (interface specification, Throughput), so the derivative stalls the FFT block about three times as often on the same signal. This is derived from the specification's formula and was not measured. The bench's throughput run, at the reset scale with every segment within 13 rows, gives 512 cycles a spectrum in both designs.

Revision 3
~~~~~~~~~~

Revision 3 adds a single-shot trigger for an acquisition controller that must see exactly one trigger each time it arms the engine. Two registers differ from revision 2:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Revision 3
   * - 0x000
     - ID
     - reads 0x44454D03 (revision 3 in bits [7:0])
   * - 0x001
     - CONTROL
     - [0] trigger_enable, [1] single_shot (RW, reset 0 by ``rst_n``)

While single_shot is set, a raise of the trigger also clears trigger_enable at the same clock edge, three cycles before ``trig_hit`` rises. Each write that sets trigger_enable therefore lets at most one trigger through, even for violations in consecutive bins such as bin 255 of one spectrum and bin 0 of the next, and software arms the engine again by setting trigger_enable. With single_shot clear the engine behaves as revision 2. The trigger, ``trig_bin`` and the latency of 11 cycles are unchanged. ``rst_n`` clears single_shot and trigger_enable, and ``reg_rst_n`` leaves both.

Software that polls sees the engine disarmed first, since a CONTROL read can return trigger_enable cleared up to four cycles before ``trig_hit`` is seen high. TRIGGER_COUNT and LAST_TRIGGER take the trigger at the edge after ``trig_hit`` rises (interface specification of revision 3, Mask trigger). That specification also gives the outcome where a CONTROL access meets the clear (Single-shot trigger), what a reset between a raise and its ``trig_hit`` leaves, and the outcome of each reset that meets a CONTROL write (Resets during a register write). ``make DESIGN=density_engine_1k eco-src`` applies the revision's patches to a copy of the sources and writes the specification into ``build/density_engine_1k/eco1/src/doc``. The ECO's bench covers these cases (the verification notes, Revision 3), the resets and the counters' edge from release 3.3 on.

The change was made on the finished release 3.2 database by a committed table of connections (``eco/plan.tsv``), which ``scripts/eco_plan.py`` holds to the layout before the ECO stage runs. 15 spare cells from 9 groups took the new logic, with single_shot in the register ``spare_40_2`` on leaves of the register file's gated clock, the core reset tree and the ``scan_en`` tree. 6 cells of the netlist had one pin moved to a new net, and 36 nets were routed again. No cell was added, removed, resized or moved. The release 3.2 record in runs/ tables every connection.

.. figure:: images/eco_spares_1k.png
   :width: 100%

   The derivative's ECO on its layout: the 15 spare cells used (red) and the 6 cells whose pins moved (yellow), in the south band, drawn by scripts/eco_picture.py on the ECO's GDS.

.. figure:: images/eco_spares_1k_detail.png
   :width: 100%

   The derivative's ECO: the 15 spare cells used (red) and the 6 cells whose pins moved (yellow), drawn by scripts/eco_picture.py on the ECO's GDS.


The ECO's sign-off (``signoff/density_engine_1k_eco1.toml``) has the derivative's locked limits, and its goals allow no cell change and at most 36 rerouted nets. It holds the pins, pin order, outline, placement, clock tree, the layers below Metal1 and every other cell to the main line's, proves the ECO's netlist equal to the RTL of revision 3, and runs the bench of revision 3. The project's check of the ECO's GDS finds the wires, vias and fill changed only in the south band where the new nets run (x = 530 to 1,737 um, y = 67 to 280 um).

single_shot joins scan chain 1 between trigger_enable and ``ref_level[3]``, so the ``clk`` chains 0 to 6 hold 625, 625, 625, 625, 625, 624 and 625 flops. Chain 7 holds 86, and the 87 free spare registers stand in none. The scan check shifted a pattern through all eight chains of the ECO's netlist in the ECO's own scan order (657 edges at 40 ns), and every flop held its bit.

Release history
---------------

Each release is rebuilt from its own commit, and its run record tells how each change came about. The table gives the hand-offs of each release and what the chip had to take again. Latencies are the ``clk`` mean arrival at the port registers at the slow, typical and fast corners. The chip grid's share is what the block left of the 2% at 1.25 times its peak, on ``VDD`` / ``VSS``. Each figure is from the release's own run unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Release, commit
     - Base hand-off
     - Derivative hand-off
     - What the chip takes again
   * - 1.0, 22f204a
     - the first layout, ``clk`` at 120 MHz, revision 1 (ID 0x44450D01)
     -
     - the first integration
   * - 1.1, 639ea87
     - a metal-only change of release 1.0 with five spare gates, revision 2 (ID 0x44450D02). Pins, pin order and abstract frozen from here on
     -
     - software for revision 2, every view. Its notes left out about two thirds of the SRAMs' access energy. Scaled from the first 135 MHz layout, the peak is about 139 mW and the chip grid's share about 1.18% / 1.09%, not 1.563% / 1.513%
   * - 2.0, c1c69ac
     - a new layout at 135 MHz in the same outline
     -
     - timing at 7.407 ns, clock balancing, every view. Chip grid 1.08% / 0.94%
   * - 2.1, c3c4fe4
     - a new layout with clock and data gating
     -
     - every view, latency 1.749 / 1.111 / 0.745 ns. Chip grid 1.12% / 1.04% on the peak run, not the 1.19% / 1.12% that its notes gave on the workload's busiest span, so a grid built to release 2.1 must be checked again
   * - 2.2, f5de32d
     - a new layout of release 2.1's RTL, SRAM clock leads trimmed, power taken on the peak run
     -
     - every view, latency 1.744 / 1.106 / 0.740 ns, chip grid 1.12% / 1.04%
   * - 3.0, 19c0257
     - release 2.2's
     - a new design at 120 MHz, revision 2 (ID 0x44454D02)
     - nothing for the base. For the derivative the first integration, chip grid 0.75% / 0.79%
   * - 3.1, 2d5c3ad
     - a new layout with the SRAM Metal5 straps 6 um wide near the tap line
     - a new layout with the same straps and a core reset tree of bounded reach
     - every view of both. Base latency 1.743 / 1.107 / 0.742 ns, chip grid 1.10% / 1.07%. Derivative latency 1.953 / 1.232 / 0.821 ns, chip grid 0.80% / 0.84%
   * - 3.2, a5d368f
     - a new layout from the route stage on, with a scan register in every spare group and a 0.3 um ring of Metal1 routing blockage around every SRAM
     - the metal-only ECO ``eco1`` of its release 3.2 layout, revision 3 (ID 0x44454D03)
     - every view of both. Base latency 1.740 / 1.104 / 0.739 ns, chip grid 1.14% / 1.08%, tap currents within 0.02 mA of release 3.1's. Derivative software for single_shot, 625 shift cycles, latency 1.958 / 1.235 / 0.823 ns, chip grid unchanged
   * - 3.3, c77f8df
     - release 3.2's layout rebuilt, with a ``MANIFEST`` in the hand-off folder
     - ``eco1`` rebuilt, with a ``MANIFEST``
     - nothing: every view equals release 3.2's byte for byte but the GDS, which differs only in its header dates

A grid built to the split of release 2.0, 2.2 or 3.1 therefore meets the base's present one, and one built to release 3.0's or 3.1's derivative meets the derivative's. The base is still release 2.2's design in function. In ``release 3.2`` its synthesized netlist was proved equal to release 2.2's RTL (``make equivalence-release``), and release 2.2's bench passed on its RTL (``make bench-regression``).

Layout figures
--------------

``release 3.2`` is ``make -j2 signoff THREADS=7 SIGNOFF_RUN_ARGS=--record`` in a clean clone of commit 5237ad3 with an empty home folder. It built both designs with ``make backend`` and signed each off with the project's checks (``make release-targets`` among them), and then built the derivative's ECO on the derivative's finished layout and signed it off with its own configuration and checks. Commit a5d368f records its figures in ``runs/signoff.csv``, and ``runs/data/release_3_2/`` keeps the outputs of its project checks. ``release 3.3``, the same command in a clean clone of c77f8df, wrote every recorded figure again unchanged and gave final DEFs, netlists, SPEF and views equal to those of ``release 3.2`` byte for byte, so its figures are those named here.

``release 3.2 sweep`` is ``make DESIGN=density_engine power-window-other OTHER_NS="103190 110775" POWER_CHECKS=power,ir POWER_THREADS=2 CHECK_THREADS=2``, then ``make DESIGN=density_engine tap-currents POWER_SIGNOFF=build/density_engine/signoff/power_other``. It ran on the layout that ``make DESIGN=density_engine backend`` built in a work tree of commit 7b760d5, whose flow and sign-off configuration are those of 5237ad3 and whose final DEF and database equal those of ``release 3.2`` byte for byte. It takes the sign-off's power and static IR checks over the peak run's full decay sweep with ``macro_mw`` derived for that span. The derivative's is the same with ``DESIGN=density_engine_1k`` and ``OTHER_NS="211396 219929"``, on its main-line layout, which also equals that of ``release 3.2``.

Every figure of the table is from ``release 3.2``. Its source is the sign-off record (``runs/signoff.csv``) or the output of the run that it was read from. The EM check is ``make check-em``, a step of ``make check-targets``, and also gives each tap's current. ``make release-targets`` gives the workload run's power and the cell count of the final DEF.

.. list-table::
   :header-rows: 1

   * - Figure, base
     - Value
     - Source
   * - Setup slack in ``func``, slow / typical / fast corner
     - +0.222 ns (bank 8's read, ``g_bank[8].u_bank.bank_read_data[1]`` from its SRAM's ``A_DOUT[1]``) / +1.782 ns / +2.253 ns. Bank reads +0.222 ns (bank 8) to +0.260 ns (bank 5) at the slow corner
     - ``runs/signoff.csv`` (typical, fast and bank reads: sign-off report and timing tables)
   * - Setup slack in ``shift``, slow / typical / fast corner
     - +6.491 / +6.866 / +7.059 ns
     - sign-off report
   * - Hold slack, fast / typical / slow corner
     - +0.066 ns on bank 3's SRAM ``A_ADDR[5]`` from ``g_bank[3].u_bank.request_word[5]`` in both modes / +0.132 ns on the same path / +0.236 ns on ``reg_rst_n`` into its synchronizer in ``shift``
     - ``runs/signoff.csv`` (typical and slow: sign-off report)
   * - Next hold slacks at the fast corner
     - +0.068 ns on ``reg_rst_n`` into its synchronizer in ``shift``. In ``func`` +0.076 ns and +0.078 ns on the scan data pins of ``u_bitmap_readout.readout_bank[0]`` and ``u_bitmap_readout.group_data[3][11]``. At the input ports +0.081 ns on ``scan_in[5]``, +0.114 ns on ``fft_i[10]`` (``fft_q[10]`` the same) and +0.122 ns on ``reg_addr[1]``
     - sign-off report and timing tables
   * - Recovery / removal slack of the resets, ``func``
     - +2.72 ns (slow) / +0.26 ns (fast)
     - sign-off report
   * - SRAM clock lead over its read-data registers, slow / typical / fast
     - 0.195 (bank 9) to 0.210 ns / 0.124 to 0.135 ns / 0.083 to 0.094 ns
     - clock check logs
   * - ``clk`` over 4,347 sinks with 14 SRAM clock pins, slow / typical / fast
     - insertion at the latest sink 1.800 / 1.183 / 0.831 ns, earliest sink 1.396 / 0.905 / 0.621 ns (bank 0's SRAM clock pin), skew 0.404 / 0.278 / 0.210 ns
     - clock check logs
   * - ``clk`` at the 156 port registers, slow / typical / fast
     - skew 0.093 / 0.074 / 0.061 ns (the mean arrival is under Clocks)
     - sign-off report
   * - ``clk`` clock tree path in the slow Liberty view, rising, at 0.0966 ns input transition, minimum / maximum
     - 1.435 / 1.842 ns
     - the slow Liberty view
   * - ``reg_clk`` over 86 sinks, slow / typical / fast
     - insertion 0.607 / 0.393 / 0.268 ns, skew 0.021 / 0.018 / 0.011 ns, mean arrival at the port registers 0.602 / 0.382 / 0.259 ns
     - clock check logs, sign-off report
   * - Clock trees and gates
     - ``clk`` 1,061 buffers in 10 levels to its 4,333 flops, and a leaf of one or two cells for each of the 14 SRAM clock pins. ``reg_clk`` 18 buffers in 4 levels. 91 clock gates (``sg13g2_slgcp_1``)
     - clock tree stage's log, ``make release-targets`` cell count
   * - Pin spans
     - west ``fft_*`` y = 131.46 to 364.98. East ``trig_*`` y = 234.78 to 252.42, ``bmp_*`` y = 349.02 to 404.46. South ``reg_*`` x = 819.36 to 1,022.88 (``reg_clk`` 917.28, ``reg_rst_n`` 1,020.96), ``clk`` 1,388.16, ``rst_n`` 1,398.24. North test ports x = 28.80 to 2,592.96
     - pin order file
   * - Synthesized cells, registers
     - 29,890, 4,419
     - ``runs/signoff.csv`` (registers: sign-off report)
   * - Placed standard cells without fill, decap and spares
     - 35,224 cells, 585,481.5 um2, of which 885 tie cells
     - ``make release-targets``, cell count
   * - Standard-cell area with spares and antenna cells
     - 594,288.6 um2 (35,602 cells)
     - ``runs/signoff.csv`` (cells: sign-off report)
   * - Decap
     - 6.01% of the standard-cell area
     - decap check
   * - Metal density, TopMetal2 / TopMetal1 / Metal5
     - 0.00% / 39.80% / 51.25%
     - sign-off's density run
   * - DRC, LVS, antennas on the GDS with fill, decap and spares
     - TM2.c alone, clean, no net breaks a rule
     - sign-off report

Open items and estimates
------------------------

- TopMetal2 density. Rule TM2.c fails at 0.00% against 25% on all three GDS files, the only open item of the full sign-off. The recorded runs end SIGNOFF OPEN, and under the release bars, where pending rows do not hold, SIGNOFF FAIL on TM2.c alone. The chip's grid and fill set it (see Chip tasks over the block).
- Power and static drop are estimates. The activity comes from a simulation without cell delays, so glitch power is left out, and power is taken at the typical corner only. The SRAMs' access energy is the typical view's, added from access counts. The static drop assumes ideal supplies at the twelve taps.
- Peak power is taken on one seed of the ``peak`` run. The full decay sweep over its filled bitmap bounds a sweep in operation (see Power and static drop).
- Decay sweep figures come from ``release 3.2 sweep``, a project target, and are not figures of the sign-off record. The derivative's cover 1,024 of its sweep's 2,048 cycles on its main-line layout, which lacks the ECO's 36 rerouted nets.
- Electromigration. The derating to 125 C is our choice of rule, because the specification gives no mission profile and the kit no rule for other temperatures. The SRAMs' own Metal4 supply pins are listed by the check and not held, because the IR analysis joins each pin at one node inside the macro. They read up to 0.466 in the base and 1.150 in the derivative. Electromigration of signal and clock wires, peak and RMS current limits, and the dynamic drop were not analysed.
- IR split. The shares of the block and of the chip grid follow from the measured drop, not from a locked budget.
- Figures outside the sign-off record. Tap currents, the clock figures at the typical and fast corners and the workload run's power come from the named runs but are not recorded figures.
- Hold margin. The worst hold slack is +0.066 ns at the fast corner, and the input ports keep +0.081 ns or more, which the chip's tree must not eat into (see Clocks).
- Earlier releases' power. Release 1.1's corrected power and drop are scaled from the first layout at the grade, not measured on its own database. Release 2.1's figures on the peak run were measured on its layout with the sign-off's power and IR checks alone, not by a new sign-off.
- SRAMs. DRC and LVS treat the kit's SRAMs as black boxes and do not check inside them.
- Antennas. The stricter form of the kit's antenna deck, which gives a gate credit only for a diode on its own net, was not run on the release layouts.
- Extraction. The kit's rules are nominal only, and the slow and fast corners scale their capacitance.
- Liberty views. Their ``bmp_ready`` hold figures come from the views check's log of ``release 3.2``, which is not kept in runs/.
- BIST run time. The figures come from the RTL and a simulation that is not kept, and no sign-off run records them (see Memory BIST).
- Reset paths of the ECO were taken after its sign-off by ``make eco-target ECO_TARGET=classes-signoff``, which ``make signoff`` does not run.
- ECO plan. The plan names synthesized nets (``_16745_`` and the like) and the clock, reset and scan leaves of the release 3.2 layout. A new main-line layout of the derivative needs the plan checked again, which ``scripts/eco_plan.py`` does before the ECO stage and the equivalence and frozen checks after it.
- Spare registers. A change that uses a free spare register must also connect its clock, reset and scan pins (see Spare cells).

