Integration notes
=================

The density engine is one flat block, ``density_engine``, in IHP SG13G2. Its die is 2,776.32 x 1,742.58 um with the core 20.16 um inside the east and west edges and 22.68 um inside the north and south edges, and the origin of every coordinate below is the die's lower left corner. The block runs on the core clock ``clk`` at 135 MHz (7.407 ns) and on the register-port clock ``reg_clk`` at 50 MHz, which is asynchronous to it. It uses Metal1 to TopMetal1 and leaves TopMetal2 to the chip, whose grid feeds it at six taps per supply net.

These notes cover release 2.0, the 135 MHz grade. Its function is revision 2 of the interface specification, as in release 1.1, and ID reads 0x44450D02. The block is not signed off: its full sign-off ends open on the kit's TopMetal2 density rule alone, which the chip's grid and fill must meet (see Chip tasks over the block). Every other check of the sign-off command passes, and so does every project check. Every layout figure names its run and stands in the table under Layout figures. Releases 1.0 and 1.1 ran ``clk`` at 120 MHz (see Release history).

What changes for the chip
-------------------------

Release 2.0 is meant to drop into the chip's floorplan in the place of release 1.1. The table compares the two as the chip sees them.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 2.0
   * - ``clk`` period
     - 8.333 ns (120 MHz)
     - 7.407 ns (135 MHz)
   * - ``reg_clk`` period, scan shift period
     - 20 ns, 40 ns
     - unchanged
   * - Function, register map, ID
     - revision 2, 0x44450D02
     - unchanged
   * - Port budgets of the FFT input, readout, trigger and register port
     - 3.3, 3.8, 4.2 and 8.0 ns
     - unchanged in ns
   * - Test port budgets on ``clk``
     - 2.083 ns (a quarter of the period)
     - 1.852 ns (a quarter of the period)
   * - Bound on the crossings and on the reset pins' paths
     - 8.333 ns
     - 7.407 ns
   * - Outline, die, layers, supply taps
     - as in release 1.0
     - unchanged
   * - Signal pins and abstract
     - as in release 1.0
     - release 1.1's, held to its abstract by the views check ``lef_frozen``
   * - ``clk`` latency to match, slow corner
     - 1.579 ns
     - 1.573 ns
   * - Scan chains
     - 7 of 596 flops on ``clk``, 86 on ``reg_clk``, 4,258 flops
     - 618 or 619 flops on ``clk``, 86 on ``reg_clk``, 4,414 flops
   * - Power, peak workload, typical corner
     - about 139 mW (corrected, see Release history)
     - 159.06 mW
   * - Static drop at peak power, ``VDD`` / ``VSS``
     - about 0.66% / 0.73% (corrected)
     - 0.74% / 0.85%

The RTL differs from release 1.1's only inside the banks, where each lane of the update loop holds its own copy of the decay exponent. Nothing of it is visible at the ports. Every hand-off view is new, and the chip must take all of them from release 2.0.

Hand-off views
--------------

``make backend`` writes the views into ``build/density_engine/final``, and ``make handoff`` collects the set below in ``build/density_engine/handoff``. Every view comes from the finished database of the same run.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``density_engine.gds``
     - The kit's cells and SRAMs merged in, with decap, spares and fill on every layer but TopMetal2
   * - Abstract
     - ``density_engine.lef``
     - Signal pins on Metal2 and Metal3, the twelve supply pins on TopMetal1, and obstructions on Metal1 to TopMetal1 over the whole outline
   * - Liberty
     - ``density_engine_slow.lib``, ``density_engine_typ.lib``, ``density_engine_fast.lib``
     - Timing models at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and -40 C, with the clock insertion of ``clk`` and ``reg_clk``
   * - Netlist
     - ``density_engine.v``
     - The final netlist with scan, spares and antenna diodes. Decap and filler cells hold no logic and are left out
   * - Parasitics
     - one SPEF file per corner, named by corner as the Liberty views are
     - Extracted from the routed design
   * - Constraints
     - ``density_engine_func.sdc``, ``density_engine_shift.sdc``
     - Both modes as the timer holds them on the final layout, with the port budgets' reference registers resolved
   * - Pin order
     - ``density_engine.pins``
     - Every port with its edge, layer and centre, in order along each edge

