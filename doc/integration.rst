Integration notes
=================

The density engine is one flat block, ``density_engine``, in IHP SG13G2. Its die is 2,776.32 x 1,742.58 um with the core 20.16 um inside the east and west edges and 22.68 um inside the north and south edges, and the origin of every coordinate below is the die's lower left corner. The block runs on the core clock ``clk`` at 120 MHz and on the register-port clock ``reg_clk`` at 50 MHz, which is asynchronous to it. It uses Metal1 to TopMetal1 and leaves TopMetal2 to the chip, whose grid feeds it at six taps per supply net.

The block is not signed off: its full sign-off ends open on the kit's TopMetal2 density rule alone, which the chip's grid and fill must meet (see Chip tasks over the block). Every other check of the sign-off command and of the project passes. These notes cover release 1.1, which builds revision 2 of the interface specification as a metal-only change of release 1.0 (see Release 1.1). Every layout figure names the run that gave it and stands in the table under Layout figures; they are release 1.0's, and release 1.1 keeps them but where Release 1.1 says otherwise.

Release 1.1
-----------

Release 1.1 changes two things that software sees, both in revision 2 of the interface specification:

- ID reads 0x44450D02. Release 1.0 reads 0x44450D01, so software can tell the two apart.
- COMMAND.clear_counters also restarts the count of the periodic decay, as a write of DECAY_PERIOD does. A sweep already pending still runs.

The change was made with five spare gates of the layout and new wires on Metal1 to Metal5, so nothing changes for the chip at the pins, in the abstract or in the constraints. The hand-off LEF, pin order and both SDC files are identical to release 1.0's. The Liberty views move by 3.3 ps at most, on the insertion of ``reg_clk`` at the slow corner (1.7 ps typical, 1.0 ps fast) as the extraction changes around the new wires. The netlist has the same cells with 32 changed lines, and the SPEF holds the 14 rerouted nets anew. Figures that moved, from the clean run of release 1.1 (``runs/release_1_1.rst``): the ``clk`` latency to match rises from 1.5788 to 1.5789 ns at the slow corner, the workload power from 38.8592 to 38.8596 mW, and the wire length by 1,292 um. Every worst slack is as in release 1.0 within 0.03 ps, and the static IR drop is 0.350% on VDD and 0.390% on VSS as before. The tap currents were not computed again.

Hand-off views
--------------

``make eco`` writes the views of release 1.1 into ``build/density_engine/eco1/final``, and ``make handoff`` collects the set below in ``build/density_engine/eco1/handoff``. Release 1.0's views come from ``make backend`` and ``make handoff-1.0``, in ``build/density_engine/final`` and ``build/density_engine/handoff``. Every view of a release comes from its own finished database.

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

``make check-views``, a step of ``make signoff``, holds the views to the layout they came from: the abstract's size and pins to the final DEF, each Liberty view's 780 port figures to flat timing of the hand-off netlist with that corner's SPEF, and the hand-off netlist to the one that passed equivalence (``runs/views.rst``). In ``release`` no figure was more than 10 ps optimistic or 50 ps pessimistic for the chip. Two things the chip's timing must allow for:

- The views' clock-to-output arcs and clock tree paths carry no OCV derate, while their setup and hold values do. The chip's own 5% cell derate then applies to them as to any cell, which is how the check compares them.
- The hold of ``bmp_ready`` in the views is pessimistic by 41 ps at the slow corner, 25 ps at typical and 16 ps at fast, against flat timing. The router's timer, which writes the views, shortens a gate's min delay where two of its inputs switch together; OpenSTA and sign-off do not. A few ``reg_wdata`` bits carry up to 7 ps of the same.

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
     - 8.333 ns and 20 ns periods
     - 40 ns on both
   * - Resets
     - ``rst_n``, ``reg_rst_n``
     - asynchronous
     - south, Metal2
     - bounded to 8.333 ns up to their synchronizers, no hold check
     - 10 ns, ``rst_n`` on both clocks and ``reg_rst_n`` on ``reg_clk``
   * - Test controls
     - ``test_mode``, ``scan_en``
     - ``clk`` and ``reg_clk``
     - north, Metal2
     - 2.083 ns on ``clk``, 5.0 ns on ``reg_clk``
     - 10 ns on both
   * - Scan chains 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - north, Metal2
     - 2.083 ns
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

