Design plan
===========

The density engine sits between the chip's FFT block and its display and acquisition logic. It squares each complex bin, converts it to a level in dB, scales the level to a bitmap row and draws the vertical segment between adjacent bins into a persistence bitmap of 16-bit hit counts. In parallel it compares each bin with a per-bin mask and raises a trigger on the first violation of a spectrum. The behaviour at the ports and registers is given in the interface specification, and the signals between units in the unit interfaces.

The design is one flat level, ``density_engine``, in IHP SG13G2 at 120 MHz. It holds 13 bitmap banks of one RM_IHPSG13_1P_512x64_c2_bm_bist each and one RM_IHPSG13_1P_256x32_c2_bm_bist for the mask.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core clock ``clk``
     - 8.333 ns (120 MHz), all engine logic and all 14 SRAMs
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
- The register port crosses by a four-phase level handshake. The request, address, write flag and data are held in ``reg_clk`` registers, the request level is synchronized into ``clk``, the access is done, and an acknowledge level with held read data is synchronized back. The held words are qualified crossings, each bounded by a ``set_max_delay`` of 8.333 ns.
- ``rst_n`` resets the core and ``reg_rst_n`` the port side. Each is registered on assertion and release by a two-register synchronizer in every domain that it reaches, so no register changes between clock edges. ``rst_n`` also reaches the ``reg_clk`` side, where it holds ``reg_ack`` low.
- Clock gates, one per bank and one each for the magnitude pipeline, readout, BIST and register file, are open while their domain is in reset.
- Modes: ``func`` with ``test_mode`` and ``scan_en`` at 0 by case analysis, and ``shift`` with ``test_mode`` at 1 by case analysis, ``scan_en`` free within its port budget, and both clocks at 40 ns.

Timing budgets
--------------

- Bank read: clock to DOUT is 6.4 to 6.7 ns at the slow corner. 8.333 - 0.25 - 6.73 x 1.05 leaves 1.02 ns, and a scan flop's setup and the clock derate take about 0.4 ns of it, so the read-data registers sit at the DOUT pins with no logic before them.
- Bank write: DIN hold is 1.05 ns at the slow corner and 0.41 ns at the fast one, and A_ADDR hold is up to 0.9 ns. The unchanged lanes reach DIN through two muxes in about 0.6 ns, so each DIN and address bit takes one or two delay cells, about 1,000 to 2,000 cells over 13 banks, added at layout. A_BM is tied high, which removes 64 such pins per bank.
- Mask read: clock to DOUT 5.1 to 5.3 ns at the slow corner, registered at the pins.
- Ports: input registers at the west pins and ``fft_ready`` from a register, output registers at the east pins for ``bmp_*`` and ``trig_*``.
- Clock: insertion at most 3.0 ns and skew at most 0.6 ns over every sink, SRAM clock pins included, at every corner. With IHP's fanout limit of 8 the tree is about five levels including the clock gates.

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
- The specification allows 2% of the supply at 1.25 times the peak-workload power, which is 1.6% at that power, the figure that sign-off measures.

Test
----

- Full scan with eight chains: chains 0 to 6 on ``clk`` and chain 7 on ``reg_clk``, stitched by location after placement. No chain ends on a synchronizer's first stage.
- Memory BIST (March C-) over all 14 SRAMs through their functional ports, started and read through registers.
- Clock gates with a test enable driven by ``scan_en``.

RTL freeze
----------

The RTL is frozen at commit 188a696, and the outline with it (core 2,736.00 x 1,697.22 um, in ``flow/outline.tcl``). From here an RTL change needs a reason from a report, a review finding or a failing test, and changes that are asked for as ECOs leave the frozen RTL and scripts as they are.