The Liberty views carry the clock insertion as minimum and maximum clock tree path tables on ``clk`` and ``reg_clk``, so a chip clock tree tool that reads them can balance against the block's own tree. Each view is written in a session of its own corner from the functional constraints without their driving cell, because the chip's own drivers are timed at the chip. The views model the functional mode only. Scan shift at the chip is timed flat from the netlist, the SPEF and ``density_engine_shift.sdc``.

The kit gives one set of nominal extraction rules. Sign-off times the slow corner with 1.12 times the extracted capacitance and the fast corner with 0.88 times it, and the chip's timing of the block should use the same corners.

``make check-views``, a step of ``make signoff``, holds the views to the layout they came from: the abstract's size and pins to the final DEF, the abstract to release 1.1's (size, the 218 pins with their shapes, and the obstructions), each Liberty view's 780 port figures to flat timing of the hand-off netlist with that corner's SPEF, and the hand-off netlist to the one that passed equivalence (``runs/views.rst``). No Liberty figure was more than 10 ps optimistic or 50 ps pessimistic for the chip in ``release 2.0``. Two things the chip's timing must allow for:

- The views' clock-to-output arcs and clock tree paths carry no OCV derate, while their setup and hold values do. The chip's own 5% cell derate then applies to them as to any cell, which is how the check compares them.
- The hold of ``bmp_ready`` in the views is pessimistic by up to 35 ps at the slow corner, 21 ps at typical and 16 ps at fast, against flat timing. The router's timer, which writes the views, shortens a gate's min delay where two of its inputs switch together. OpenSTA and sign-off do not. A few ``reg_addr`` and ``reg_wdata`` bits carry up to 7 ps of the same.

Ports and pins
--------------

The behaviour at every port and register is given in the interface specification. The table below gives what the chip needs to place and time them. Every input is timed as driven by ``sg13g2_buf_4`` and every output as loaded by 20 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Edge, layer
     - Budget in ``func``
     - Budget in ``shift``
   * - FFT input
     - ``fft_valid``, ``fft_last``, ``fft_i[17:0]``, ``fft_q[17:0]`` in, ``fft_ready`` out
     - ``clk``
     - west, Metal3
     - 3.3 ns
     - 10 ns
   * - Bitmap readout
     - ``bmp_valid``, ``bmp_last``, ``bmp_data[63:0]`` out, ``bmp_ready`` in
     - ``clk``
     - east, Metal3
     - 3.8 ns
     - 10 ns
   * - Trigger
     - ``trig_hit``, ``trig_bin[7:0]`` out
     - ``clk``
     - east, Metal3
     - 4.2 ns
     - 10 ns
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]`` in, ``reg_ack``, ``reg_rdata[31:0]`` out
     - ``reg_clk``
     - south (west half), Metal2
     - 8.0 ns
     - 10 ns
   * - Clocks
     - ``clk``, ``reg_clk``
     -
     - south, Metal2
     - 7.407 ns and 20 ns periods
     - 40 ns on both
   * - Resets
     - ``rst_n``, ``reg_rst_n``
     - asynchronous
     - south, Metal2
     - bounded to 7.407 ns up to their synchronizers, no hold check
     - 10 ns, ``rst_n`` on both clocks and ``reg_rst_n`` on ``reg_clk``
   * - Test controls
     - ``test_mode``, ``scan_en``
     - ``clk`` and ``reg_clk``
     - north, Metal2
     - 1.852 ns on ``clk``, 5.0 ns on ``reg_clk``
     - 10 ns on both
   * - Scan chains 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - north, Metal2
     - 1.852 ns
     - 10 ns
   * - Scan chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - north, Metal2
     - 5.0 ns
     - 10 ns
   * - Supply
     - ``VDD``, ``VSS``
     -
     - TopMetal1 at the taps
     -
     -

A budget is the delay that the chip may spend outside the block. It counts from the clock's mean arrival at the block's port registers, which the SDC names as the reference register of each port, up to an input pin, or from an output pin to the capturing register's setup. The minimum delay is 0 ns on every port, so the chip's paths to and from the block must cover their own hold times with the clocks balanced as described under Clocks. The test ports take a quarter of the period of each clock that they reach, and in scan shift every port takes a quarter of the 40 ns period.

