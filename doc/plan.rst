Design plan
===========

The density engine sits between the chip's FFT block and its display and acquisition logic. It squares each complex bin, converts it to a level in dB, scales the level to a bitmap row and draws the vertical segment between adjacent bins into a persistence bitmap of 16-bit hit counts. In parallel it compares each bin with a per-bin mask and raises a trigger on the first violation of a spectrum. The behaviour at the ports and registers is given in the interface specification, and the signals between units in the unit interfaces.

The design is one flat level, ``density_engine``, in IHP SG13G2. It holds 13 bitmap banks of one RM_IHPSG13_1P_512x64_c2_bm_bist each and one RM_IHPSG13_1P_256x32_c2_bm_bist for the mask. Release 2.0 runs the core clock at 135 MHz, the fastest grade that the bank SRAM allows in the same outline and with the same pins (see Timing budgets). Releases 1.0 and 1.1 ran it at 120 MHz. Release 2.1 keeps the grade and takes power and cells out of release 2.0 (see Release 2.1).

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Function
     - revision 2 of the interface specification (release 1.1's), ID 0x44450D02
   * - Core clock ``clk``
     - 7.407 ns (135 MHz), all engine logic and all 14 SRAMs. Releases 1.0 and 1.1 ran at 8.333 ns (120 MHz).
   * - Register-port clock ``reg_clk``
     - 20 ns (50 MHz), asynchronous to ``clk``
   * - Scan shift
     - 40 ns (25 MHz) on both clocks
   * - Banks, NUM_BANKS
     - 13 (set from the first synthesis, see Sizing)
   * - Bitmap
     - 256 columns by 104 rows of 16-bit counts
   * - Row to bank
     - bank = row mod 13, row in bank = row div 13
   * - Bank word
     - four counts (columns 4w to 4w + 3), address = row in bank x 64 + column div 4
   * - Bank SRAM
     - 784.48 x 191.34 um, pins on one long edge
   * - Mask SRAM
     - 416.64 x 118.78 um
   * - Macro area
     - 13 x 150,102 + 49,489 = 2.001 mm2
   * - SRAM clock lead
     - 0.20 ns (0.17 to 0.23 ns) ahead of the earliest flop that registers the SRAM's read data

Sizing
------

The bank count is the one sizing parameter. The plan started at 12, and 10 to 14 were open until the first synthesis gave the cell count.

.. list-table::
   :header-rows: 1

   * - Banks
     - Synthesized cells
     - Standard-cell area
     - Arrangement
   * - 12
     - 29,030
     - 435,463 um2
     - three columns of two facing pairs
   * - 13
     - 30,508
     - 458,354 um2
     - the same, and one bank alone in the south band
   * - 14
     - about 32,000 (estimated)
     -
     - does not fit: a seventh pair needs a fourth column or a third tier

We chose 13 banks, the count nearest the planned 31,000 cells. The thirteenth bank has no partner, so it stands mirrored (pins up) at the south edge of the core under the east column, with its logic in the band above it, next to the readout gather. The counts come from synthesis at 8.333 ns with all registers kept (runs/ has the record). The bitmap is then 104 rows high.

Throughput and latency
----------------------

A bank is single-ported and its update loop takes one cycle from the registered read data to the write port. A read at edge t is registered at t + 1 and written back at t + 2. Two read-modify-writes share a 4-cycle frame: slot A reads at frame cycle 0 and writes at cycle 2, slot B reads at cycle 1 and writes at cycle 3. Every bank runs the same frame.

- A pass covers up to 13 consecutive rows, one per bank, so two passes per frame are one bin every two cycles. A spectrum of 256 bins takes 512 cycles while no segment spans more than 13 rows.
- Slot B can read the word that slot A writes in the same frame. The forward register captures A's written word at cycle 2, and B takes it only where A's operation in that bank writes and the addresses match.
- A decay sweep is 512 slots (1,024 cycles). A readout is 104 x 64 = 6,656 reads, one per cycle.

The bin pipeline is fixed. The trigger is registered at the east pins 11 cycles after the accepting edge, against the 12 that the specification allows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Magnitude path
     - Trigger path
   * - 0
     - input register captures I, Q and the bin index
     -
   * - 1
     - multiplier stage 1
     - mask SRAM read at the bin index
   * - 2
     - multiplier stage 2
     - mask word registered at the DOUT pins
   * - 3
     - sum P = I^2 + Q^2
     -
   * - 4
     - leading one, normalise
     -
   * - 5
     - log2 table and interpolation
     -
   * - 6
     - times 10 log10(2), dB
     -
   * - 7
     - row scale multiply
     - compare with upper and lower
   * - 8
     - clamp, row enters the row FIFO
     - first violation of the spectrum
   * - 9, 10
     -
     - transport registers across the die
   * - 11
     -
     - ``trig_hit`` and ``trig_bin`` at the east pins

The row FIFO holds 16 rows, more than the magnitude latency of 9 plus two, and ``fft_ready`` is raised from credits (free entries less the bins in flight), so no row is lost when the banks stall.

Clocks and resets
-----------------

- ``clk`` clocks everything but the port side of the register port, which runs on ``reg_clk``. The register file is in the ``clk`` domain.
- The register port crosses by a four-phase level handshake. The request, address, write flag and data are held in ``reg_clk`` registers, the request level is synchronized into ``clk``, the access is done, and an acknowledge level with held read data is synchronized back. The held words are qualified crossings, each bounded by a ``set_max_delay`` of one ``clk`` period, 7.407 ns, without clock latency and with no hold check. The reset pins' paths into the first stage of their synchronizers carry the same bound. The bound is the same in both modes.
- ``rst_n`` resets the core and ``reg_rst_n`` the port side. Each is registered on assertion and release by a two-register synchronizer in every domain that it reaches, so no register changes between clock edges. ``rst_n`` also reaches the ``reg_clk`` side, where it holds ``reg_ack`` low.
- The clock gates of release 2.0, one per bank and one each for the magnitude pipeline, readout, BIST and register file, are open while the core is in reset. Of the 74 gates that release 2.1 adds, only those of ``ref_level``, ``row_scale`` and the banks' decay exponent copies are held open in reset (see Release 2.1).
- Modes: ``func`` with ``test_mode`` and ``scan_en`` at 0 by case analysis, and ``shift`` with ``test_mode`` at 1 by case analysis, ``scan_en`` free within its port budget, and both clocks at 40 ns.

Timing budgets
--------------

The budgets below are for the 135 MHz grade at the slow corner (1.08 V, 125 C), with 0.25 ns of setup uncertainty and 5% of OCV, a late derate of 1.05 and an early one of 0.95 on cells and wires. Hold is met at the fast corner as well, with 0.05 ns of uncertainty.

Bank read and the grade
~~~~~~~~~~~~~~~~~~~~~~~

The bank read sets the grade. The read-data registers sit at the DOUT pins with no logic before them, so the path is the macro's clock to DOUT, the setup of the flop that takes the word, and the clock's variation. We read the first two from the slow-corner views of the kit:

- Clock to DOUT of RM_IHPSG13_1P_512x64_c2_bm_bist (``cell_rise`` of ``A_DOUT`` from ``A_CLK``) is 6.468 ns at 0.1072 ns of clock slew and 0.0051 pF, the fourth ``index_1`` and third ``index_2`` value of the table. That point is the nearest above a 0.1 ns clock slew and the read-data flop's load, which is 2.6 fF of D pin and a short wire. A falling output is 0.11 ns faster (``cell_fall``, 6.354 ns), and the whole rising table runs from 6.42 to 6.73 ns. With the late derate the read takes 6.468 x 1.05 = 6.791 ns.
- The read-data flops become sg13g2_sdfrbpq_1 at scan insertion. Its D setup for rising data is 0.320 ns, interpolated in the ``rise_constraint`` of ``setup_rising`` at 0.070 ns of data slew (the macro's rise transition at 0.0051 pF) and 0.1 ns of clock slew, between the first two index values of both axes (0.0186 and 0.51636 ns). Falling data needs 0.326 ns but arrives 0.11 ns earlier, so rising data sets the path.
- The setup uncertainty is 0.25 ns.
- The derate on the clock branches that the SRAM and its flop do not share takes about 0.05 ns.

The read therefore needs 6.791 + 0.320 + 0.25 + 0.05 = 7.411 ns, less the time by which the SRAM's clock leads the flop's clock.

.. list-table::
   :header-rows: 1

   * - Grade
     - Period
     - Slack with no lead
     - Lead for 0.15 ns of slack
   * - 120 MHz
     - 8.333 ns
     - +0.922 ns
     - none
   * - 135 MHz
     - 7.407 ns
     - -0.004 ns
     - 0.154 ns
   * - 140 MHz
     - 7.143 ns
     - -0.268 ns
     - 0.418 ns

Release 2.0 runs at 135 MHz with an SRAM clock lead of 0.20 ns, which leaves about 0.20 ns of slack, and 0.16 ns at the low end of the lead's window. At 140 MHz every bank would need a lead of 0.42 ns. With only the rest of the 0.6 ns skew limit left for every other sink, the tree cannot hold such a lead to a few tens of picoseconds at all 13 banks, so 140 MHz is not offered. A faster grade needs 256-word macros (about 5.2 ns from clock to DOUT at the slow corner) and twice as many of them, which makes another block.

SRAM clocks and inputs
~~~~~~~~~~~~~~~~~~~~~~

- Each SRAM clock pin leads the earliest read-data flop of its own bank by 0.20 ns. The lead must stay within 0.17 to 0.23 ns on extracted clocks at the slow corner, and it is checked bank by bank. The mask SRAM is aimed the same way at its own read-data flops. Every sink, SRAM clock pins included, stays within the skew limit. In release 2.0's layout the leads at the slow corner are 0.198 ns (bank 2) to 0.217 ns (bank 1), the mask SRAM's 0.190 ns, and the skew over all 4,342 sinks is 0.346 ns.
- The tree builder aims each SRAM's leaf on placement estimates, and the finish stage trims it after routing. Each lead is judged by the clock check itself, run on the routed database with one corner loaded and its own extraction, because the router's extraction reads the clock wires with much less resistance and put leads up to 9 ps off the check's. A lead more than 0.01 ns off its aim gets another leaf: other sizes of its cells, another place of a cell along its feed, or a leaf from another net of the same tree. A place moves the lead by about 1 to 2 ps for each 10 um, where the kit's smallest delay cell adds about 0.11 ns, so no delay cell is used. The changed nets are routed again and the leads measured anew, and each leaf ends in the best state that was measured for it. The trim runs before the routed repairs and again once they are done. In that second trim a change is taken back if it leaves the hold slack at its SRAM's inputs below the routed hold margin of 0.07 ns and lower than before, which guards the mask SRAM's data inputs with the release's least hold slack.
- Release 1.0's tree aimed every SRAM 0.15 ns ahead of the mean of the flops within 400 um, on placement estimates. Extracted, bank 9's SRAM came within 2 ps of its flops and the mask SRAM 0.43 ns ahead. A bank without a lead fails its read at 135 MHz, so that aim does not serve this grade.
- The lead costs the SRAM inputs 0.20 ns of setup. Their setup is negative at the slow corner, -0.80 to -0.97 ns on DIN and -0.66 to -0.83 ns on A_ADDR at 0.1072 ns of clock slew and data slews up to 0.19 ns, so the write paths keep their room.
- The lead adds to the hold margin of every SRAM input. DIN hold is 1.05 ns at the slow corner and 0.41 ns at the fast one, and A_ADDR hold is up to 0.9 ns. The unchanged lanes reach DIN through two muxes in about 0.6 ns, so each DIN and address bit takes one or two delay cells, about 1,000 to 2,000 cells over 13 banks, added at layout. With the lead, release 2.0's layout needs 798 hold cells on SRAM inputs, of 1,024 in all. A_BM is tied high, which removes 64 such pins per bank. A path that sizing makes faster is checked again at the fast corner.
- Clock to DOUT of the mask SRAM, RM_IHPSG13_1P_256x32_c2_bm_bist, is 5.18 ns at the same table point (5.13 to 5.44 ns over the table) and 5.44 ns with the derate. With the setup, uncertainty and derate of the bank read it keeps about 1.35 ns without a lead, so it is not on the ceiling. Its word is registered at the pins.

Update loop
~~~~~~~~~~~

The update loop runs in one cycle from the request and read-data registers through the forward mux, the per-lane saturating increment or decay subtract and the write-data mux, to the forward register and the SRAM's DIN. The forward register is the tighter end, because it is a scan flop and DIN setup is negative. It leaves 7.407 - 0.25 - 0.34 - 0.06 = 6.76 ns of data path after the clock, where 0.34 ns is its setup behind the slower data edge of a long path and 0.06 ns the derate on the clock branches that it does not share with the launching register.

- The worst loop path of release 1.0 is the decay subtract, 6.70 ns through 37 cells from the decay exponent's register (``request_shift``) to ``forward_data``. It would keep about 0.06 ns at 7.407 ns.
- The first synthesis and placement at 7.407 ns, with release 1.1's RTL, failed the loop by 0.357 ns before the flow's timing repair, over 28 cells from the read data of bank 12 to its ``forward_data``. It was the only failing class. The path ran through a lane's decay shifter, whose select came from one ``request_shift`` register per bank and was buffered out to the shifters and remainder masks of all four lanes. The repair met the loop by sizing and buffering, and after routing it kept +0.359 ns through 34 cells, from ``request_shift`` to ``forward_data`` in bank 10.
- Because the loop met only through the repair, each of the four lanes now loads its own 4-bit copy of the decay exponent from ``slot_shift``, on every edge of the bank clock and without reset, exactly as the single register was loaded. In release 2.1 the copies load through a gate of their own, which opens only when ``slot_shift`` differs from them. Synthesis keeps equal registers apart without being told, so the copies need no keep attribute. An attribute tried first cost 311 cells and was dropped. After routing the loop now keeps +0.502 ns, through 37 cells from a lane's copy to ``forward_data``. It stays one cycle with the same forwarding and write-data mux.
- The copies add 156 registers to the 13 banks, and with them to the scan chains. Synthesis gives 31,636 cells against 30,798 for release 1.1's RTL at the same period.
- A parallel-prefix (Kogge-Stone) borrow in place of the rippled one was tried with the copies and dropped. Written out plainly in the RTL, it was rebuilt by synthesis as a rippled borrow and kept +0.702 ns after routing, no gain. With keep attributes on its group terms the prefix tree held and kept +0.985 ns before the repair, but it cost about 6,000 cells for +0.07 ns after routing, because the hit path's forward select then limited the loop.

Other paths
~~~~~~~~~~~

Every path that kept less than 0.93 ns at 120 MHz would fail at 135 MHz unless the flow or the RTL fixed it. ``make classes`` reports the worst path of each path class at placement and after routing. The table gives the worst setup slack of each class after routing at 7.407 ns, with extracted wires and propagated clocks at the slow corner, in the first layout at the grade (commit 8a425db, release 1.1's RTL with the SRAM clocks still aimed as in release 1.0) and in release 2.0's layout.

.. list-table::
   :header-rows: 1

   * - Class
     - First layout (8a425db)
     - Release 2.0
     - Worst path in release 2.0
   * - Bank read
     - +0.156 ns
     - +0.220 ns
     - bank 4 SRAM DOUT to its read-data flop
   * - Magnitude
     - +0.229 ns
     - +0.259 ns
     - reference level to the row scale product, 32 cells
   * - Update loop
     - +0.359 ns
     - +0.502 ns
     - bank 1 decay exponent copy to its forward register, 37 cells
   * - Readout
     - +0.873 ns
     - +1.139 ns
     - output FIFO count to ``bmp_data``, 18 cells
   * - Ports out
     - +1.256 ns
     - +1.295 ns
     - ``trig_bin`` register to its pin
   * - Mask read
     - +1.312 ns
     - +1.233 ns
     - mask SRAM DOUT to its read-data flop
   * - Rasterizer fan-out
     - +1.052 ns
     - +1.380 ns
     - slot bank row to bank 7's request register, 14 cells
   * - Control and reset recovery
     - +3.576 ns
     - +2.951 ns
     - core reset synchronizer to a slot register of the frame scheduler, 16 cells
   * - Gather
     - +2.869 ns
     - +3.270 ns
     - bank 3 read data to the readout's group register
   * - Ports in
     - +4.711 ns
     - +4.849 ns
     - ``rst_n`` to the first stage of its synchronizer, within its 7.407 ns bound

In release 2.0 the read of every bank keeps +0.220 to +0.258 ns, bank 4 the least and bank 5 the most. Every class met at 7.407 ns after routing already in the first layout, but the update loop met only through the flow's repair. Release 2.0 changes the RTL in the update loop alone (see Update loop) and adds no pipeline stage, so the trigger stays at 11 cycles and the spectrum at 512 cycles, which the testbench measures. A stage added for timing later must keep the trigger within 12 cycles and the spectrum at 512 cycles. The readout is a credit loop of seven cycles with seven credits in a 3-bit count, so a stage anywhere in it needs one more credit and a wider count, and a bench run that measures the readout at one word per cycle (Design review, row G4).

Ports
~~~~~

The port budgets are the same in ns as at 120 MHz. Each counts from the mean clock arrival at the port registers, and the rest of the period, less the setup uncertainty, is left for the block's path between the pin and its register.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Rest of the period
     - Less uncertainty
   * - FFT input
     - ``clk``
     - 3.3 ns
     - 4.107 ns
     - 3.857 ns
   * - Bitmap readout
     - ``clk``
     - 3.8 ns
     - 3.607 ns
     - 3.357 ns
   * - Trigger
     - ``clk``
     - 4.2 ns
     - 3.207 ns
     - 2.957 ns
   * - Register port
     - ``reg_clk``
     - 8.0 ns
     - 12.0 ns
     - 11.75 ns
   * - Test ports on ``clk``
     - ``clk``
     - 1.852 ns (a quarter)
     - 5.555 ns
     - 5.305 ns
   * - Test ports on ``reg_clk``
     - ``reg_clk``
     - 5.0 ns (a quarter)
     - 15.0 ns
     - 14.75 ns
   * - Every port in ``shift``
     - both at 40 ns
     - 10.0 ns (a quarter)
     - 30.0 ns
     - 29.75 ns

The input registers sit at the west pins and ``fft_ready`` comes from a register. ``bmp_*`` and ``trig_*`` leave from registers at the east pins. The trigger is the tightest port, and after routing ``trig_bin`` keeps +1.295 ns.

Clock
~~~~~

The tree must keep insertion within 3.0 ns and skew within 0.6 ns over every sink, SRAM clock pins included, at every corner, and the SRAM clock lead lies inside that skew. With IHP's fanout limit of 8 the tree is about five levels including the clock gates.

Floorplan
---------

The outline is set from the first synthesis as core area = (macro area + cell area) / 0.53, a landscape rectangle of 1.6:1. At 13 banks that is (2,000,820 + 458,354) / 0.53 = 4.64 mm2, and the core is 2,736.00 x 1,697.22 um (aspect 1.612) inside a die of 2,776.32 x 1,742.58 um. The Floorplan note derives every figure below.

- Twelve banks stand in three columns of two facing pairs in the north of the core. In a pair the lower SRAM is mirrored (pins up) and the upper one unrotated (pins down), so both pin edges face a shared logic channel of 250 um that holds the two banks' logic. Pairs stand back to back 30 um apart. The stack is 4 x 191.34 + 2 x 250 + 30 = 1,295 um tall and 3 x 784.48 = 2,353 um wide.
- The two spines between the columns are 191 um wide (151 um clear of halos) and carry the request buses up from the south band and the readout data down to it.
- The south band below the stack is 382 um high. It holds everything that is not a bank, in data-flow order from west to east: the input register at the west pins, the magnitude pipeline, the mask SRAM (pins up) and trigger compare, the rasterizer and frame scheduler under the middle column, the readout gather and output FIFO, and the trigger output registers at the east pins. The register port, register file, reset synchronizers and memory BIST sit along the south edge next to the register-port pins.
- The thirteenth bank stands alone, mirrored (pins up), at the south edge under the east column. Its logic uses the 171 um of rows above it, next to the readout gather.
- Pins: ``fft_*`` on the west edge within the south band, ``bmp_*`` and ``trig_*`` on the east edge above the lone bank, ``reg_*`` on the south edge in the west half, ``clk`` and ``rst_n`` at the middle of the south edge, test ports on the north edge.
- A 20 um halo surrounds every SRAM.

Power
-----

- Nets VDD and VSS. Each SRAM's VDDARRAY! joins VDD.
- Metal1 followpins, Metal5 horizontal straps that cross every SRAM's Metal4 supply pins, TopMetal1 vertical straps, and a Metal5 and TopMetal1 ring. TopMetal2 belongs to the chip.
- The chip grid feeds each net at six taps along the long axis at mid-height, x = (i + 0.5) W / 6. The block's supply pins are TopMetal1 shapes at the taps, and these twelve points are the sources of the IR analysis.
- The specification allows 2% of the supply at 1.25 times the peak-workload power, which is 1.6% at that power, the figure that sign-off measures. It holds on each rail, VDD and VSS. If the drop at the peak power passes 1.6%, the grid gets straps over the banks.
- The bank macros' access energy sets a floor under the peak power. The typical view of RM_IHPSG13_1P_512x64_c2_bm_bist gives 68.9 pJ for a read and 80.0 pJ for a write, the rise energy of ``A_CLK`` under ``A_MEN & !A_WEN & A_REN`` and under ``A_MEN & A_WEN & !A_REN``. A bank that is busy in every cycle of its frame reads twice and writes twice in four cycles, 74.5 pJ a cycle on average. The peak workload keeps every bank busy, so the 13 banks alone draw 13 x 74.5 pJ x 135 MHz = 131 mW, against 116 mW at 120 MHz. The mask SRAM and the logic come on top. The measured peak power and static drop at the grade are in the run records.

Test
----

- Full scan with eight chains: chains 0 to 6 on ``clk`` and chain 7 on ``reg_clk``, stitched by location after placement. No chain ends on a synchronizer's first stage.
- Memory BIST (March C-) over all 14 SRAMs through their functional ports, started and read through registers.
- Clock gates with a test enable driven by ``scan_en``.

Release 2.1
-----------

Release 2.1 is release 2.0 with less power and fewer cells. It keeps the function (revision 2, ID 0x44450D02, the same locked testbench), the grade of 7.407 ns, the outline, the pins, the abstract and the memories, so it drops into the chip floorplan in the place of releases 1.1 and 2.0. The chip's power budget is built on this release, so its figures are measured on its own layout and not scaled.

Where the power and cells go
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We measured release 2.0 on its own layout, with the commands that later measure release 2.1 (runs/, the release 2.0 power baseline). Power is taken at the typical corner by the sign-off's power check on the workload run, with the SRAMs' counted access energy. The whole window is the run's workload window, 60,614 to 193,634 ns. The peak span is the sign-off's busiest 1,024 cycles, 136,142 to 143,726 ns, which is the decay sweep with every bank full.

.. list-table::
   :header-rows: 1

   * - Release 2.0 (mW)
     - Whole window
     - Peak span
   * - SRAM access, 14 macros
     - 70.914
     - 130.561
   * - Clock network, gates and buffers
     - 8.363
     - 10.019
   * - Registers, clock pins included
     - 15.360
     - 17.813
   * - Combinational logic and outputs
     - 1.060
     - 0.668
   * - Outside the SRAMs
     - 24.783
     - 28.500
   * - Whole block
     - 95.698
     - 159.062

- On the peak span every bank makes one access in every cycle, which is the most that a single-port bank can draw. The SRAM share at peak can only fall with fewer accesses for the same work.
- Outside the SRAMs the registers and their clocks take 95% of the power. The power check counts no glitches, so the saving has to come from clocks that run while registers hold. In an average cycle of the whole window 3,787 of the 4,414 flops hold.
- By unit, the 13 banks take 13.0 mW of the 24.8 mW outside the SRAMs, the readout 3.2 mW, the rasterizer 2.4 mW, the magnitude unit 2.0 mW and the mask trigger 1.8 mW. The rasterizer, the mask trigger and the frame scheduler ran on the free clock, and they and the register file drew the same in both windows.
- 986 buffers and inverters sit on tie nets, between the tie cells and the reset pins of 3,956 flops without a functional reset (design review, row G5). They draw no power but cost cells and area.
- The routed repair's setup margin was 1.05 ns where 0.05 ns was meant, so every path with less than 1.05 ns of slack after routing was upsized in all three rounds.

What changes
~~~~~~~~~~~~

- Clock gating. A register group that holds in most cycles of either window is clocked through a ``clock_gate`` of its own, which replaces the group's hold multiplexers where it has them. Release 2.1 adds 74 gates to the 17 of release 2.0, so synthesis gives 91 gating cells. The gates and their rules are listed below.
- Data gating. Each magnitude stage loads only when a bin moves into it, so the squarers, the sum, the log conversion and the row products keep their operands between bins. The stage gates do this, and no isolation logic is added.
- SRAM accesses. A decay write-back of an all-zero word would write the same zeros, so the bank drops that access. The zero detect runs from the read-data register to the SRAM's enable pin and never between DOUT and that register. The update loop stays one cycle, and the access pattern of full banks does not change.
- Tie-offs. Each flop without a functional reset takes its reset pin from a tie cell among its neighbours, with at most 8 loads on a tie cell (the kit's default fanout limit) and no buffer in between. These flops keep no reset. The spare groups' tied inputs stay as they are. The SRAMs' tied inputs (``A_DLY``, ``A_BM`` and the ``A_BIST_*`` pins, 2,801 in all), which had a tie cell each, share tie cells too, at most 8 consecutive pins of one value along a pin edge. Their 2,435 tie cells were the largest lever on the cell area, 17,672 um2 (runs/, the release 2.1 record).
- Routed repair. The routed setup margin is 0.05 ns. After the routed setup repair, cells with more setup slack than the margin are sized down, and hold is repaired last at the fast corner.

Targets
~~~~~~~

Every target is taken against release 2.0's own figures, measured on its database by the same commands and windows. Cells are the placed standard cells of the final layout without fill, decap and spares. A tie buffer is a buffer or inverter driven by a constant, directly or through others, outside the spare groups.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1 target
   * - Tie buffers in the final netlist
     - 986
     - 0
   * - Placed standard cells
     - 39,686 cells, 616,783.5 um2
     - at most 39,186 cells and 598,280 um2
   * - Power outside the SRAMs, whole window
     - 24.783 mW
     - at most 21.066 mW
   * - SRAM power, whole window
     - 70.914 mW
     - not higher
   * - Power on the peak span
     - 159.062 mW
     - not higher

The cell target is 500 fewer cells and 3% less area. It comes from the buffers on tie nets, the hold multiplexers that gates replace (963 flops lose theirs) and the buffers that the corrected repair margin no longer adds, less the 74 gates. The power target is 15% less outside the SRAMs, 3.7 mW or 3.9% of the whole window. Power is taken as for release 2.0, with ``macro_mw`` derived again for the new RTL, and the peak span is found again on the new RTL as its busiest 1,024 cycles. Everything that release 2.0 meets stays met, on a full ``make signoff``. The measured figures of release 2.1 are given in the release 2.1 run record in runs/.

New clock gates
~~~~~~~~~~~~~~~

Each gate below is a ``clock_gate`` fed by the free clock of its unit, unless the table puts it behind another gate, in which case it takes that gate's output. The load ratio of a group is the share of its clock's cycles in which any of its bits takes a new value, on the workload run on release 2.0's RTL, for the whole window and the peak span. Where a row stands for several gates, the figures hold for each.

.. list-table::
   :header-rows: 1
   :widths: 24 26 8 22 10 10

   * - Gate
     - Registers
     - Flops
     - Enable
     - Load ratio, 2.0 (whole, peak)
     - Hold muxes removed
   * - ``g_bank[N].u_bank.u_forward_gate`` (13), behind the bank gate
     - ``forward_data``
     - 64 each
     - ``request_write & ~request_decay & ~request_pattern``
     - 0.2985, 0.1749
     - none
   * - ``g_bank[N].u_bank.u_shift_gate`` (13), behind the bank gate
     - ``g_lane[0..3].request_shift``
     - 16 each
     - ``slot_shift`` differs from lane 0's copy, or ``reset_n`` low
     - 0.0001, 0.0010
     - none
   * - ``u_rasterizer.g_entry[E].u_entry_gate`` (16)
     - ``g_entry[E].stored``, row FIFO entry E
     - 17 each
     - ``row_valid & (write_pointer == E)``
     - 0.0053, 0
     - 17 each
   * - ``u_rasterizer.u_pass_gate``
     - ``pass_low_bank_row``, ``pass_low_bank``, ``pass_high_bank_row``, ``pass_high_bank``, ``pass_more``, ``pass_bin_last``, ``pass_last``
     - 17
     - ``advance | load``
     - 0.0006 to 0.1768, 0 to 0.0010
     - 17
   * - ``u_rasterizer.u_head_gate``
     - ``pass_column``, ``previous_row``
     - 15
     - ``load``
     - 0.0855, 0.0010
     - 15
   * - ``u_bitmap_readout.g_entry[E].u_entry_gate`` (6), behind the readout gate
     - ``g_entry[E].stored``, output FIFO entry E
     - 65 each
     - ``arrive & (write_pointer == E)``
     - 0.0448 to 0.0593, 0
     - 65 each
   * - ``u_magnitude.g_stage[0].u_stage_gate``, behind the magnitude gate
     - ``input_i``, ``input_q``, ``input_index``, ``input_first``, ``input_last``
     - 46
     - ``keep``, a bin accepted after the first ``fft_last``
     - 0.0007 to 0.0858, 0
     - none
   * - ``u_magnitude.g_stage[1].u_stage_gate``, behind the magnitude gate
     - ``i_high_square``, ``i_cross``, ``i_low_square``, the same three for Q, ``g_tag[1].held``
     - 118
     - ``stage_valid[0]``
     - 0.0653 to 0.0858, 0
     - none
   * - ``u_magnitude.g_stage[2].u_stage_gate``, behind the magnitude gate
     - ``i_square``, ``q_square``, ``g_tag[2].held``
     - 82
     - ``stage_valid[1]``
     - 0.0857, 0
     - none
   * - ``u_magnitude.g_stage[3].u_stage_gate``, behind the magnitude gate
     - ``power``, ``g_tag[3].held``
     - 46
     - ``stage_valid[2]``
     - 0.0860, 0
     - none
   * - ``u_magnitude.g_stage[4].u_stage_gate``, behind the magnitude gate
     - ``exponent``, ``mantissa``, ``g_tag[4].held``
     - 26
     - ``stage_valid[3]``
     - 0.0858 to 0.0860, 0
     - none
   * - ``u_magnitude.g_stage[5].u_stage_gate``, behind the magnitude gate
     - ``log_value``, ``g_tag[5].held``
     - 26
     - ``stage_valid[4]``
     - 0.0860, 0
     - none
   * - ``u_magnitude.g_stage[6].u_stage_gate``, behind the magnitude gate
     - ``level``, ``g_tag[6].held``
     - 26
     - ``stage_valid[5]``
     - 0.0860, 0
     - none
   * - ``u_magnitude.g_stage[7].u_stage_gate``, behind the magnitude gate
     - ``below_reference``, ``scaled_low``, ``scaled_high``, ``g_tag[7].held``
     - 51
     - ``stage_valid[6]``
     - 0.0001 to 0.0856, 0
     - none
   * - ``u_magnitude.g_stage[8].u_stage_gate``, behind the magnitude gate
     - ``row``, ``row_column``, ``row_first``, ``row_last``
     - 17
     - ``stage_valid[7]``
     - 0.0006 to 0.0855, 0
     - none
   * - ``u_magnitude.u_settings_gate``, behind the magnitude gate
     - ``spectrum_ref_level``, ``spectrum_row_scale``
     - 32
     - ``stage_valid[5] & tag5_first``, bin 0 entering stage 6
     - 0.0001, 0
     - 32
   * - ``u_mask_trigger.u_word_gate``
     - ``mask_stage3`` to ``mask_stage6``
     - 128
     - ``|word_valid[5:2]``, a bin's word in stages 2 to 5
     - 0.0001, 0
     - none
   * - ``u_mask_trigger.u_compare_gate``
     - ``compare_bin``
     - 8
     - ``level_valid``
     - 0.0855, 0
     - none
   * - ``u_mask_trigger.u_hit_bin_gate``
     - ``stage8_bin``, ``stage9_bin``, ``stage10_bin``
     - 24
     - ``raise | stage8_hit | stage9_hit``
     - 0.0855, 0
     - none
   * - ``u_mask_trigger.u_trigger_bin_gate``
     - ``trig_bin``
     - 8
     - ``fire``
     - 0.0003, 0
     - 8
   * - ``u_control_registers.u_ref_level_gate``, behind the register file gate
     - ``ref_level``
     - 16
     - ``ref_level_write | ~reset_n``
     - 0, 0
     - 16
   * - ``u_control_registers.u_row_scale_gate``, behind the register file gate
     - ``row_scale``
     - 16
     - ``row_scale_write | ~reset_n``
     - 0, 0
     - 16
   * - ``u_control_registers.u_decay_period_gate``, behind the register file gate
     - ``decay_period``
     - 16
     - ``period_write``
     - 0, 0
     - 16
   * - ``u_control_registers.u_spectrum_count_gate``
     - ``spectrum_count``
     - 32
     - ``clear_counters | spectrum_done``
     - 0.0003, 0
     - 32
   * - ``u_control_registers.u_trigger_count_gate``
     - ``trigger_count``, ``last_trigger``
     - 40
     - ``clear_counters | trigger_event``
     - 0.0003, 0
     - 40
   * - ``u_control_registers.u_framing_errors_gate``
     - ``framing_errors``
     - 16
     - ``clear_counters``, or ``framing_error`` below the count's maximum
     - 0, 0
     - 16
   * - ``u_control_registers.u_held_rdata_gate``, behind the register file gate
     - ``held_rdata``
     - 32
     - ``register_access | mask_done``
     - 0.0001, 0
     - none, the load enable stays
   * - ``u_register_port.u_rdata_gate``, on ``reg_clk``
     - ``reg_rdata``
     - 32
     - ``finish``
     - 0.0003, 0
     - 32
   * - ``u_register_port.u_access_gate``
     - ``access_write``, ``access_address``, ``access_write_data``
     - 45
     - ``start``
     - 0.0001, 0
     - 45
   * - ``u_frame_scheduler.u_period_gate``
     - ``period_count``
     - 16
     - ``decay_period_write | (spectrum_drawn & period_enabled)``
     - 0.0003, 0
     - 16

The 74 gates clock 2,633 flops, and 963 of them lose their hold multiplexer. In release 2.0 the row FIFO and the output FIFO were arrays named ``fifo_entry``, and the magnitude tags one shift register named ``tag_pipe``. Each entry and each stage's tag is now a register of its own behind its gate.

A load ratio counts changes of value, so a group that already changed only when it loaded keeps its ratio behind a gate, and the gate saves the clock edges in between. The ratios move where a group used to load in every cycle. On release 2.1's RTL, over the same whole window:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.0
     - Release 2.1
   * - ``forward_data``, 13 banks
     - 0.2985
     - 0.1375
   * - ``stage8_bin``, ``stage9_bin``, ``stage10_bin``
     - 0.0855
     - 0.0003
   * - Magnitude tags, ``tag_pipe`` and then ``g_tag[1..7].held``
     - 0.3783
     - 0.0855

The forward register now takes only the words of hit writes, the only ones that slot B can use, and the trigger's bin moves only with a hit. On the new RTL the busiest 1,024 cycles lie at 173,240 to 180,825 ns, while spectra are drawn, and no longer in the decay sweep.

Rules for the enables
~~~~~~~~~~~~~~~~~~~~~

- Each enable comes from its own unit's work, such as a stage valid bit, a write into a FIFO entry, a pass that advances or loads, a register write or a counter's event. No gate follows the frame scheduler's mode. Bins accepted before a decay sweep or a readout starts are still in the magnitude pipeline, the rasterizer and the mask trigger, and the trigger must still fire within 12 cycles during a readout (design review, row P3).
- A register that the other clock samples keeps its load enable, and a gate on it opens only for that load and never in reset. A port reset in mid-transfer then cannot reload it (design review, rows R6 and P2). ``held_rdata`` is sampled on ``reg_clk``, so its gate opens for ``register_access | mask_done`` alone, and behind the gate it keeps its load (register value first, else the mask word, else hold) as in ``rtl/control_registers.v``.
- The held request words (``held_write``, ``held_address``, ``held_wdata``, 45 flops on ``reg_clk``) stay ungated and keep their load enable on the free ``reg_clk``. The core samples them at ``start``. A gate opened by ``take`` alone was tried and taken out, because its clock arrives after the hold window of the port's inputs, and placement added 45 hold cells on ``reg_addr`` and ``reg_wdata`` to save 45 flops' clock at 50 MHz. A gate open in reset would also load the port's inputs while the core may be capturing the words.
- No gate stands between a bank's own gate and its SRAM or ``bank_read_data``, because the SRAM clock lead of 0.20 ns is aimed at those registers. The forward and shift gates sit behind the bank gate on other registers.
- The mask word delay has one gate for its four stages. Gates per stage skewed the four clocks and cost 40 hold cells on ``mask_stage6``.
- Every gate takes ``scan_en`` as its test enable, so every gate is transparent under ``scan_en``, as the gates of release 2.0 are.
- The gates of release 2.0 are held open in reset. Of the new gates only ``u_ref_level_gate``, ``u_row_scale_gate`` and the banks' ``u_shift_gate`` are forced open in reset. Their registers reset to 0x6C00 and 0x0100, and a two-state simulation that starts with the reset already low sees no reset edge, so those registers take their reset value only at a clock edge during the reset. Registers that reset to zero hold zero from the start of such a run, so their gates stay closed in reset. The decay exponent's four lane copies have no reset, and the gate compares only lane 0's copy with ``slot_shift``, so copies that power up unequal would stay unequal while lane 0 matched. The gate-level runs from random states found this (bank 6 read wrong decay in lanes 1 to 3), and the gate now opens in reset so that all four load alike.

What is not gated
~~~~~~~~~~~~~~~~~

- ``bank_read_data`` (832 flops) and the spines to the gather. They load on every read for the update loop, the SRAM lead is aimed at them, and the read path (+0.22 ns) has no room for logic.
- ``mask_read_data``, because the mask SRAM's lead is aimed at it as well.
- ``group_data`` in the gather already sits behind the readout's gate. A gate per bit at each bank's tap would cost 832 cells for little saving (design review, row P6).
- ``bmp_data`` (64 flops, ratio 0.2978, with a hold multiplexer). Its load contains ``bmp_ready``, a port input with 3.8 ns of input delay, which would have to meet setup at a gate early in the tree.
- The frame scheduler's slot bus and beat registers. Their word address changes in every cycle of the peak span and in 59% of the whole window's cycles, and the bus feeds every bank.
- Small groups such as ``sweep_shift``, the BIST address, the readout counters and ``bank_fail``, where a gate is larger than the few multiplexers that it would replace.

Release 2.2
-----------

Release 2.2 is release 2.1 with the listed gaps of its bench closed, power and the static drop taken on the specification's peak workload, and an SRAM clock lead trim that ends inside its band on every layout. Grade, outline, pins, abstract, memories and RTL stay as in release 2.1, and so does the function (revision 2, ID 0x44450D02), because no new run failed on the RTL. Chip integration signs its power grid against this release, so its peak is the specification's and not the busiest span of a lighter workload.

What changes
~~~~~~~~~~~~

- The bench is no longer held as a locked copy. Every run and check of the revision 2 bench stays, and runs and checks are added. The sign-off accepts twelve runs, so two entries chain two tests each (``+then=NAME +then_seed=N``), each test from both resets with its own seed and the stimulus of its own former run.
- A new run, ``meeting``, drives the meeting cases that the specification now states: a periodic sweep that falls due while a requested one is pending (one sweep runs), and a DECAY_PERIOD write or a clear cut by ``rst_n``, by ``reg_rst_n`` and by both in every ``reg_clk`` cycle of the transfer, each followed by an access and a readout against the model. The weaker checks of the verification notes are tightened where a port can show them.
- A new run, ``peak``, is the specification's peak workload. One spectrum of axis-aligned bins alternating between rows 0 and 103 fills the bitmap, so that every word of every bank holds a count, and a readout checks it. Broadband noise follows whose every segment is one whole pass of NUM_BANKS rows, so that every bank does a read-modify-write in every pass, then the periodic decay sweep over the filled bitmap and a readout with the noise still arriving. The filled bitmap is a transient. Under continued noise and decay the edge rows return to zero, so the full sweep is an upper bound for that case.
- The sign-off's power window is the busier, by total power, of the peak run's busiest 1,024 cycles of drawing and its full decay sweep. On release 2.1's layout the drawing span drew 156.16 mW (131.98 mW in the SRAMs) and the sweep 144.50 mW (130.55 mW), so the window is the drawing span, 91,818 to 99,403 ns, with ``macro_mw`` derived there. The workload run keeps its role as the throughput and whole-window run, and release 2.1's targets against release 2.0 stay measured on it.
- The SRAM clock lead trim is judged by the clock check's own figure and takes fine steps from the leaf cells' places and feeds (see SRAM clocks and inputs, and runs/, the SRAM clock trim record).

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - Meeting cases
     - specified, modelled and driven, every run passing
   * - Release 2.1's bench on the release 2.2 RTL
     - passes unchanged
   * - Power and drop
     - on the busier of the peak run's two spans, worst rail at most 1.6%, both spans recorded
   * - SRAM clock leads
     - 0.17 to 0.23 ns by the clock check on every SRAM, on the release layout and on the layout of 4634ee7
   * - CI
     - within 20 minutes with the new runs in the bench and mutant checks
   * - Mutants and coverage
     - at least 28 of 30 and 18 of 20 caught, lines 100% and branches at least 99.3%
   * - Everything else
     - as release 2.1, on a full ``make signoff``

Release 3.0
-----------

Release 3.0 adds ``density_engine_1k``, a derivative for a display with twice the vertical resolution. Its 13 banks are RM_IHPSG13_1P_1024x64_c2_bm_bist of 16 rows each, so the bitmap is 256 columns by 208 rows, and it runs ``clk`` at 120 MHz. Units, bank frame, update loop, mask SRAM, ports, register map and function (revision 2) are those of release 2.2. The base's hand-off stays release 2.2, rebuilt from its own commit, because the chip signed its grid against that database. The main line builds, tests and signs off the base beside the derivative from the same RTL, as a check that it is still that design.

Why 120 MHz
~~~~~~~~~~~

The 1024x64 macro's clock to DOUT is 7.27 to 7.41 ns at the slow corner, and about 7.34 ns at the base's operating point (0.1 ns of clock slew, a read-data flop's load). At 8.333 ns the read takes 7.34 x 1.05 + 0.32 + 0.25 + 0.05 = 8.33 ns, so it has no slack without the SRAM clock lead. The lead of release 2.0 is therefore required on every bank. At the band's floor of 0.17 ns the read keeps about +0.16 ns, and at 0.20 ns about +0.19 ns. The read-data registers stay at the DOUT pins, the lead trim of release 2.2 is kept with its band of 0.17 to 0.23 ns by the clock check, and the read slack of every bank is recorded. At 7.407 ns the read would need a lead of about 0.9 ns, beyond what the skew limit leaves, so the derivative has no 135 MHz grade.

What changes
~~~~~~~~~~~~

- The bank depth is a parameter of ``density_engine`` (``BANK_ROWS``, 8 by default or 16), and the bank takes ``sram_512x64`` or ``sram_1024x64`` by it. ``density_engine_1k`` is a module of its own file that holds one instance of the engine with 16 rows a bank and no other cell, so every hand-off view carries its own cell name.
- Row, bank address and the counters of the sweep, the readout and the BIST follow the depth (interface specification, Bank depth). ID bits [15:14] give the depth, and the derivative resets ROW_SCALE to 2.0 rows per dB. The row is 8 bits wide only where it carries 208 values.
- The mask SRAM keeps 256 words. In the derivative each March element has 512 bank-word pairs, so the mask takes a word only in the first half of each ascending element and the second half of each descending one.
- The bench is one file for both designs, with the depth and top given by defines in each design description. Every run of the base runs in the derivative with its rows, lengths and windows derived from the depth. The run that measures ``spectrum_cycles`` (the throughput run in this bench) keeps every segment within 13 rows in both designs, since at twice the rows per dB the base's levels would span 20 to 26 rows and a spectrum would take about 1,000 cycles. The workload run generates its noise in rows, so its passes per bin do not change with the depth. The peak run sets its own REF_LEVEL and ROW_SCALE so that its fill reaches row 0 and the last row.
- The flow takes the design as a make variable and builds each into a folder of its own. The derivative's settings source the base's and change the bank SRAM, the lone bank's place, the mask SRAM's clearance and the pin plan (floorplan notes, Derivative).

Derivative size and power
~~~~~~~~~~~~~~~~~~~~~~~~~

The cell count hardly moves with the depth. The derivative's first synthesis has 30,234 cells (27,990 without buffers and ties) and 463,994 um2, against 29,890 cells and 460,106 um2 for the base from the same RTL, so NUM_BANKS stays 13 and the base's sizing rule holds.

SRAM power at the peak scales by the read-modify-write energy, (91.83 + 110.92) / (68.90 + 80.02) = 1.36, and by the clock, 120 / 135. From the base's 130.2 mW in the banks that gives about 157.5 mW, 1.6 mW in the mask and about 23 mW of logic, so the peak is about 182 mW, 1.17 times the base's 156 mW. The drop along the Metal5 pair on the tap line scales with power times width (about 1.47 times the base's) and the drop along the TopMetal1 straps with power times height over width (about 1.17 times). From the base's 0.766% the derivative's drop on the base's grid therefore lies between 0.90% and 1.13%, whatever the split between the two layers, below the 1.6% limit, so the grid keeps the base's strap widths and pitch rule.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Base ``density_engine``
     - Derivative ``density_engine_1k``
   * - Sign-off
     - release 2.2's verdict, record passing
     - SIGNOFF PASS, or OPEN on ``tool:`` rows alone
   * - ``clk``
     - 7.407 ns
     - 8.333 ns
   * - Setup and hold
     - every corner, both modes, 5% OCV, 250 / 50 ps
     - the same
   * - Port budgets
     - fft 3.3, bmp 3.8, trig 4.2, reg 8 ns; test ports a quarter period
     - the same
   * - Insertion and skew
     - 3.0 and 0.6 ns over every sink
     - the same, every SRAM lead 0.17 to 0.23 ns by the clock check
   * - Throughput, trigger
     - 512 cycles a spectrum, 12 cycles
     - the same, on segments within 13 rows
   * - Size
     - as release 2.2
     - about 31,000 synthesized cells
   * - Outline
     - release 2.2's
     - 53% starting utilization at 1.6:1, from its first synthesis
   * - Static drop
     - as release 2.2
     - at most 1.6% on the worst rail at its peak run's power
   * - Tapeout checklist, test, bench
     - as release 2.2
     - as the base, mutants on the derivative's own draw
   * - CI
     - within 20 minutes with both designs
     -

Release 3.1
-----------

Release 3.1 keeps release 3.0's function, RTL, testbench, memories, clocks, outlines, pins and taps in both designs, and adds two things to the layout: an electromigration check of the supply grids, and a clean core reset tree in the derivative.

The kit's average DC limits (``DCCURRENTDENSITY AVERAGE``) hold for 11 years at 105 C, and the block's hottest corner is 125 C. With no mission profile in the specification and no rule for other temperatures in the kit's process specification, they are derated by Black's equation with n = 2 and 0.9 eV, a factor of 0.500, and judged at 1.25 times the peak run's power, the basis of the drop target. The currents are the sign-off run's own, with the SRAM access energy, and the widths and cuts those of the final DEF.

- Every tap of either design stands over a bank, and its current turns sideways in the SRAMs' Metal5 straps next to the tap line. At 3 um the strap beside the heaviest tap carries 3.26 mA at 1.25 times peak in the base and 4.19 mA in the derivative, against 3.0 mA at 125 C. The straps within 60 um of the tap line are drawn 6 um wide (6.0 mA), where the current crowds. Wider straps over whole banks leave 4 um between straps, too little for the TopMetal1 signals that cross a bank to jog on Metal5.
- The derivative's core reset tree is clustered by reach as well as by count: a leaf reaches at most 200 um and each level above twice as far, so that no leaf spans two bank channels. Every path from the core reset synchronizer must keep +1.0 ns at the slow corner, clock gate enables and recovery included. A bank read stays the worst ``func`` path and moves with its SRAM's lead.
- The base's grid changes with the derivative's, so its hand-off moves from release 2.2 to release 3.1 with release 1.1's pins, taps and abstract.

Release 3.2
-----------

Release 3.2 keeps release 3.1's RTL, testbench, memories, clocks, outlines, pins and taps in both main lines. It gives every spare group a register, and builds revision 3 of the derivative, a single-shot trigger that needs one more bit of state, as the derivative's first metal-only ECO.

- A group is a NAND2, an inverter and a scan register with asynchronous reset (``sg13g2_sdfrbp_1``) on one tie-low cell. The register takes the NOR2's place, so the group keeps 8 tied inputs and the share stays near 1.05%, where a fourth kind would need a second tie cell and take the base past the spare check's 1.5%. Every register input, clock included, is tied low and the reset held active, so the register has no clock for timing and stands in no chain. The added area is about 5,400 um2 in the base and 5,100 um2 in the derivative.
- Every check that counts scan registers lists free spare registers apart and holds every functional register to one chain.
- Revision 3 adds CONTROL bit 1, ``single_shot``. The compare stage's raise clears trigger_enable at its own edge, which the register file's gate must pass, so the gate's enable takes the clear as well. The ECO needs the new register with a hold multiplexer of three NAND2 and an inverter on the gated clock, a core reset leaf and a place in the nearest ``clk`` chain, and NAND2 and inverter circuits for the clear, the gate's enable, the CONTROL read and the ID's revision byte. The plan is a table of connections against the release 3.2 netlist, held to the layout by a script, and the ECO's sign-off holds everything below the first metal, the placement, the pins and the clock tree to the main line but for the listed cells.
- The base's hand-off moves to release 3.2 with release 1.1's pins, taps and abstract; the derivative's becomes the ECO's database.

RTL freeze
----------

The RTL is frozen at commit 188a696, and the outline with it (core 2,736.00 x 1,697.22 um, in ``flow/outline.tcl``). From here an RTL change needs a reason from a report, a review finding or a failing test, and changes that are asked for as ECOs leave the frozen RTL and scripts as they are. Release 1.1 changed the function to revision 2 by such an ECO. Release 2.0 takes release 1.1's RTL as its own, and differs from it only by the lane copies of the decay exponent in ``bitmap_bank``, for the update loop's failing path in the class report (see Update loop). It keeps the outline and the die, and the floorplan places every signal pin from release 1.1's abstract, so the block drops into the chip's floorplan as before. Release 2.1 changes the RTL for power alone, with clock gates, the stage gates of the magnitude unit and the dropped decay write-backs of empty words (see Release 2.1). The function, the ports and the outline stay as in release 2.0. Release 2.2 keeps release 2.1's RTL. Release 3.0 makes the bank depth a parameter and adds the derivative's top, with the base's function unchanged (proved by equivalence against release 2.2's RTL), and freezes the derivative's outline from its first synthesis (core 3,461.76 x 2,150.82 um, in ``flow/outline_1k.tcl``). Release 3.1 changes no RTL, and neither does release 3.2's main line. Revision 3 of the derivative changes the RTL only in patches under ``eco/``, built as a metal-only ECO, as release 1.1 did.