The placer chose the order of the pins along each edge, so a bus does not stand in bit order. The chip must take the order from ``density_engine.pins``, which has one line per port with the columns ``edge``, ``pin``, ``layer``, ``x_um`` and ``y_um``, sorted by edge and then along it. The coordinates are the pin centres in die coordinates. The file lists each supply net once, at its first tap, so the supply pins should be taken from the abstract or the Supply taps table. The span of each group of pins is in Layout figures.

Clocks
------

``clk`` enters at the middle of the south edge, next to ``rst_n``, and its tree reaches every flop and the clock pins of all 14 SRAMs. ``reg_clk`` enters on the south edge among the register-port pins and clocks only the port side of the register port. Both trees were checked on extracted wires at every corner.

The chip's clock tree balances the engine with the FFT block and the acquisition controller, which exchange synchronous data with it. The latency that the chip's tree must match at the ``clk`` pin is the block's mean arrival at its port registers, the reference of every port budget, given per corner in Layout figures. The block's insertion over every sink and its skew are given there as well. The specification allows an insertion of at most 3.0 ns and a skew of 0.6 ns.

The SRAM clocks were aimed 0.15 ns ahead of the flops around them. The mask SRAM's clock pin is the earliest sink at every corner, and it sets the skew. At the fast corner the hold checks of the input ports come within a few picoseconds of the least margin inside the block: ``fft_q[9]`` into the input register has +0.106 ns and the register port's inputs +0.13 ns (Layout figures), so the FFT block's clock should not lead the engine's registers by more than its own clock-to-output and wire delay.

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

Each crossing is bounded by a ``set_max_delay`` of 8.333 ns without clock latency and has its hold check cut. These bounds and the same bound on the reset pins' paths into their synchronizers are the block's only timing exceptions (Layout figures). A flat chip timing run should read ``density_engine_func.sdc`` or keep the same bounds, and otherwise treat the two clocks as asynchronous. An access takes 5 to 7 ``reg_clk`` cycles from ``reg_req`` to ``reg_ack`` at these clock rates.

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
     - 80 ns (4 ``reg_clk`` and 9 ``clk`` cycles)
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
     - reads 0x44450D02 in release 1.1 (13 banks, revision 2 of the specification) and 0x44450D01 in release 1.0, a first check of the register port and of the release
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

``test_mode`` and ``scan_en`` must be held low in functional operation, and ``scan_out`` carries no defined value then. The block has eight scan chains from ``scan_in[n]`` to ``scan_out[n]``, chains 0 to 6 on ``clk`` and chain 7 on ``reg_clk``. Every flop of the block is in a chain, the SRAMs are not, and no chain crosses between the clocks. Each scan port stands on the north edge above the first or last flop of its chain. The chain lengths are in Layout figures.

Scan shift runs with these settings:

- ``test_mode`` high. It bypasses the reset synchronizers, so the reset pins reach the registers directly and must be held high unless the tester means to reset.
- ``scan_en`` high to shift and low to capture. While high it holds every clock gate open. The shift constraints leave it free, so both states are timed.
- ``clk`` and ``reg_clk`` at 40 ns (25 MHz). Since no chain crosses between them, their phase is free. The project's scan check shifts ``reg_clk`` 21 ns behind ``clk``.
- Every port budget at 10 ns, a quarter of the period.

The longest chain sets the number of shift cycles. The scan check shifted a pattern through all eight chains of the final netlist at 40 ns.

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

Inside the block, TopMetal1 straps in pairs on every 24th of the die width run north to south, a wide Metal5 pair along the tap line ties them together, and Metal5 straps cross every SRAM. The current of each tap and the static drop are in Layout figures.

The specification allows a static drop of 2% per rail at 1.25 times the peak-workload power, counted from the chip's supply, and the drops of the chip grid and of the block add. The block's own drop from the taps scales with power, so at 1.25 times the peak power it is 1.25 times the figure measured at the peak. That figure is the block's share, and the chip grid, from its supply to the taps, may take the rest of the 2% (both given in Layout figures). The block's sign-off still holds it to the whole limit (1.6% at peak power), so the split must be read again from each new sign-off of the block.