The placer chose the order of the pins along each edge in release 1.0, so a bus does not stand in bit order. From release 2.0 on, the floorplan places every signal pin at its shape in release 1.1's abstract, and the functional and clock pins stand exactly where they stood in releases 1.0 and 1.1. The chip must take the order from ``density_engine.pins``, which has one line per port with the columns ``edge``, ``pin``, ``layer``, ``x_um`` and ``y_um``, sorted by edge and then along it. The coordinates are the pin centres in die coordinates. The file lists each supply net once, at its first tap, so the supply pins should be taken from the abstract or the Supply taps table. The span of each group of pins is in Layout figures.

Clocks
------

``clk`` enters at the middle of the south edge, next to ``rst_n``, and its tree reaches every flop and the clock pins of all 14 SRAMs. ``reg_clk`` enters on the south edge among the register-port pins and clocks only the port side of the register port. Both trees were checked on extracted wires at every corner.

The chip's clock tree balances the engine with the FFT block and the acquisition controller, which exchange synchronous data with it. The latency that the chip's tree must match at the ``clk`` pin is the block's mean arrival at its port registers, the reference of every port budget: 1.573 ns at the slow corner, 0.993 ns at typical and 0.659 ns at fast. It is 2 to 6 ps earlier than in release 1.1 (1.579, 0.997 and 0.661 ns), and the chip's tree should be balanced to the new figures. The Liberty views carry the spread of the insertion over every sink, and the block's insertion and skew are in Layout figures. The specification allows an insertion of at most 3.0 ns and a skew of 0.6 ns.

Each SRAM clock pin is fed by a leaf of its own and leads the earliest flop that registers the SRAM's read data by 0.20 ns. The bank read needs that lead at this grade. The leads are held to 0.17 to 0.23 ns at the slow corner and lie between 0.190 and 0.217 ns. An SRAM clock pin, that of the mask SRAM, is therefore the earliest sink at every corner and sets the skew, which stays at 0.346 ns at the slow corner. At the fast corner the hold checks of the input ports keep about 0.12 ns: ``scan_in[3]`` has +0.119 ns, the register port's inputs +0.132 ns and ``fft_q[0]`` +0.135 ns (Layout figures). The FFT block's clock should therefore not lead the engine's port registers by more than its own clock-to-output and wire delay.

Register-port clock and crossings
---------------------------------

``reg_clk`` and ``clk`` may come from unrelated sources, and the block keeps no phase relation between them. The register port crosses by a four-phase level handshake. The request, address, write flag and write data are held in ``reg_clk`` registers, the request level is synchronized into ``clk`` by two flops, the access is done in the core, and an acknowledge level with held read data is synchronized back.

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

Each crossing is bounded by a ``set_max_delay`` of one ``clk`` period, 7.407 ns, without clock latency and has its hold check cut. These bounds and the same bound on the reset pins' paths into their synchronizers are the block's only timing exceptions (Layout figures). A flat chip timing run should read ``density_engine_func.sdc`` or keep the same bounds, and otherwise treat the two clocks as asynchronous. An access takes 5 to 7 ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``.

Resets
------

Both resets are active low and asynchronous at the pins. Each is registered on assertion and release by a two-flop reset synchronizer in every clock domain that it reaches, so no register in the block changes between clock edges. Both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Holds at the ports
   * - ``rst_n``
     - 80 ns (4 ``reg_clk`` cycles, 10 ``clk`` cycles at 135 MHz)
     - the core: pipelines, row buffer, scheduler, readout, BIST, registers, counters and trigger
     - ``fft_ready``, ``bmp_valid`` and ``trig_hit`` low, ``reg_ack`` low with new requests refused
   * - ``reg_rst_n``
     - 80 ns (4 ``reg_clk`` cycles)
     - the port side of the register port
     - ``reg_ack`` low

The two resets need no order. They may be asserted and released together or apart, and a reset of one alone leaves the other side running. A reset takes hold at the ports within three edges of the port's clock. After ``rst_n`` rises, ``fft_ready`` rises within 8 ``clk`` cycles, and the engine discards bins up to and including the first one with ``fft_last``. The first register access after either reset is acknowledged within 16 ``reg_clk`` cycles of ``reg_req`` while the core is idle. The bitmap and mask SRAMs keep their contents through a reset, and the mask has no reset value, so software must write the mask before it enables the trigger.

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
     - reads 0x44450D02 in releases 1.1 and 2.0 (13 banks, revision 2 of the specification) and 0x44450D01 in release 1.0, a first check of the register port. The ID does not tell release 2.0 from release 1.1, because the function is the same
   * - 0x001
     - CONTROL
     - [0] trigger_enable, set only after the mask is written
   * - 0x002
     - COMMAND
     - write 1 to [0] decay, [1] readout, [2] bist or [3] clear_counters
   * - 0x003
     - STATUS
     - [0] decay, [1] readout and [2] BIST pending or running, [3] synced to the spectrum framing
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
2. The input stops after the next accepted ``fft_last`` (at once between spectra), the pipeline drains, and the test runs. ``trig_hit`` stays low and mask accesses wait until the end.
3. Poll BIST_STATUS until bit 16 (done) is set. Bits 13 to 0 then hold one fail flag per SRAM, all zero on a pass.
4. A passing run leaves every count and mask word at zero, so the mask must be loaded again before the trigger is enabled.

