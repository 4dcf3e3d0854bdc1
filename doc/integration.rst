Integration notes
=================

The density engine is one flat block, ``density_engine``, in IHP SG13G2. Its die is 2,776.32 x 1,742.58 um with the core 20.16 um inside the east and west edges and 22.68 um inside the north and south edges, and the origin of every coordinate below is the die's lower left corner. The block runs on the core clock ``clk`` at 135 MHz (7.407 ns) and on the register-port clock ``reg_clk`` at 50 MHz, which is asynchronous to it. It uses Metal1 to TopMetal1 and leaves TopMetal2 to the chip, whose grid feeds it at six taps per supply net.

These notes cover release 3.2 of the base. Release 3.2 puts a spare register into every spare group, so that a later metal-only change can add a bit of state, and keeps the router's Metal1 wires 0.3 um clear of every SRAM. Everything else is release 3.1's: the RTL and function (revision 2 of the interface specification, ID 0x44450D02), the 135 MHz grade, outline, pins, taps, supply grid, release 1.1's abstract and the memories, so the block drops into the chip's floorplan in the place of releases 1.1 to 3.1. Its layout is new from the route stage on, so the base's hand-off moves from release 3.1 to release 3.2, and the chip signs its power grid against this release. The block is not signed off. Its full sign-off ends open on the kit's TopMetal2 density rule (TM2.c) alone, which the chip's grid and fill must meet (see Chip tasks over the block). Every other check of the sign-off command passes, and so does every project check. Every layout figure names its run and stands in the table under Layout figures. Releases 1.0 and 1.1 ran ``clk`` at 120 MHz (see Release history).

Release 3.0 added a derivative with 208 rows at 120 MHz, ``density_engine_1k``, which has a section of its own. Its release 3.2 layout has the same spare registers and Metal1 clearance, and its hand-off is revision 3 of the function (a single-shot trigger), made on that layout as the metal-only change ``eco1``.

What changes for the chip
-------------------------