Chip tasks over the block
-------------------------

- TopMetal2 grid. The block draws nothing on TopMetal2. The chip's grid reaches the twelve supply pins from TopMetal2 through TopVia2. The abstract obstructs TopMetal1 over the whole outline, pins included, because the block's TopMetal1 carries its supply straps, clock trunks and signal wires, so TopVia2 must land on the supply pins and nowhere else.
- TopMetal2 density. The block holds no TopMetal2 fill, and its TopMetal2 density is 0.00% against the kit's 25% (rule TM2.c, a global density). The chip's grid and TopMetal2 fill over the block must bring the chip to the rule.
- TopMetal2 wiring. The chip may route over the block on TopMetal2.
- Clock balancing. The chip's tree must match the block's ``clk`` latency at each corner, as described under Clocks.
- Test controls. The chip ties or drives ``test_mode`` and ``scan_en`` low in functional operation.

Layout figures
--------------

Each figure names its run. ``release`` is ``make signoff`` from a clean checkout of commit 22f204a with an empty build folder at 8 threads, and ``--release`` the sign-off command's release run on its result (``runs/release_1_0.rst``). The flow repeats exactly: the run from a clean checkout of 401c2f3 that recorded ``runs/signoff.csv`` gave the same DEF, netlist and figures. A figure that the record's tables do not carry is marked with where it was read in the same run: the sign-off report, the clock check logs, the clock tree stage's log, or the pin order file. The tap currents were computed from that run's static IR analysis by ``scripts/tap_currents.py``, which sums at each tap the currents of every branch that meets the tap's source node. Corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Setup slack at the slow corner, ``func`` / ``shift``
     - +0.986 / +7.184 ns
     - ``release``, ``runs/signoff.csv``
   * - Hold slack in both modes, fast / slow corner
     - +0.100 ns on ``g_bank[9]`` into its SRAM's ``A_DIN[54]`` / +0.323 ns on ``g_bank[8]`` into its SRAM's ``A_ADDR[1]``
     - ``release``, ``runs/signoff.csv`` (slow: sign-off report)
   * - Worst hold slack of an input port, fast corner
     - +0.106 ns on ``fft_q[9]``, +0.132 ns on ``reg_wdata[1]``
     - ``release`` (sign-off report)
   * - Recovery / removal slack of the resets, ``func``
     - +2.07 ns (slow) / +0.41 ns (fast)
     - ``release`` (sign-off report)
   * - ``clk`` insertion at the latest sink, slow / typical / fast
     - 1.600 / 1.046 / 0.727 ns
     - ``release`` (clock check logs)
   * - ``clk`` earliest sink (mask SRAM clock pin), slow / typical / fast
     - 1.166 / 0.753 / 0.521 ns
     - ``release`` (clock check logs)
   * - ``clk`` skew over 4,186 sinks with 14 SRAM clock pins, slow / typical / fast
     - 0.434 / 0.294 / 0.206 ns
     - ``release`` (clock check logs)
   * - ``clk`` mean arrival at the port registers, the latency to match, slow / typical / fast
     - 1.579 / 0.997 / 0.661 ns
     - ``release`` (sign-off report)
   * - ``clk`` skew over the 154 port registers, slow / typical / fast
     - 0.063 / 0.041 / 0.028 ns
     - ``release`` (sign-off report)
   * - ``reg_clk`` insertion and skew over 86 sinks, slow / typical / fast
     - 0.390 / 0.254 / 0.178 ns, skew 0.012 / 0.009 / 0.007 ns
     - ``release`` (clock check logs)
   * - ``reg_clk`` mean arrival at the port registers, slow / typical / fast
     - 0.389 / 0.249 / 0.173 ns
     - ``release`` (sign-off report)
   * - Clock trees
     - ``clk`` 792 buffers in 8 levels, ``reg_clk`` 14 buffers in 3 levels
     - ``release`` (clock tree stage's log)
   * - Timing exceptions, endpoints they cover
     - 13, 322
     - ``release``, ``runs/signoff.csv``
   * - Power at the typical corner, workload run (``test=workload,seed=3``)
     - 38.86 mW
     - ``release``, ``runs/signoff.csv``
   * - Static drop at peak power, ``VDD`` / ``VSS``
     - 0.350% (4.20 mV) / 0.390% (4.68 mV) of 1.20 V
     - ``release``
   * - Block's share at 1.25 times peak power, ``VDD`` / ``VSS``
     - 0.437% / 0.487% (the drop above times 1.25)
     - ``release`` (computed)
   * - Left to the chip grid at 1.25 times peak power, ``VDD`` / ``VSS``
     - 1.563% (18.8 mV) / 1.513% (18.2 mV)
     - ``release`` (computed)
   * - ``VDD`` current at taps 0 to 5, peak power
     - 4.77, 4.87, 6.20, 6.28, 5.19, 5.07 mA (32.38 mA in all)
     - ``release`` (computed)
   * - ``VSS`` current at taps 0 to 5, peak power
     - 4.84, 4.89, 6.20, 6.17, 5.21, 5.06 mA (32.38 mA in all)
     - ``release`` (computed)
   * - Pin spans, west edge
     - ``fft_*`` y = 131.46 to 364.98
     - ``release`` (pin order file)
   * - Pin spans, east edge
     - ``trig_*`` y = 234.78 to 252.42, ``bmp_*`` y = 349.02 to 404.46
     - ``release`` (pin order file)
   * - Pin spans, south edge
     - ``reg_*`` x = 819.36 to 1,022.88 (``reg_clk`` 917.28, ``reg_rst_n`` 1,020.96), ``clk`` 1,388.16, ``rst_n`` 1,398.24
     - ``release`` (pin order file)
   * - Pin spans, north edge
     - test ports x = 28.80 to 2,592.96
     - ``release`` (pin order file)
   * - Scan chains
     - 0 to 6 of 596 flops each on ``clk``, 7 of 86 flops on ``reg_clk``, 4,258 in all
     - ``release``
   * - Metal density, TopMetal2 / TopMetal1 / Metal5
     - 0.00% / 39.61% / 50.51%
     - ``release`` (sign-off report)
   * - DRC, LVS on the GDS with fill, decap and spares
     - TM2.c alone, clean
     - ``release``
   * - Antennas, the kit's deck in its stricter form on the final GDS
     - 0 markers
     - ``runs/release_1_0.rst``
   * - Decap, spares
     - 5.98% of the standard-cell area, 90 spare groups with 0.91% of the logic cells
     - ``release``

Open items and estimates
------------------------

- TopMetal2 density. Rule TM2.c fails at 0.00% against 25%, and it is the only open item of the full sign-off. The chip's grid and fill set it (see Chip tasks over the block).
- Power and static drop are estimates. The activity comes from a simulation without cell delays, so glitch power is left out, and power is taken at the typical corner only. The static drop assumes ideal supplies at the twelve taps, and no dynamic drop was analysed. Both are measured by the sign-off command on the workload run named in the sign-off configuration, and both passed in ``release``.
- IR split. The shares of the block and of the chip grid follow from the measured drop, not from a locked budget (see Supply taps).
- Tap currents. They are computed from the static analysis and are not a figure of any record.
- Clock figures at the typical and fast corners. The mean arrivals and the earliest sinks there come from the sign-off report and the clock check logs, not from a record.
- Hold margin. The worst hold slack, at the fast corner, is +0.100 ns inside the block and +0.106 ns on an input port, ``fft_q[9]``, and the chip's tree must not eat into the latter (see Clocks).
- SRAMs. DRC and LVS treat the kit's SRAMs as black boxes and do not check inside them.
- Antennas. The kit's antenna deck in the stricter form, which gives no credit for a diode that only a higher metal joins, found 0 markers on the final GDS. It is a probe recorded in ``runs/release_1_0.rst``, not a step of ``make signoff``.
- Extraction. The kit's rules are nominal only, and the slow and fast corners scale their capacitance (see Hand-off views).
- Liberty views. They model the functional mode only.
- BIST run time. It is not recorded (see Memory BIST).