BIST_INJECT checks the fail path. While its enable bit is set, the compare of the selected SRAM expects inverse data, so that SRAM alone fails. The duration of a run is not among the recorded figures. It can be read from the testbench's ``bist`` run (``+test=bist +seed=8``) as the time from the COMMAND write to BIST_STATUS.done.

Test ports and scan
-------------------

``test_mode`` and ``scan_en`` must be held low in functional operation, and ``scan_out`` carries no defined value then. The block has eight scan chains from ``scan_in[n]`` to ``scan_out[n]``, chains 0 to 6 on ``clk`` and chain 7 on ``reg_clk``. Every flop of the block is in a chain, 4,414 in all, the SRAMs are not, and no chain crosses between the clocks. Chains 1 and 5 hold 619 flops, the other ``clk`` chains 618, and chain 7 holds 86. The lane copies of the decay exponent make the ``clk`` chains 22 or 23 flops longer than in release 1.1, so a scan pattern needs 619 shift cycles.

Scan shift runs with these settings:

- ``test_mode`` high. It bypasses the reset synchronizers, so the reset pins reach the registers directly and must be held high unless the tester means to reset.
- ``scan_en`` high to shift and low to capture. While high it holds every clock gate open. The shift constraints leave it free, so both states are timed.
- ``clk`` and ``reg_clk`` at 40 ns (25 MHz). Since no chain crosses between them, their phase is free. The project's scan check shifts ``reg_clk`` 21 ns behind ``clk``.
- Every port budget at 10 ns, a quarter of the period.

The scan check shifted a pattern through all eight chains of the final netlist at 40 ns (651 edges), and every flop held its bit.

Supply taps
-----------

The supply nets are ``VDD`` and ``VSS``, and each SRAM's array supply joins ``VDD``. The chip grid feeds each net at six taps on the tap line at mid-height (y = 871.29), at x = (i + 0.5) W / 6 with W = 2,776.32 um. The block's supply pins are TopMetal1 rectangles 6 um wide and 10 um long on the strap pair nearest each tap, ``VDD`` on the west strap 5 um west of the tap and ``VSS`` on the east strap 5 um east of it. These positions follow the frozen outline and stand in the sign-off configuration as the sources of the static IR analysis.

.. list-table::
   :header-rows: 1

   * - Tap
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``VDD`` x (um)
     - 226.36
     - 689.08
     - 1,151.80
     - 1,614.52
     - 2,077.24
     - 2,539.96
   * - ``VSS`` x (um)
     - 236.36
     - 699.08
     - 1,161.80
     - 1,624.52
     - 2,087.24
     - 2,549.96

Inside the block, TopMetal1 straps in pairs on every 24th of the die width run north to south, a wide Metal5 pair along the tap line ties them together, and Metal5 straps cross every SRAM. The grid is that of releases 1.0 and 1.1.

Power and static drop
---------------------

The 13 bank SRAMs draw most of the power. Each read costs 68.9 pJ and each write 80.0 pJ at the typical corner, and in a decay sweep every bank reads and writes in both slots of every frame. The sign-off therefore takes power and the static drop on the busiest 1,024 cycles of the testbench's workload run, the decay sweep from 136,142 to 143,726 ns. The power analysis of the sign-off command counts only about a third of the SRAMs' access energy, so the sign-off configuration adds the rest per macro, and ``make macro-power`` holds the sum within 2% of the counted accesses (runs/, the SRAM access energy record).