Release 3.2 is meant to drop into the chip's floorplan in the place of release 3.1. The table compares the two as the chip sees them.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.1
     - Release 3.2
   * - ``clk``, ``reg_clk`` and scan shift periods
     - 7.407 ns (135 MHz), 20 ns, 40 ns
     - unchanged
   * - Function, register map, ID, RTL
     - revision 2, 0x44450D02, release 2.1's RTL
     - unchanged
   * - Outline, die, layers, supply taps and grid
     - release 1.0's, with the SRAM Metal5 straps 6 um wide within 60 um of the tap line
     - unchanged
   * - Spare groups
     - 93, each a NAND2, a NOR2, an inverter and a tie-low cell (3,374.8 um2 in all)
     - 93, each a NAND2, an inverter, a scan register and a tie-low cell (8,774.4 um2 in all). The registers are in no scan chain
   * - Metal1 beside the SRAMs
     - spaced by the router from the SRAMs' obstructions
     - a 0.3 um ring of routing blockage around every SRAM
   * - Signal pins, pin order and abstract
     - release 1.1's, held to its abstract by the views check ``lef_frozen``
     - unchanged, the same pin order file. The pins' antenna figures in the abstract follow the new routing
   * - Memories
     - 13 bank SRAMs and one mask SRAM
     - unchanged
   * - Layout and hand-off views
     - release 3.1's
     - new from the route stage on. The synthesized netlist and every DEF up to the clock tree are release 3.1's
   * - Power on the sign-off's window, the peak run's drawing span (91,818 to 99,403 ns)
     - 156.11 mW
     - 156.13 mW
   * - In the SRAMs / outside them
     - 131.98 / 24.13 mW
     - 131.98 / 24.15 mW
   * - Static drop on the drawing span, ``VDD`` / ``VSS``
     - 0.723% / 0.740%
     - 0.688% / 0.734%
   * - Current of each supply net on the drawing span
     - 130.09 mA, 20.66 to 22.89 mA a tap
     - 130.10 mA, 20.66 to 22.91 mA a tap
   * - Left to the chip grid at 1.25 times the peak, ``VDD`` / ``VSS``
     - 1.10% / 1.07%
     - 1.14% / 1.08%
   * - Worst electromigration ratio of the supply grid at 1.25 times peak power and 125 C
     - 0.579 (an SRAM Metal5 strap beside tap 2, over bank 5)
     - 0.579 (the same place)
   * - ``clk`` latency to match, slow corner
     - 1.743 ns
     - 1.740 ns
   * - SRAM clock leads, slow corner
     - 0.191 to 0.209 ns
     - 0.195 to 0.210 ns
   * - Setup slack in ``func``, slow corner
     - +0.204 ns (a BIST control path into bank 7), bank reads +0.221 ns and more
     - +0.222 ns (bank 8's read)
   * - Hold slack, fast corner
     - +0.068 ns (bank 3's SRAM address, and ``reg_rst_n`` the same within 1 ps)
     - +0.066 ns (bank 3's SRAM address), ``reg_rst_n`` in ``shift`` +0.068 ns
   * - Scan chains, clock gates
     - 619 flops on each ``clk`` chain, 86 on ``reg_clk``, 4,419 flops, 91 gates
     - unchanged, with the 93 spare registers left out
   * - Placed standard cells without fill, decap and spares
     - 35,161 cells, 584,835.6 um2
     - 35,224 cells, 585,481.5 um2

Release 3.2 changes no RTL, testbench or constraint. The route stage builds every spare group with a scan register (``sg13g2_sdfrbp_1``) in the place of the NOR2 (see Spare cells), and draws a 0.3 um ring of Metal1 routing blockage around every SRAM. The ring was added after the first release run of the new groups, whose DRC found one Metal1 wire 0.18 um from bank 8's wide Metal1 edge against the kit's 0.22 um (rule M1.e). The router had spaced it from the SRAM's obstruction by the rule for narrow wires. The synthesized netlist and every DEF up to the clock tree stage are release 3.1's byte for byte. The routed layout is new, so every hand-off view is new and the chip must take all of them from release 3.2.

The peak power is release 3.1's within 0.02 mW, and the drop falls by 0.03% on ``VDD`` and by less than 0.01% on ``VSS``. The chip grid's share at 1.25 times the peak is now 1.14% on ``VDD`` and 1.08% on ``VSS`` (see Power and static drop), so a chip grid built to release 3.1's split meets release 3.2's. The tap currents stay within 0.02 mA of release 3.1's (see Supply taps). The ``clk`` latency to match is about 3 ps earlier at every corner (see Clocks).

Release 3.1 against release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.1 dropped into the chip's floorplan in the place of release 2.2. The table compares the two as the chip saw them. Release 2.2's electromigration figure was taken on the main line's rebuild of its layout in release 3.0 (runs/, the release 3.1 record).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.2
     - Release 3.1
   * - ``clk``, ``reg_clk`` and scan shift periods
     - 7.407 ns (135 MHz), 20 ns, 40 ns
     - unchanged
   * - Function, register map, ID, RTL
     - revision 2, 0x44450D02, release 2.1's RTL
     - unchanged
   * - Outline, die, layers, supply taps
     - as in release 1.0
     - unchanged
   * - SRAM Metal5 straps of the supply grid
     - 3 um, as in release 1.0
     - 6 um within 60 um of the tap line (21 straps), 3 um elsewhere. The rest of the grid is unchanged
   * - Signal pins, pin order and abstract
     - release 1.1's, held to its abstract by the views check ``lef_frozen``
     - unchanged, the same pin order file. The pins' antenna figures in the abstract follow the new routing
   * - Memories
     - 13 bank SRAMs and one mask SRAM
     - unchanged
   * - Layout and hand-off views
     - release 2.2's
     - new, from release 3.1's layout
   * - Worst electromigration ratio of the supply grid at 1.25 times peak power and 125 C
     - 1.088 (an SRAM Metal5 strap beside tap 2, over bank 5)
     - 0.579 (the same place)
   * - Power on the sign-off's window, the peak run's drawing span (91,818 to 99,403 ns)
     - 156.13 mW
     - 156.11 mW
   * - In the SRAMs / outside them
     - 131.98 / 24.15 mW
     - 131.98 / 24.13 mW
   * - Static drop on the drawing span, ``VDD`` / ``VSS``
     - 0.705% / 0.766%
     - 0.723% / 0.740%
   * - Current of each supply net on the drawing span
     - 130.11 mA, 20.75 to 22.85 mA a tap
     - 130.09 mA, 20.66 to 22.89 mA a tap
   * - Left to the chip grid at 1.25 times the peak, ``VDD`` / ``VSS``
     - 1.12% / 1.04%
     - 1.10% / 1.07%
   * - ``clk`` latency to match, slow corner
     - 1.744 ns
     - 1.743 ns
   * - SRAM clock leads, slow corner
     - 0.195 to 0.208 ns
     - 0.191 to 0.209 ns
   * - Setup slack in ``func``, slow corner
     - +0.218 ns (bank 8's read)
     - +0.204 ns (a BIST control path into bank 7), bank reads +0.221 ns and more
   * - Hold slack, fast corner
     - +0.068 ns (``reg_rst_n`` into its synchronizer in ``shift``)
     - +0.068 ns (bank 3's SRAM address, and ``reg_rst_n`` the same within 1 ps)
   * - Scan chains, clock gates
     - 619 flops on each ``clk`` chain, 86 on ``reg_clk``, 4,419 flops, 91 gates
     - unchanged
   * - Placed standard cells without fill, decap and spares
     - 35,156 cells, 584,793.8 um2
     - 35,161 cells, 584,835.6 um2

Release 3.1 changed no RTL, testbench or constraint. The power grid stage drew the SRAM Metal5 straps within 60 um of the tap line 6 um wide and left the others at 3 um, because at release 2.2's 3 um the strap beside tap 2 carried 1.088 times its electromigration limit. A first attempt with 6 um straps over the whole of every bank left spacing faults in the detailed route over the banks and was not released. The peak power stayed release 2.2's within 0.02 mW, but the drop moved between the rails, up by 0.018% on ``VDD`` and down by 0.026% on ``VSS``, so a chip grid built to release 2.2's 1.12% on ``VDD`` must be checked again on that rail.

Release 2.2 against release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 dropped into the chip's floorplan in the place of release 2.1. The table compares the two as the chip saw them. Release 2.1's figures on the peak run were measured on its own layout with the same commands and windows that measure release 2.2 (runs/, the release 2.2 record).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 2.2
   * - ``clk``, ``reg_clk`` and scan shift periods
     - 7.407 ns (135 MHz), 20 ns, 40 ns
     - unchanged
   * - Function, register map, ID
     - revision 2, 0x44450D02
     - unchanged
   * - RTL
     - release 2.0's with clock and data gating
     - unchanged
   * - Port budgets, bound on the crossings and on the reset pins' paths
     - 3.3, 3.8, 4.2 and 8.0 ns, test ports a quarter of the period, bound 7.407 ns
     - unchanged
   * - Outline, die, layers, supply taps and grid
     - as in release 1.0
     - unchanged
   * - Signal pins, pin order and abstract
     - release 1.1's, held to its abstract by the views check ``lef_frozen``
     - unchanged, the same pin order file. The pins' antenna figures in the abstract follow the new routing
   * - Memories
     - 13 bank SRAMs and one mask SRAM
     - unchanged
   * - Layout and hand-off views
     - release 2.1's
     - new, from release 2.2's layout
   * - Sign-off's power window, typical corner
     - 139.74 mW on the workload run's busiest 1,024 cycles by SRAM access energy, noise spectra (173,240 to 180,825 ns)
     - 156.13 mW on the peak run's busiest 1,024 cycles of drawing (91,818 to 99,403 ns)
   * - Power on the peak run's drawing span / full decay sweep (103,190 to 110,775 ns)
     - 156.16 / 144.50 mW
     - 156.13 / 144.49 mW
   * - SRAM power, drawing span / decay sweep
     - 131.98 / 130.55 mW
     - 131.98 / 130.55 mW
   * - Power outside the SRAMs, drawing span / decay sweep
     - 24.18 / 13.96 mW
     - 24.15 / 13.94 mW
   * - Power on the workload run's whole window (60,614 to 193,634 ns) / on release 2.1's span of it
     - 81.81 / 139.74 mW
     - 81.80 / 139.72 mW
   * - Static drop on the drawing span, ``VDD`` / ``VSS``
     - 0.703% / 0.765% (0.65% / 0.71% at release 2.1's own peak span)
     - 0.705% / 0.766%
   * - Static drop on the decay sweep, ``VDD`` / ``VSS``
     - 0.676% / 0.741%
     - 0.676% / 0.743%
   * - Current of each supply net on the drawing span
     - 130.13 mA, 20.75 to 22.87 mA a tap
     - 130.11 mA, 20.75 to 22.85 mA a tap
   * - Left to the chip grid at 1.25 times the peak, ``VDD`` / ``VSS``
     - 1.19% / 1.12% by release 2.1's notes, 1.12% / 1.04% on the peak run
     - 1.12% / 1.04%
   * - ``clk`` latency to match, slow corner
     - 1.749 ns
     - 1.744 ns
   * - SRAM clock leads, slow corner
     - 0.194 to 0.209 ns
     - 0.195 to 0.208 ns
   * - Scan chains
     - 619 flops on each ``clk`` chain, 86 on ``reg_clk``, 4,419 flops
     - unchanged
   * - Clock gates
     - 91
     - unchanged
   * - Placed standard cells without fill, decap and spares
     - 35,174 cells, 584,891.8 um2
     - 35,156 cells, 584,793.8 um2

Release 2.2 changed no RTL. The testbench gained the ``meeting`` and ``peak`` runs and tighter checks, and the twelve runs of release 2.1's testbench pass unchanged on this RTL. The trim of the SRAM clock leads after routing judges each lead by the clock check's own figure and steps it by the leaf cells' sizes, places and feeds. The layout was built again, so every hand-off view was new. The ``clk`` latency to match moved by about 5 ps.

The chip's power grid budget changed with release 2.2. The peak power has since been taken on the specification's peak workload, and at 156.13 mW it was 16.4 mW above release 2.1's peak span. This comes from the workload and not from the layout, because release 2.1's layout draws 156.16 mW on the same span. The chip grid's share of the static drop therefore shrank to 1.12% on ``VDD`` and 1.04% on ``VSS``, below what release 2.1's notes left to it. A chip that uses release 2.1 should budget its grid to release 2.2's figures.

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

``make check-views``, a step of ``make signoff``, holds the views to the layout they came from: the abstract's size and pins to the final DEF, the abstract to release 1.1's (size, the 218 pins with their shapes, and the obstructions), each Liberty view's 780 port figures to flat timing of the hand-off netlist with that corner's SPEF, and the hand-off netlist to the one that passed equivalence (``runs/views.rst``). No Liberty figure was more than 10 ps optimistic or 50 ps pessimistic for the chip in ``release 3.2``. Two things the chip's timing must allow for:

- The views' clock-to-output arcs and clock tree paths carry no OCV derate, while their setup and hold values do. The chip's own 5% cell derate then applies to them as to any cell, which is how the check compares them.
- The hold of ``bmp_ready`` in the views is pessimistic by up to 38 ps at the slow corner, 22 ps at typical and 15 ps at fast, against flat timing. The router's timer, which writes the views, shortens a gate's min delay where two of its inputs switch together. OpenSTA and sign-off do not. A few ``reg_addr`` and ``reg_wdata`` bits carry up to 7.5 ps of the same.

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

``clk`` enters at the middle of the south edge, next to ``rst_n``, and its tree reaches every flop and the clock pins of all 14 SRAMs. The spare registers have their clock pins tied low and are sinks of neither tree. ``reg_clk`` enters on the south edge among the register-port pins and clocks only the port side of the register port. Both trees were checked on extracted wires at every corner.

The chip's clock tree balances the engine with the FFT block and the acquisition controller, which exchange synchronous data with it. The latency that the chip's tree must match at the ``clk`` pin is the block's mean arrival at its port registers, the reference of every port budget: 1.740 ns at the slow corner, 1.104 ns at typical and 0.739 ns at fast in release 3.2. Release 3.1's were 1.743, 1.107 and 0.742 ns, so a tree balanced to release 3.1 is off by about 3 ps. One balanced to release 2.2 (1.744, 1.106 and 0.740 ns) is off by at most 4 ps, and one balanced to release 2.1 (1.749, 1.111 and 0.745 ns) by at most 9 ps. The Liberty views carry the spread of the insertion over every sink, and the block's insertion and skew are in Layout figures. The specification allows an insertion of at most 3.0 ns and a skew of 0.6 ns.

Each SRAM clock pin is fed by a leaf of its own and leads the earliest flop that registers the SRAM's read data by 0.20 ns. The bank read needs that lead at this grade. The leads are held to 0.17 to 0.23 ns at the slow corner by the clock check, and the trim after routing aims each at 0.20 ns by that check's own figure. In release 3.2 they lie between 0.195 ns (bank 9) and 0.210 ns. An SRAM clock pin, that of bank 0, is therefore the earliest sink at every corner and sets the skew, which is 0.404 ns at the slow corner. At the fast corner the hold checks of the input ports keep at least 0.08 ns: ``scan_in[5]`` has +0.081 ns, ``fft_i[10]`` +0.114 ns and the register port's inputs +0.122 ns (Layout figures). The FFT block's clock should therefore not lead the engine's port registers by more than its own clock-to-output and wire delay.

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
     - reads 0x44450D02 in releases 1.1, 2.0, 2.1, 2.2, 3.1 and 3.2 (13 banks, revision 2 of the specification) and 0x44450D01 in release 1.0, a first check of the register port. The ID does not tell these six releases apart, because the function is the same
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

``test_mode`` and ``scan_en`` must be held low in functional operation, and ``scan_out`` carries no defined value then. The block has eight scan chains from ``scan_in[n]`` to ``scan_out[n]``, chains 0 to 6 on ``clk`` and chain 7 on ``reg_clk``. Every functional flop of the block is in a chain, 4,419 in all, the SRAMs are not, and no chain crosses between the clocks. Each ``clk`` chain holds 619 flops and chain 7 holds 86, so a scan pattern needs 619 shift cycles, as in every release since 2.0.

The 93 spare registers (``spare_G_2``, see Spare cells) are scan cells but stand in no chain, because each has every input tied and no function until a metal-only change wires it. The project's floorplan and scan check and its scan check list them apart from the chains. A test tool that derives the chains from the netlist must leave them out as well.

Scan shift runs with these settings:

- ``test_mode`` high. It bypasses the reset synchronizers, so the reset pins reach the registers directly and must be held high unless the tester means to reset.
- ``scan_en`` high to shift and low to capture. While high it holds every clock gate open. The shift constraints leave it free, so both states are timed.
- ``clk`` and ``reg_clk`` at 40 ns (25 MHz). Since no chain crosses between them, their phase is free. The project's scan check shifts ``reg_clk`` 21 ns behind ``clk``.
- Every port budget at 10 ns, a quarter of the period.

In ``release 3.2`` the scan check shifted a pattern through all eight chains of the final netlist at 40 ns (651 edges), and every flop held its bit.

Spare cells
-----------

Both designs carry spare groups for metal-only changes. The route stage places them after the clock tree, on a grid of 180 um, and adds a group beside any flop that is still farther than 140 um from one. Each group holds:

- a NAND2 (``sg13g2_nand2_2``), named ``spare_G_0``, where G is the group's number
- an inverter (``sg13g2_inv_2``), ``spare_G_1``
- a scan register with asynchronous reset and both output polarities (``sg13g2_sdfrbp_1``), ``spare_G_2``
- one tie-low cell (``sg13g2_tielo``), whose net ``spare_G_low_0`` ties all 8 inputs of the group

The register came with release 3.2 and took the place of the NOR2 of earlier releases, which a NAND2 and inverters can stand in for. Keeping the NOR2 as well would have needed a second tie cell in every group and raised the spares to about 1.6% of the logic cells. The register's data, scan data, scan enable and clock pins are tied low and its reset is held asserted, so its output Q is 0 from power-up, it is a sink of neither clock tree, and it stands in no scan chain. A change that uses it connects its clock, reset and scan pins in metal along with its data.

.. list-table::
   :header-rows: 1

   * - Figure, ``release 3.2`` main line
     - ``density_engine``
     - ``density_engine_1k``
   * - Groups
     - 93
     - 88
   * - Cells, tie cells included, and their share of the logic cells
     - 372, 1.04% of 35,616
     - 352, 0.96% of 36,583
   * - Farthest flop from a group
     - 128.5 um
     - 128.9 um
   * - Loads on each group's tie-low cell
     - 8
     - 8
   * - Spare cells used
     - none
     - none on the main line, 15 in the hand-off (see The derivative ``density_engine_1k``)

The shares and distances come from the spare check, which also holds every group to one tie-low cell of at most 8 loads, a NAND2, an inverter and a register, each either free with every input tied or used with none tied. The tie check finds no buffer or inverter on a constant outside the spare groups.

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

Inside the block, TopMetal1 straps in pairs on every 24th of the die width run north to south, a wide Metal5 pair along the tap line ties them together in the spines and open areas, and Metal5 straps cross every SRAM. The tap line crosses banks 1, 5 and 9, and every tap stands over one of them (taps 0 and 1 over bank 1, 2 and 3 over bank 5, 4 and 5 over bank 9). A tap's current therefore runs down its TopMetal1 strap pair and sideways across the bank in the SRAM's Metal5 straps. From release 3.1 on, the SRAM Metal5 straps within 60 um of the tap line are 6 um wide and the rest 3 um. Up to release 2.2 all of them were 3 um, and the rest of the grid is that of every release since 1.0.

The grid's electromigration is checked against the kit's average DC current limits. These hold at 105 C, and we derate them to the slow corner's 125 C by Black's equation with n = 2 and an activation energy of 0.9 eV, a factor of 0.500. Every segment and via of both nets is held to the derated limit at 1.25 times the peak power, with the currents of the sign-off's own static IR analysis. At 125 C TopVia2 allows 5.0 mA a cut (10 mA before derating) and TopMetal2 8.0 mA/um, which is what the chip's grid must meet at the taps. The table gives each tap's current at the peak power of ``release 3.2`` (156.13 mW) and at 1.25 times that power, and the worst ratio of current to derated limit on the block's side of the tap, on the tap's own strap and the vias under it.

.. list-table::
   :header-rows: 1

   * - Tap
     - ``VDD`` at peak
     - ``VDD`` at 1.25 times peak
     - ``VDD`` worst ratio
     - ``VSS`` at peak
     - ``VSS`` at 1.25 times peak
     - ``VSS`` worst ratio
   * - 0
     - 20.74 mA
     - 25.93 mA
     - 0.488
     - 21.00 mA
     - 26.25 mA
     - 0.437
   * - 1
     - 20.81 mA
     - 26.01 mA
     - 0.487
     - 20.66 mA
     - 25.82 mA
     - 0.426
   * - 2
     - 21.38 mA
     - 26.73 mA
     - 0.515
     - 21.45 mA
     - 26.81 mA
     - 0.449
   * - 3
     - 21.51 mA
     - 26.88 mA
     - 0.523
     - 21.39 mA
     - 26.73 mA
     - 0.449
   * - 4
     - 22.79 mA
     - 28.49 mA
     - 0.526
     - 22.71 mA
     - 28.39 mA
     - 0.457
   * - 5
     - 22.86 mA
     - 28.57 mA
     - 0.531
     - 22.91 mA
     - 28.64 mA
     - 0.465

At a ``VDD`` tap the worst ratio is on the TopVia1 array where the tap's strap meets the SRAM Metal5 strap on the tap line, and at a ``VSS`` tap on the 6 um TopMetal1 strap under the pin. The worst ratio of the whole grid is 0.579, on the SRAM Metal5 strap of ``VDD`` beside tap 2 over bank 5. Each net's taps sum to 130.10 mA, the sign-off's power at 1.2 V. At 5.0 mA a cut, the heaviest tap (28.64 mA at 1.25 times peak) needs at least six TopVia2 cuts onto its pin.

Power and static drop
---------------------

The 13 bank SRAMs draw most of the power. Each read costs 68.9 pJ and each write 80.0 pJ at the typical corner. The power analysis of the sign-off command counts only part of the SRAMs' access energy, so the sign-off configuration adds the rest per macro through ``macro_mw``, and ``make macro-power`` holds the sum within 2% of the counted accesses (runs/, the SRAM access energy record).

The sign-off takes power and the static drop on the specification's peak workload, the testbench's ``peak`` run (``test=peak,seed=13``). The run first fills the bitmap with one spectrum of axis-aligned bins that alternate between rows 0 and 103, so that every word of every bank holds a count, and reads it out. Broadband noise follows in which every segment is one whole pass of the 13 banks, so every bank does a read-modify-write in every pass. The periodic decay sweep then runs over the filled bitmap, and a readout follows with the noise still arriving. In release 2.2 two spans of the run were taken through the sign-off's power and static IR checks, each with ``macro_mw`` derived for it:

- the busiest 1,024 cycles of drawing, 91,818 to 99,403 ns, with 131.98 mW of counted SRAM access energy
- the full decay sweep, 103,190 to 110,775 ns, with 130.55 mW counted

The SRAMs draw nearly the same in both, and the logic draws more while drawing, so the drawing span is the busier by total power. It is the sign-off's power window, with ``macro_mw`` of 1.863 mW for a bank macro and 0.864 mW for the mask macro, and in release 3.2 ``make macro-power`` counts the same 131.98 mW of access energy on it. The sign-off takes only its own window, so the decay sweep is measured on the same layout by ``release 3.2 sweep``. The table gives both spans at the typical corner, and each run is defined under Layout figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Drawing, 91,818 to 99,403 ns
     - Full decay sweep, 103,190 to 110,775 ns
   * - Run
     - ``release 3.2`` (the sign-off's power window)
     - ``release 3.2 sweep``
   * - Power
     - 156.13 mW
     - 144.48 mW
   * - In the SRAMs / outside them
     - 131.98 / 24.15 mW
     - 130.55 / 13.93 mW
   * - Static drop, ``VDD``
     - 0.688% (8.26 mV)
     - 0.661% (7.93 mV)
   * - Static drop, ``VSS``
     - 0.734% (8.81 mV)
     - 0.712% (8.54 mV)
   * - Current of each supply net
     - 130.10 mA
     - 120.40 mA
   * - Current of a tap, west pair / middle pair / east pair
     - 20.7 to 21.0 / 21.4 to 21.5 / 22.7 to 22.9 mA
     - 18.3 to 18.6 / 19.6 to 19.8 / 22.0 to 22.2 mA

The sweep was taken on the release's own layout, whose final DEF and database its build reproduced byte for byte. Its drop is below the drawing span's on both rails, by about 0.03% on ``VDD`` and 0.02% on ``VSS``, so the drawing span sets the block's share of the IR budget. ``VSS`` binds in both spans, and its worst point lies at bank 11's read-data registers in both. The east pair of taps feeds the east column and the lone bank, and carries the most current in both spans. Its heaviest tap is tap 5 on ``VSS``, with 22.91 mA on the drawing span and 22.16 mA on the sweep, so the sweep raises no tap's current above the window's. The current of every tap is under Supply taps and Layout figures.

The filled bitmap is a transient. Under continued noise and decay the edge rows return to zero, and the decay makes no write-back of a word that is all zero, so a sweep in operation draws less than the full sweep above. The full sweep is an upper bound for that case.

The workload run (``test=workload,seed=3``) keeps its role as the throughput and whole-window run. ``make release-targets`` takes both figures below with the sign-off's power check on ``release 3.2``:

- Over its whole window (60,614 to 193,634 ns) the block draws 81.79 mW, 67.79 mW of it in the SRAMs and 13.99 mW outside them, with ``macro_mw`` derived for that window (3.716 mW for a bank macro and 0.270 mW for the mask macro).
- On release 2.1's peak span of it, 173,240 to 180,825 ns, a span of noise spectra in which the noise fills only part of the bank slots of each pass, the block draws 139.71 mW, 119.12 mW of it in the SRAMs and 20.59 mW outside them (``macro_mw`` 2.249 and 0.588 mW).

The specification allows a static drop of 2% per rail at 1.25 times the peak-workload power, counted from the chip's supply, and the drops of the chip grid and of the block add. The block's own drop from the taps scales with power, so at 1.25 times the peak power it is 1.25 times the figure measured at the peak, on the drawing span. That figure is the block's share, and the chip grid, from its supply to the taps, may take the rest of the 2%.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop at peak power
     - Block's share at 1.25 times peak
     - Left to the chip grid
   * - ``VDD``
     - 0.688% (8.26 mV)
     - 0.86%
     - 1.14% (13.7 mV)
   * - ``VSS``
     - 0.734% (8.81 mV)
     - 0.92%
     - 1.08% (13.0 mV)

The block's sign-off still holds it to the whole limit (1.6% at peak power), so the split must be read again from each new sign-off of the block. Against release 3.1 (1.10% and 1.07%) the chip grid gains 0.04% on ``VDD`` and 0.01% on ``VSS``. A grid built to the split of release 3.1, 2.2 (1.12% and 1.04%) or 2.0 (1.08% and 0.94%) still meets the new one. One built to release 2.1's 1.19% and 1.12% does not, and must be checked again.

Chip tasks over the block
-------------------------

- TopMetal2 grid. The block draws nothing on TopMetal2. The chip's grid reaches the twelve supply pins from TopMetal2 through TopVia2. The abstract obstructs TopMetal1 over the whole outline, pins included, because the block's TopMetal1 carries its supply straps, clock trunks and signal wires, so TopVia2 must land on the supply pins and nowhere else.
- TopMetal2 density. The block holds no TopMetal2 fill, and its TopMetal2 density is 0.00% against the kit's 25% (rule TM2.c, a global density). The chip's grid and TopMetal2 fill over the block must bring the chip to the rule.
- TopMetal2 wiring. The chip may route over the block on TopMetal2.
- IR budget. The chip grid must keep its drop to the taps within 1.14% on ``VDD`` and 1.08% on ``VSS`` at 1.25 times the block's peak power of 156.13 mW (see Power and static drop). A grid already built to release 3.1's, 2.2's or 2.0's split meets this. A grid built to release 2.1's 1.19% and 1.12% must be checked again.
- Vias and straps at the taps. The chip's TopVia2 and TopMetal2 onto each supply pin must carry that tap's current at 1.25 times the peak power, up to 28.64 mA in the base, within their own electromigration limits at 125 C (see Supply taps).
- Clock balancing. The chip's tree must match the block's ``clk`` latency at each corner, as described under Clocks. The latency is about 3 ps earlier than release 3.1's, within 4 ps of release 2.2's and up to 9 ps earlier than release 2.1's.
- Test controls. The chip ties or drives ``test_mode`` and ``scan_en`` low in functional operation, and connects the scan ports where the pin order file puts them.

The derivative ``density_engine_1k``
------------------------------------

``density_engine_1k`` is the engine with 13 banks of 1,024 x 64 bits, so its bitmap has 208 rows, for a display with twice the vertical resolution. It is a hand-off of its own, under its own cell name, built from the same RTL as the base. It was added in release 3.0. In release 3.2 its main line was built again with the base's spare registers and Metal1 clearance, and its hand-off is revision 3 of the function, made on that layout as the metal-only change ``eco1``. Die, pins and taps are release 3.0's, and ports, port names and every figure counted in cycles are the base's. In ``release 3.2`` (see Layout figures) the sign-off of the main line and that of the ECO both end open on TM2.c alone, as the base's does, with 28 and 29 checks passed, and every project check passes on both. The derivative is therefore not signed off.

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

While single_shot is set, the compare stage's raise of a trigger also clears trigger_enable at the same clock edge, three cycles before ``trig_hit`` rises. Each write that sets trigger_enable therefore lets at most one trigger through, even for violations in consecutive bins such as bin 255 of one spectrum and bin 0 of the next, and software arms the engine again by setting trigger_enable. The trigger, ``trig_bin``, TRIGGER_COUNT, LAST_TRIGGER and the latency of 11 cycles are those of revision 2, and with single_shot clear the engine behaves as revision 2. Note that a CONTROL read can return trigger_enable cleared up to four cycles before ``trig_hit`` is seen high. The interface specification of revision 3 (Single-shot trigger) gives the outcome where a CONTROL access meets the clear. ``make DESIGN=density_engine_1k eco-src`` applies the revision's patches to a copy of the sources and writes that specification into it (``build/density_engine_1k/eco1/src/doc``).

The change was made on the finished release 3.2 database of the derivative. No cell was added, removed, resized or moved. 15 spare cells from 9 groups took the new logic, 6 cells of the netlist had one pin moved to a new net, and 36 nets were routed again:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
     - Pins moved
   * - single_shot, on a leaf of the register file's gated clock, a leaf of the core reset tree and a leaf of the ``scan_en`` tree
     - the register ``spare_40_2``
     - scan data of ``ref_level[3]``, which now follows single_shot in chain 1
   * - Hold multiplexer of single_shot on CONTROL writes
     - ``spare_34_1``, ``spare_28_0``, ``spare_34_0``, ``spare_33_0``
     -
   * - Clear of trigger_enable on a raise with single_shot set
     - ``spare_52_0``, ``spare_45_0``, ``spare_45_1``
     - the hold inputs of trigger_enable's multiplexer (``_49879_``, ``_49881_``)
   * - The register file's clock gate opens for the clear
     - ``spare_51_1``, ``spare_51_0``
     - the gate's enable
   * - single_shot on bit 1 of a CONTROL read
     - ``spare_46_0``, ``spare_40_1``, ``spare_40_0``
     - read value bit 1 (``_43126_``)
   * - Revision 3 in bit 0 of an ID read
     - ``spare_39_1``, ``spare_39_0``
     - read value bit 0 (``_43112_``)

The ECO's sign-off holds the pins, pin order, outline, placement, clock tree, the layers below Metal1 and every other cell of the netlist to the main line's, proves the ECO's netlist equal to the RTL of revision 3, and runs the bench of revision 3 with its single-shot run. The project's own check of the ECO's GDS finds every cell placement and every layer below Metal1 as before, and the wires, vias and fill changed only in the south band where the new nets run (x = 530 to 1,737 um, y = 67 to 280 um). The hand-off is the ECO's database: ``make handoff DESIGN=density_engine_1k`` builds the ECO and writes its views into ``build/density_engine_1k/eco1/handoff``, and ``make check-views DESIGN=density_engine_1k`` holds them to the ECO's layout. The main line's own views in ``build/density_engine_1k/final`` are revision 2 and are not handed off.

single_shot joins scan chain 1 between trigger_enable and ``ref_level[3]``, so chain 1 grows from 624 to 625 flops. The chains on ``clk`` (0 to 6) hold 625, 625, 625, 625, 625, 624 and 625 flops and chain 7 holds 86, 4,460 in all, and the 87 spare registers left free stand in none. A scan pattern still needs 625 shift cycles. The scan check shifted a pattern through all eight chains of the ECO's netlist with the ECO's own scan order (657 edges at 40 ns), and every flop held its bit.

What the chip sees differently from the base is below, for the hand-off and, beside it, for the main line it was made from. Every figure is from ``release 3.2`` unless it names another run.

.. list-table::
   :header-rows: 1

   * - Item
     - Hand-off, ``eco1``
     - Main line
   * - ``clk``
     - 8.333 ns (120 MHz); the bank read has no slack at 135 MHz
     - the same
   * - Function, ID, ROW_SCALE after reset
     - revision 3, 0x44454D03 (bits [15:14] give the depth), 0x0200 (2.0 rows per dB)
     - revision 2, 0x44454D02, 0x0200
   * - Die
     - 3,502.08 x 2,196.18 um, the core 20.16 um inside the east and west edges and 22.68 um inside the north and south edges
     - the same
   * - Layers
     - Metal1 to TopMetal1, nothing on TopMetal2
     - the same
   * - Views
     - ``build/density_engine_1k/eco1/handoff``: GDS, LEF, Liberty at three corners, netlist, SPEF at three corners, SDC of both modes and the pin order, named ``density_engine_1k*``
     - ``build/density_engine_1k/final``, not handed off
   * - Latency to match at ``clk``, the mean arrival at the port registers
     - 1.958 ns slow, 1.235 ns typical, 0.823 ns fast (``reg_clk`` 0.649, 0.410 and 0.275 ns), 5, 3 and 2 ps later than release 3.1's (1.953, 1.232 and 0.821 ns)
     - the same to 1 ps
   * - Insertion and skew of ``clk``
     - 1.985 / 0.363 ns slow, 1.300 / 0.256 ns typical and 0.913 / 0.200 ns fast, over 4,388 sinks with the 14 SRAM clock pins and single_shot
     - the same, over 4,387 sinks
   * - SRAM clock leads, slow corner
     - 0.190 to 0.210 ns
     - the same
   * - Setup slack in ``func``, slow corner
     - +0.242 ns (bank 9's read), bank reads +0.242 to +0.269 ns. Paths into the cells that the ECO feeds +2.41 ns or more (the register file gate's enable, from the core reset synchronizer)
     - the same, bank for bank
   * - Paths from the core reset synchronizer, slow corner
     - +1.910 ns or more, clock gate enables and recovery included (into the magnitude unit's clock gate enable, ``make eco-target ECO_TARGET=classes-signoff`` on the ECO's sign-off parasitics), recovery +3.23 ns; single_shot's reset +4.27 ns and the register file gate's enable +2.41 ns in the sign-off's timing tables
     - +1.914 ns or more, clock gate enables and recovery included (into the magnitude unit's clock gate enable, ``make classes-signoff`` on the sign-off's slow parasitics), recovery +3.24 ns
   * - Hold slack, fast corner
     - +0.096 ns (bank 12's SRAM ``A_DIN[54]``). Paths into the cells that the ECO feeds +0.26 ns or more
     - the same
   * - Power on the peak run's busiest 1,024 cycles of drawing
     - 180.89 mW at the typical corner, 159.15 mW of it in the SRAMs and 21.74 mW outside them
     - the same
   * - Static drop from the taps at that power
     - 0.958% (11.5 mV) on ``VDD``, 0.931% (11.2 mV) on ``VSS``
     - the same
   * - Power and drop on 1,024 cycles of the peak run's decay sweep (211,396 to 219,929 ns)
     - not measured
     - 170.78 mW, 158.19 mW of it in the SRAMs and 12.58 mW outside them; 0.916% (11.0 mV) on ``VDD``, 0.888% (10.7 mV) on ``VSS``; 142.31 mA a net (``release 3.2 sweep``)
   * - Current of each supply net
     - 150.74 mA
     - the same
   * - Worst electromigration ratio of the supply grid at 1.25 times peak power and 125 C
     - 0.800, the SRAM Metal5 strap of ``VSS`` beside tap 0 over bank 1 (1.397 in release 3.0)
     - the same
   * - Spare cells
     - 337 free, 0.92% of the logic cells, and 15 used
     - 352 free, 0.96%

Pins keep the base's edges and names, at positions of the derivative's own that ``density_engine_1k.pins`` lists:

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

The supply taps stand on the tap line at y = 1,098.09, at x = (i + 0.5) W / 6 with W = 3,502.08 um, ``VDD`` 5 um west of each and ``VSS`` 5 um east. Their currents are uneven. Taps 0, 2 and 3 stand over the middle banks (banks 1, 5 and 9) and carry 41.3 to 44.1 mA each. Taps 1 and 4 stand in spines between bank columns and tap 5 over the open east column, where their straps reach few cells and no bank, so they carry only 5.8 to 8.3 mA. The table gives the currents of the hand-off at its peak power in ``release 3.2`` (180.89 mW) and at 1.25 times that power, and the worst electromigration ratio on the block's side of each tap, with the limits derated to 125 C as for the base (see Supply taps). The main line's differ by at most 0.01 mA.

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
   * - ``VDD`` current at peak / at 1.25 times peak (mA)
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
   * - ``VSS`` current at peak / at 1.25 times peak (mA)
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

At taps 0, 2 and 3 the worst ratio is on the TopVia1 array where the tap's strap meets the SRAM Metal5 strap on the tap line, and at the other taps on the TopMetal1 strap or its rail vias. Each net's taps sum to 150.74 mA, the sign-off's power at 1.2 V. The chip's TopVia2 onto the pins of taps 0, 2 and 3 must carry up to 55.09 mA at 1.25 times the peak, which at 5.0 mA a cut is at least 11 cuts at taps 2 and 3 and 12 at tap 0. The 6 um TopMetal1 strap under each pin allows 45 mA at 125 C, and the tap's current divides up and down it. The SRAMs' own Metal4 supply pins, which the check lists and does not hold (see Open items), read up to 1.150 in the derivative, against 0.466 in the base.

At 1.25 times the peak power the block's drop is 1.20% on ``VDD`` and 1.16% on ``VSS``, which leaves the chip grid 0.80% (9.6 mV) and 0.84% (10.0 mV) of the specification's 2%, less than the base leaves it (1.14% and 1.08%). The shares are those of release 3.1. Release 3.0 left 0.75% and 0.79%, so a chip grid built to release 3.0's derivative meets release 3.2's.

The decay sweep (``release 3.2 sweep``) was taken on the main line's layout, whose final DEF and database its build reproduced byte for byte. It drops 0.916% on ``VDD`` and 0.888% on ``VSS``, about 0.04% below the drawing span on both rails, so the drawing span sets the derivative's share too. ``VDD`` binds in both spans, at the same cell in the north-west of the core. The sweep's taps carry 5.2 to 41.4 mA, with tap 2 the heaviest (41.37 mA on ``VDD``), against 44.07 mA at tap 0 on the drawing span, and every tap carries less on the sweep than on the drawing span. The ECO reroutes 36 signal nets and leaves the drawing span's power within 0.01 mW and its drop as they were, so the sweep was not taken again on the ECO's layout.

On noise at the derivative's reset scale (2.0 rows per dB) a bin needs a second pass with a probability of about 37%, against 13% for the base's levels at 1.125 rows per dB (interface specification, Throughput), so the derivative stalls the FFT block about three times as often on the same signal. This figure is derived from the specification's formula and was not measured by a run. The bench's throughput run, at the reset scale with every segment within 13 rows, gives 512.0 cycles a spectrum in both designs.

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
   * - 2.1
     - c3c4fe4
     - 135 MHz
     - revision 2, ID 0x44450D02
     - a new layout with release 2.0's floorplan, grid and pins, from RTL with clock and data gating, with each tie cell serving up to eight neighbouring pins, and with the routed repair at its intended margin
   * - 2.2
     - f5de32d
     - 135 MHz
     - revision 2, ID 0x44450D02
     - a new layout of release 2.1's RTL with the same floorplan, grid and pins, with the SRAM clock leads trimmed by the clock check's own figure, and with power and drop taken on the testbench's peak run
   * - 3.0
     - 19c0257
     - 135 MHz base, 120 MHz derivative
     - revision 2, ID 0x44450D02 (base), 0x44454D02 (derivative)
     - the base's hand-off stays release 2.2; the derivative ``density_engine_1k`` is a new design from the same RTL, and the main line's base build reproduces release 2.2's layout apart from 13 macro names
   * - 3.1
     - 2d5c3ad
     - 135 MHz base, 120 MHz derivative
     - revision 2, ID 0x44450D02 (base), 0x44454D02 (derivative)
     - new layouts of both designs from release 3.0's RTL, with the SRAM Metal5 straps 6 um wide within 60 um of the tap line, and in the derivative a core reset tree of clusters bounded in reach; the base's hand-off moves from release 2.2 to this release
   * - 3.2
     - a5d368f
     - 135 MHz base, 120 MHz derivative
     - revision 2, ID 0x44450D02 (base), revision 3, ID 0x44454D03 (derivative)
     - new layouts of both designs from the route stage on, with a scan register in every spare group and a ring of Metal1 blockage around every SRAM; the base's hand-off moves from release 3.1 to this release, and the derivative's is the metal-only change ``eco1`` of its release 3.2 layout

Earlier releases are rebuilt from their own commits, which hold their whole flow, RTL patches and sign-off configurations. The main line builds both designs as release 3.2, and the derivative's ``eco1`` on its layout. In ``release 3.2`` the main line's base is still release 2.2's design: its synthesized netlist is proved equal to release 2.2's RTL (``make equivalence-release``), and release 2.2's bench passes on its RTL (``make bench-regression``). A clean clone of 639ea87 still passes its ``make ci`` on the present machine (``ci: 7 passed, 0 failed``, in 4 min 21 s).

Release 1.1's notes gave a workload power of 38.86 mW and a static drop of 0.35% on ``VDD`` and 0.39% on ``VSS`` as the drop at peak power. Both leave out about two thirds of the SRAMs' access energy, for the reason given above, and the drop was taken at the workload's average, not at its peak. The SRAM access energy record corrects them by scaling from the first layout at 135 MHz, not by a new run of release 1.1's database:

- workload power about 83 mW and peak power about 139 mW;
- static drop at peak power about 0.66% on ``VDD`` and 0.73% on ``VSS``, within the 1.6%;
- chip grid's share at 1.25 times the peak about 1.18% on ``VDD`` and 1.09% on ``VSS``, not the 1.563% and 1.513% that those notes gave.

A chip built with release 1.1 should budget its grid to these figures.

Release 2.0's notes gave 94.20 mW for the whole workload window, measured on the first layout at the grade. Measured again on release 2.0's own layout with the commands that measure release 2.1, it is 95.70 mW, the figure that release 2.1's power targets are held against.

Release 2.1's notes gave 139.74 mW as its peak, on the busiest span of the workload run, and left 1.19% on ``VDD`` and 1.12% on ``VSS`` to the chip grid. The peak run was not part of release 2.1. On release 2.1's own layout, with the commands and windows that measure release 2.2 (commit 16c762a), its drawing span draws 156.16 mW with a drop of 0.703% on ``VDD`` and 0.765% on ``VSS``, and its full decay sweep 144.50 mW with 0.676% and 0.741%. A chip built with release 2.1 should therefore budget its grid to 1.12% on ``VDD`` and 1.04% on ``VSS``, as for release 2.2.

Layout figures
--------------

Each figure names its run. ``release 3.2`` is ``make -j2 signoff THREADS=7 SIGNOFF_RUN_ARGS=--record`` in a clean clone of commit 5237ad3 with an empty home folder. It is the sign-off command's run and the project's checks, ``make release-targets`` among them, on the layout that ``make backend`` builds there, for both designs, and for the derivative also the ECO ``eco1`` with its own sign-off and checks on the ECO's layout. Commit a5d368f adds the figures that this run recorded in ``runs/signoff.csv``. Figures given for release 3.1 come from its own release run of the same command on commit 65cc922, which commit 2d5c3ad recorded. ``release 3.2 sweep`` is ``make DESIGN=density_engine power-window-other OTHER_NS="103190 110775" POWER_CHECKS=power,ir POWER_THREADS=2 CHECK_THREADS=2`` on the layout that ``make DESIGN=density_engine backend`` built in a work tree of commit 7b760d5, whose flow and sign-off configuration are those of 5237ad3. That layout's final DEF and database equal those of ``release 3.2`` byte for byte. The target runs the sign-off's power and static IR checks on the peak run's full decay sweep with ``macro_mw`` derived for that span, and ``make DESIGN=density_engine tap-currents POWER_SIGNOFF=build/density_engine/signoff/power_other`` follows on that run. The derivative's is the same with ``DESIGN=density_engine_1k`` and ``OTHER_NS="211396 219929"``, 1,024 cycles of its 2,048-cycle sweep, on its main-line layout, which also equals that of ``release 3.2`` byte for byte. A figure that the sign-off record does not carry is marked with where it was read in the same run: the sign-off report, the sign-off's timing tables and density run, the clock check logs, the decap, spare and tie checks, the clock tree stage's log, the Liberty views, the pin order file, the scan check, the floorplan and scan check, the EM check (``make check-em``, a step of ``make check-targets``, which also gives each tap's current from the sign-off's static IR analysis), ``make release-targets`` (the workload run's power with its breakdown, and the cell count of the final DEF), or ``make tap-currents`` on a run's static IR analysis. Corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Setup slack in ``func``, slow / typical / fast corner
     - +0.222 ns (bank 8's read, ``g_bank[8].u_bank.bank_read_data[1]`` from its SRAM's ``A_DOUT[1]``) / +1.782 ns / +2.253 ns
     - ``release 3.2``, ``runs/signoff.csv`` (typical and fast: sign-off report)
   * - Setup slack in ``shift``, slow / typical / fast corner
     - +6.491 / +6.866 / +7.059 ns
     - ``release 3.2`` (sign-off report)
   * - Hold slack in both modes, fast / typical / slow corner
     - +0.066 ns on bank 3's SRAM ``A_ADDR[5]`` from ``g_bank[3].u_bank.request_word[5]`` in both modes / +0.132 ns on the same path in both modes / +0.236 ns on ``reg_rst_n`` into its synchronizer in ``shift``
     - ``release 3.2``, ``runs/signoff.csv`` (typical and slow: sign-off report)
   * - Hold slack in ``func``, fast corner
     - +0.066 ns on bank 3's SRAM ``A_ADDR[5]``, then +0.076 ns and +0.078 ns on the scan data pins of two readout registers (``u_bitmap_readout.readout_bank[0]`` and ``u_bitmap_readout.group_data[3][11]``)
     - ``release 3.2`` (sign-off report and timing tables)
   * - Hold slack of ``reg_rst_n`` into its synchronizer in ``shift``, fast corner
     - +0.068 ns
     - ``release 3.2`` (sign-off's timing tables)
   * - Worst hold slack of an input port in ``func``, fast corner
     - +0.114 ns on ``fft_i[10]`` (``fft_q[10]`` the same), +0.081 ns on ``scan_in[5]``, +0.122 ns on ``reg_addr[1]``
     - ``release 3.2`` (sign-off's timing tables)
   * - Recovery / removal slack of the resets, ``func``
     - +2.72 ns (slow) / +0.26 ns (fast)
     - ``release 3.2`` (sign-off report)
   * - Bank read slack per bank, slow corner
     - +0.222 ns (bank 8) to +0.260 ns (bank 5)
     - ``release 3.2`` (sign-off's timing tables)
   * - SRAM clock lead over its read-data registers, slow / typical / fast
     - 0.195 to 0.210 ns / 0.124 to 0.135 ns / 0.083 to 0.094 ns
     - ``release 3.2`` (clock check logs)
   * - ``clk`` insertion at the latest sink, slow / typical / fast
     - 1.800 / 1.183 / 0.831 ns
     - ``release 3.2`` (clock check logs)
   * - ``clk`` earliest sink, slow / typical / fast
     - 1.396 / 0.905 / 0.621 ns, the clock pin of bank 0's SRAM at every corner
     - ``release 3.2`` (clock check logs)
   * - ``clk`` skew over 4,347 sinks with 14 SRAM clock pins, slow / typical / fast
     - 0.404 / 0.278 / 0.210 ns
     - ``release 3.2`` (clock check logs)
   * - ``clk`` mean arrival at the port registers, the latency to match, slow / typical / fast
     - 1.740 / 1.104 / 0.739 ns
     - ``release 3.2`` (sign-off report)
   * - ``clk`` skew over the 156 port registers, slow / typical / fast
     - 0.093 / 0.074 / 0.061 ns
     - ``release 3.2`` (sign-off report)
   * - ``clk`` clock tree path in the slow Liberty view, rising, at 0.0966 ns input transition, minimum / maximum
     - 1.435 / 1.842 ns
     - ``release 3.2`` (``density_engine_slow.lib``)
   * - ``reg_clk`` insertion and skew over 86 sinks, slow / typical / fast
     - 0.607 / 0.393 / 0.268 ns, skew 0.021 / 0.018 / 0.011 ns
     - ``release 3.2`` (clock check logs)
   * - ``reg_clk`` mean arrival at the port registers, slow / typical / fast
     - 0.602 / 0.382 / 0.259 ns
     - ``release 3.2`` (sign-off report)
   * - Clock trees
     - ``clk`` 1,061 buffers in 10 levels to its 4,333 flops, and a leaf of one or two cells for each of the 14 SRAM clock pins, and ``reg_clk`` 18 buffers in 4 levels
     - ``release 3.2`` (clock tree stage's log, whose DEF is release 3.1's)
   * - Clock gates
     - 91 (``sg13g2_slgcp_1``)
     - ``release 3.2`` (``make release-targets``, cell count)
   * - Timing exceptions, endpoints they cover
     - 13, 322
     - ``release 3.2``, ``runs/signoff.csv``
   * - Power at the typical corner, the peak run's drawing span (``test=peak,seed=13``, 91,818 to 99,403 ns), the sign-off's window
     - 156.13 mW, of which 131.98 mW in the SRAMs and 24.15 mW outside them
     - ``release 3.2``, ``runs/signoff.csv`` (SRAMs: sign-off report, outside the SRAMs: the total less the SRAMs)
   * - Power at the typical corner, the peak run's full decay sweep (103,190 to 110,775 ns)
     - 144.48 mW, of which 130.55 mW in the SRAMs and 13.93 mW outside them
     - ``release 3.2 sweep`` (sign-off report of that run, outside the SRAMs: power breakdown)
   * - Power at the typical corner, the workload run's whole window (``test=workload,seed=3``, 60,614 to 193,634 ns)
     - 81.79 mW, of which 67.79 mW in the SRAMs and 13.99 mW outside them
     - ``release 3.2`` (``make release-targets``)
   * - Power at the typical corner, release 2.1's peak span of the workload run (173,240 to 180,825 ns)
     - 139.71 mW, of which 119.12 mW in the SRAMs and 20.59 mW outside them
     - ``release 3.2`` (``make release-targets``)
   * - Static drop at peak power, drawing span, ``VDD`` / ``VSS``
     - 0.688% (8.26 mV) / 0.734% (8.81 mV) of 1.20 V
     - ``release 3.2`` (sign-off report)
   * - Static drop on the full decay sweep, ``VDD`` / ``VSS``
     - 0.661% (7.93 mV) / 0.712% (8.54 mV) of 1.20 V
     - ``release 3.2 sweep`` (sign-off report of that run)
   * - Block's share at 1.25 times peak power, ``VDD`` / ``VSS``
     - 0.86% / 0.92% (the drop on the drawing span times 1.25)
     - ``release 3.2`` (computed)
   * - Left to the chip grid at 1.25 times peak power, ``VDD`` / ``VSS``
     - 1.14% (13.7 mV) / 1.08% (13.0 mV)
     - ``release 3.2`` (computed)
   * - ``VDD`` current at taps 0 to 5, drawing span
     - 20.74, 20.81, 21.38, 21.51, 22.79, 22.86 mA (130.10 mA in all)
     - ``release 3.2`` (EM check)
   * - ``VSS`` current at taps 0 to 5, drawing span
     - 21.00, 20.66, 21.45, 21.39, 22.71, 22.91 mA (130.10 mA in all)
     - ``release 3.2`` (EM check)
   * - ``VDD`` current at taps 0 to 5, full decay sweep
     - 18.39, 18.44, 19.62, 19.77, 22.05, 22.13 mA (120.40 mA in all)
     - ``release 3.2 sweep`` (``make tap-currents``)
   * - ``VSS`` current at taps 0 to 5, full decay sweep
     - 18.61, 18.32, 19.68, 19.67, 21.95, 22.16 mA (120.40 mA in all)
     - ``release 3.2 sweep`` (``make tap-currents``)
   * - Worst electromigration ratio at 1.25 times peak power and 125 C, whole grid
     - 0.579, the SRAM Metal5 strap of ``VDD`` at (1,148.50, 870.88) over bank 5
     - ``release 3.2`` (EM check)
   * - Worst electromigration ratio at a tap, ``VDD`` / ``VSS``
     - 0.531 (TopVia1 under tap 5) / 0.465 (TopMetal1 strap of tap 5)
     - ``release 3.2`` (EM check)
   * - Pin spans, west edge
     - ``fft_*`` y = 131.46 to 364.98
     - ``release 3.2`` (pin order file, equal to release 3.1's)
   * - Pin spans, east edge
     - ``trig_*`` y = 234.78 to 252.42, ``bmp_*`` y = 349.02 to 404.46
     - ``release 3.2`` (pin order file)
   * - Pin spans, south edge
     - ``reg_*`` x = 819.36 to 1,022.88 (``reg_clk`` 917.28, ``reg_rst_n`` 1,020.96), ``clk`` 1,388.16, ``rst_n`` 1,398.24
     - ``release 3.2`` (pin order file)
   * - Pin spans, north edge
     - test ports x = 28.80 to 2,592.96
     - ``release 3.2`` (pin order file)
   * - Scan chains
     - 0 to 6 of 619 flops each on ``clk``, 7 of 86 flops on ``reg_clk``, 4,419 in all, and 93 free spare registers in none
     - ``release 3.2`` (scan check, floorplan and scan check)
   * - Synthesized cells, registers
     - 29,890, 4,419
     - ``release 3.2``, ``runs/signoff.csv`` (registers: sign-off report)
   * - Placed standard cells without fill, decap and spares
     - 35,224 cells, 585,481.5 um2, of which 885 tie cells, and no buffer or inverter on a tie net
     - ``release 3.2`` (``make release-targets``, cell count)
   * - Standard-cell area with spares and antenna cells
     - 594,288.6 um2 (35,602 cells)
     - ``release 3.2``, ``runs/signoff.csv`` (cells: sign-off report)
   * - Metal density, TopMetal2 / TopMetal1 / Metal5
     - 0.00% / 39.80% / 51.25%
     - ``release 3.2`` (sign-off's density run)
   * - DRC, LVS on the GDS with fill, decap and spares
     - TM2.c alone, clean
     - ``release 3.2``
   * - Antennas
     - 0 nets break a rule
     - ``release 3.2``
   * - Decap, spares
     - 6.01% of the standard-cell area, 93 spare groups with 1.04% of the logic cells, farthest flop 128.5 um from a group, 8 loads on each group's tie-low cell
     - ``release 3.2`` (decap, spare and tie checks)

Open items and estimates
------------------------

- TopMetal2 density. Rule TM2.c fails at 0.00% against 25%, and it is the only open item of the full sign-off. The chip's grid and fill set it (see Chip tasks over the block).
- Power and static drop are estimates. The activity comes from a simulation without cell delays, so glitch power is left out, and power is taken at the typical corner only. The SRAMs' access energy is the typical view's, added to the sign-off's power from access counts. The static drop assumes ideal supplies at the twelve taps.
- Peak power. The peak is taken on one seed of the testbench's ``peak`` run, whose drawing fills every bank slot of every pass. The full decay sweep over its filled bitmap draws less and is an upper bound for a sweep in operation, because the filled bitmap does not last under noise and decay.
- Decay sweep figures. They come from ``release 3.2 sweep``, a project target that runs the sign-off's power and IR checks on the release 3.2 layout of each design, and are not figures of the sign-off record. The derivative's figures cover 1,024 of its sweep's 2,048 cycles, in which every bank makes one read and one write in every slot, and were taken on its main-line layout, not on the ECO's, whose 36 rerouted nets they do not see.
- Electromigration. The average DC electromigration of the supply grid is analysed at 1.25 times the peak power (see Supply taps). The derating to 125 C is our choice of rule, because the specification gives no mission profile and the kit no rule for other temperatures. The SRAMs' own supply pins are listed by the check and not held, because the IR analysis joins each pin at one node inside the macro. Electromigration of signal and clock wires, peak and RMS current limits, and the dynamic drop were not analysed.
- IR split. The shares of the block and of the chip grid follow from the measured drop, not from a locked budget (see Power and static drop).
- Tap currents. They come from the EM check on the sign-off's static analysis (``release 3.2``) or from ``make tap-currents`` (``release 3.2 sweep``), and are not a figure of any record.
- Clock figures at the typical and fast corners. The mean arrivals and the earliest sinks there come from the sign-off report and the clock check logs, not from a record.
- Hold margin. The worst hold slack, at the fast corner, is +0.066 ns on bank 3's SRAM address in both modes, +0.068 ns from the pin ``reg_rst_n`` into its synchronizer in ``shift``, +0.081 ns on ``scan_in[5]`` and +0.114 ns on a functional input port (``fft_i[10]``). The chip's tree must not eat into the port margins (see Clocks).
- Whole-window power. It is taken by ``make release-targets``, a project check, and is not a figure of the sign-off record.
- Release 1.1's corrected power and drop are scaled from the first layout at the grade, not measured on release 1.1's own database.
- Release 2.1's power and drop on the peak run were measured on its layout with the sign-off's power and IR checks alone, not by a new sign-off of release 2.1.
- SRAMs. DRC and LVS treat the kit's SRAMs as black boxes and do not check inside them.
- Extraction. The kit's rules are nominal only, and the slow and fast corners scale their capacitance (see Hand-off views).
- Liberty views. They model the functional mode only.
- BIST run time. It is not recorded (see Memory BIST).
- Reset paths of the ECO. The path classes were taken on the ECO's layout after its sign-off, by ``make eco-target ECO_TARGET=classes-signoff``, which ``make signoff`` does not run.
- Spare registers. A free spare register is held in reset with its clock tied low. A change that uses one must connect its clock, reset and scan pins as well as its data, write its own scan order and time the new sink, as ``eco1`` did (see The derivative ``density_engine_1k``).