- Peak power is 159.06 mW at the typical corner, 130.56 mW of it in the SRAMs.
- The workload run's average over its whole window (60,614 to 193,634 ns) is 94.20 mW. It was measured on the first layout at the grade, whose SRAMs and workload are the same.
- At peak power each net draws 132.6 mA through its six taps, about 20.2 mA at each of the two west taps and 23.8 mA at each of the two east taps, which feed the east column and the lone bank (Layout figures).

The specification allows a static drop of 2% per rail at 1.25 times the peak-workload power, counted from the chip's supply, and the drops of the chip grid and of the block add. The block's own drop from the taps scales with power, so at 1.25 times the peak power it is 1.25 times the figure measured at the peak. That figure is the block's share, and the chip grid, from its supply to the taps, may take the rest of the 2%.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop at peak power
     - Block's share at 1.25 times peak
     - Left to the chip grid
   * - ``VDD``
     - 0.74% (8.83 mV)
     - 0.92%
     - 1.08% (13.0 mV)
   * - ``VSS``
     - 0.85% (10.14 mV)
     - 1.06%
     - 0.94% (11.3 mV)

The block's sign-off still holds it to the whole limit (1.6% at peak power), so the split must be read again from each new sign-off of the block. The chip grid's share is about a third smaller than the 1.56% and 1.51% that release 1.1's notes gave, and most of that change comes from the correction of the SRAM energy, not from the faster clock.

Chip tasks over the block
-------------------------

- TopMetal2 grid. The block draws nothing on TopMetal2. The chip's grid reaches the twelve supply pins from TopMetal2 through TopVia2. The abstract obstructs TopMetal1 over the whole outline, pins included, because the block's TopMetal1 carries its supply straps, clock trunks and signal wires, so TopVia2 must land on the supply pins and nowhere else.
- TopMetal2 density. The block holds no TopMetal2 fill, and its TopMetal2 density is 0.00% against the kit's 25% (rule TM2.c, a global density). The chip's grid and TopMetal2 fill over the block must bring the chip to the rule.
- TopMetal2 wiring. The chip may route over the block on TopMetal2.
- IR budget. The chip grid must keep its drop to the taps within 0.94% on ``VSS`` and 1.08% on ``VDD`` at 1.25 times the block's peak power (see Power and static drop).
- Clock balancing. The chip's tree must match the block's ``clk`` latency at each corner, as described under Clocks.
- Test controls. The chip ties or drives ``test_mode`` and ``scan_en`` low in functional operation, and connects the scan ports where the pin order file puts them.

Release history
---------------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - ``clk``
     - Function
     - Built as
   * - 1.0
     - 22f204a
     - 120 MHz
     - revision 1, ID 0x44450D01
     - the first layout
   * - 1.1
     - 639ea87
     - 120 MHz
     - revision 2, ID 0x44450D02
     - a metal-only change of release 1.0's database with five spare gates
   * - 2.0
     - c1c69ac
     - 135 MHz
     - revision 2, ID 0x44450D02
     - a new layout in the same outline, with release 1.1's pins

Releases 1.0 and 1.1 are rebuilt from their own commits, which hold their whole flow, RTL patches and sign-off configurations. The main line no longer builds them. A clean clone of 639ea87 still passes its ``make ci`` on the present machine (``ci: 7 passed, 0 failed``, in 4 min 21 s).

Release 1.1's notes gave a workload power of 38.86 mW and a static drop of 0.35% on ``VDD`` and 0.39% on ``VSS`` as the drop at peak power. Both leave out about two thirds of the SRAMs' access energy, for the reason given above, and the drop was taken at the workload's average, not at its peak. The SRAM access energy record corrects them by scaling from the first layout at 135 MHz, not by a new run of release 1.1's database:

- workload power about 83 mW and peak power about 139 mW;
- static drop at peak power about 0.66% on ``VDD`` and 0.73% on ``VSS``, within the 1.6%;
- chip grid's share at 1.25 times the peak about 1.18% on ``VDD`` and 1.09% on ``VSS``, not the 1.563% and 1.513% that those notes gave.

A chip built with release 1.1 should budget its grid to these figures.

Layout figures
--------------

Each figure names its run. ``release 2.0`` is ``make signoff THREADS=8`` from a clean checkout of commit c1c69ac, the sign-off command's run and the project's checks on the layout that ``make backend`` builds there. Its figures were first recorded by ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` in the working tree at commit 7587805, which has the same layout inputs, and ``runs/signoff.csv`` holds that record. A figure that the sign-off record does not carry is marked with where it was read in the same run: the sign-off report, the sign-off's timing tables and density run, the path class report, the clock check logs, the clock tree stage's log, the Liberty views, the pin order file, or ``make tap-currents`` on the run's static IR analysis, which sums at each tap the currents of every branch that meets the tap's source node. Corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Setup slack in ``func``, slow / typical / fast corner
     - +0.229 ns (``g_bank[12]`` SRAM read data into its register) / +1.975 ns / +2.370 ns
     - ``release 2.0``, ``runs/signoff.csv`` (typical and fast: sign-off report)
   * - Setup slack in ``shift``, slow / typical / fast corner
     - +6.281 / +6.723 / +6.965 ns
     - ``release 2.0`` (sign-off report)
   * - Hold slack in both modes, fast / typical / slow corner
     - +0.095 ns on the scan data input of a ``g_bank[4]`` read-data register, from the readout FIFO / +0.184 ns on ``g_bank[7]`` into its SRAM's ``A_ADDR[4]`` / +0.319 ns
     - ``release 2.0``, ``runs/signoff.csv`` (typical and slow: sign-off report)
   * - Worst hold slack of an input port in ``func``, fast corner
     - +0.119 ns on ``scan_in[3]``, +0.132 ns on ``reg_addr[9]``, +0.135 ns on ``fft_q[0]``
     - ``release 2.0`` (sign-off's timing tables)
   * - Recovery / removal slack of the resets, ``func``
     - +2.87 ns (slow) / +0.25 ns (fast)
     - ``release 2.0`` (sign-off report)
   * - Bank read slack per bank, after routing at the slow corner
     - +0.220 ns (bank 4) to +0.258 ns (bank 5)
     - ``release 2.0`` layout, path class report (``make classes``)
   * - SRAM clock lead over its read-data registers, slow / typical / fast
     - 0.190 to 0.217 ns / 0.115 to 0.139 ns / 0.079 to 0.097 ns
     - ``release 2.0`` (clock check logs)
   * - ``clk`` insertion at the latest sink, slow / typical / fast
     - 1.591 / 1.047 / 0.729 ns
     - ``release 2.0`` (clock check logs)
   * - ``clk`` earliest sink, slow / typical / fast
     - 1.245 / 0.814 / 0.561 ns, the mask SRAM's clock pin at every corner
     - ``release 2.0`` (clock check logs)
   * - ``clk`` skew over 4,342 sinks with 14 SRAM clock pins, slow / typical / fast
     - 0.346 / 0.233 / 0.168 ns
     - ``release 2.0`` (clock check logs)
   * - ``clk`` mean arrival at the port registers, the latency to match, slow / typical / fast
     - 1.573 / 0.993 / 0.659 ns
     - ``release 2.0`` (sign-off report)
   * - ``clk`` skew over the 156 port registers, slow / typical / fast
     - 0.087 / 0.060 / 0.037 ns
     - ``release 2.0`` (sign-off report)
   * - ``clk`` clock tree path in the slow Liberty view, rising, at 0.0966 ns input transition, minimum / maximum
     - 1.264 / 1.609 ns
     - ``release 2.0`` (``density_engine_slow.lib``)
   * - ``reg_clk`` insertion and skew over 86 sinks, slow / typical / fast
     - 0.392 / 0.254 / 0.178 ns, skew 0.004 ns at each corner
     - ``release 2.0`` (clock check logs)
   * - ``reg_clk`` mean arrival at the port registers, slow / typical / fast
     - 0.394 / 0.252 / 0.175 ns
     - ``release 2.0`` (sign-off report)
   * - Clock trees
     - ``clk`` 860 buffers in 8 levels to its 4,328 flops, and a leaf of one or two cells for each of the 14 SRAM clock pins; ``reg_clk`` 14 buffers in 3 levels
     - ``release 2.0`` (clock tree stage's log)
   * - Timing exceptions, endpoints they cover
     - 13, 322
     - ``release 2.0``, ``runs/signoff.csv``
   * - Power at the typical corner, peak span of the workload run (``test=workload,seed=3``, 136,142 to 143,726 ns)
     - 159.06 mW, of which 130.56 mW in the SRAMs
     - ``release 2.0``, ``runs/signoff.csv`` (SRAMs: sign-off report)
   * - Power at the typical corner, whole workload window
     - 94.20 mW
     - first layout at the grade (runs/, the SRAM access energy record)
   * - Static drop at peak power, ``VDD`` / ``VSS``
     - 0.74% (8.83 mV) / 0.85% (10.14 mV) of 1.20 V
     - ``release 2.0`` (sign-off report)
   * - Block's share at 1.25 times peak power, ``VDD`` / ``VSS``
     - 0.92% / 1.06% (the drop above times 1.25)
     - ``release 2.0`` (computed)
   * - Left to the chip grid at 1.25 times peak power, ``VDD`` / ``VSS``
     - 1.08% (13.0 mV) / 0.94% (11.3 mV)
     - ``release 2.0`` (computed)
   * - ``VDD`` current at taps 0 to 5, peak power
     - 20.12, 20.25, 22.13, 22.47, 23.75, 23.82 mA (132.55 mA in all)
     - ``release 2.0`` (``make tap-currents``)
   * - ``VSS`` current at taps 0 to 5, peak power
     - 20.32, 20.21, 22.26, 22.25, 23.76, 23.75 mA (132.55 mA in all)
     - ``release 2.0`` (``make tap-currents``)
   * - Pin spans, west edge
     - ``fft_*`` y = 131.46 to 364.98
     - ``release 2.0`` (pin order file)
   * - Pin spans, east edge
     - ``trig_*`` y = 234.78 to 252.42, ``bmp_*`` y = 349.02 to 404.46
     - ``release 2.0`` (pin order file)
   * - Pin spans, south edge
     - ``reg_*`` x = 819.36 to 1,022.88 (``reg_clk`` 917.28, ``reg_rst_n`` 1,020.96), ``clk`` 1,388.16, ``rst_n`` 1,398.24
     - ``release 2.0`` (pin order file)
   * - Pin spans, north edge
     - test ports x = 28.80 to 2,592.96
     - ``release 2.0`` (pin order file)
   * - Scan chains
     - 0, 2, 3, 4 and 6 of 618 flops and 1 and 5 of 619 on ``clk``, 7 of 86 flops on ``reg_clk``, 4,414 in all
     - ``release 2.0`` (scan check)
   * - Synthesized cells, registers
     - 31,636, 4,414
     - ``release 2.0``, ``runs/signoff.csv``
   * - Metal density, TopMetal2 / TopMetal1 / Metal5
     - 0.00% / 39.66% / 51.37%
     - ``release 2.0`` (sign-off's density run)
   * - DRC, LVS on the GDS with fill, decap and spares
     - TM2.c alone, clean
     - ``release 2.0``
   * - Antennas
     - 0 nets break a rule
     - ``release 2.0``
   * - Decap, spares
     - 5.98% of the standard-cell area, 94 spare groups with 0.96% of the logic cells, farthest flop 135.2 um from a group
     - ``release 2.0`` (spares: the routing stage's log)

Open items and estimates
------------------------

- TopMetal2 density. Rule TM2.c fails at 0.00% against 25%, and it is the only open item of the full sign-off. The chip's grid and fill set it (see Chip tasks over the block).
- Power and static drop are estimates. The activity comes from a simulation without cell delays, so glitch power is left out, and power is taken at the typical corner only. The SRAMs' access energy is the typical view's, added to the sign-off's power from access counts. The static drop assumes ideal supplies at the twelve taps, and no dynamic drop was analysed.
- Peak power. The peak is the busiest span of the testbench's workload. A workload that fills every slot of every frame with bins could draw a little more, about 170 mW by the SRAM access energy record's estimate, and it was not simulated.
- IR split. The shares of the block and of the chip grid follow from the measured drop, not from a locked budget (see Power and static drop).
- Tap currents. They are computed from the static analysis and are not a figure of any record.
- Clock figures at the typical and fast corners. The mean arrivals and the earliest sinks there come from the sign-off report and the clock check logs, not from a record.
- Hold margin. The worst hold slack, at the fast corner, is +0.095 ns inside the block and +0.119 ns on an input port, and the chip's tree must not eat into the latter (see Clocks).
- Release 1.1's corrected power and drop are scaled from the first layout at the grade, not measured on release 1.1's own database.
- SRAMs. DRC and LVS treat the kit's SRAMs as black boxes and do not check inside them.
- Extraction. The kit's rules are nominal only, and the slow and fast corners scale their capacitance (see Hand-off views).
- Liberty views. They model the functional mode only.
- BIST run time. It is not recorded (see Memory BIST).
