Design plan
===========

The density engine sits between the chip's FFT block and its display and acquisition logic. It converts each complex bin to dB, scales the level to a bitmap row and draws the vertical segment between adjacent bins into a persistence bitmap of 16-bit hit counts. In parallel it compares each bin with a per-bin mask and raises a trigger on the first violation of a spectrum. The interface specification gives the behaviour at the ports and registers, and the unit interfaces give the signals between units.

The engine is one flat level in IHP SG13G2, built from one RTL as two designs. The base, ``density_engine``, runs the core clock at 135 MHz. The derivative, ``density_engine_1k``, has banks of twice the depth for a display with twice the vertical resolution and runs at 120 MHz. Its hand-off is revision 3 of the function, made on its finished layout as the metal-only ECO ``eco1``.

Figures named "release 3.2 run" come from ``make -j2 signoff THREADS=7 SIGNOFF_RUN_ARGS=--record`` in a clean clone of 5237ad3, recorded by commit a5d368f. The run table in runs/ and the release 3.2 record hold them, with the run data under ``runs/data/release_3_2/``. Slacks per path class are that build's ``make classes-signoff`` on the sign-off's own slow parasitics.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Base ``density_engine``
     - Derivative ``density_engine_1k``
   * - Function
     - revision 2, ID 0x44450D02
     - revision 2 on the main line (ID 0x44454D02), revision 3 in the hand-off ``eco1`` (ID 0x44454D03)
   * - Core clock ``clk``
     - 7.407 ns (135 MHz)
     - 8.333 ns (120 MHz)
   * - Register-port clock ``reg_clk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - the same
   * - Scan shift
     - 40 ns (25 MHz) on both clocks
     - the same
   * - Banks, NUM_BANKS
     - 13 (see Sizing)
     - 13
   * - Bank SRAM
     - RM_IHPSG13_1P_512x64_c2_bm_bist, 784.48 x 191.34 um, pins on one long edge
     - RM_IHPSG13_1P_1024x64_c2_bm_bist, 784.48 x 336.46 um
   * - Rows a bank, bitmap
     - 8, so 256 columns by 104 rows
     - 16, so 256 columns by 208 rows
   * - Row to bank
     - bank = row mod 13, row in bank = row div 13
     - the same
   * - Bank word
     - four counts (columns 4w to 4w + 3) at row in bank x 64 + column div 4, 9 address bits
     - the same, 10 address bits
   * - Mask SRAM
     - RM_IHPSG13_1P_256x32_c2_bm_bist, 416.64 x 118.78 um
     - the same
   * - Macro area
     - 13 x 150,102 + 49,489 = 2.001 mm2
     - 13 x 263,946 + 49,489 = 3.481 mm2
   * - Core, die
     - 2,736.00 x 1,697.22 um in 2,776.32 x 1,742.58 um
     - 3,461.76 x 2,150.82 um in 3,502.08 x 2,196.18 um
   * - Synthesized cells, release 3.2 run
     - 29,890
     - 30,234 (30,532 from the RTL of revision 3)

Sizing
------

The bank count is the one sizing parameter. We planned 12 and left 10 to 14 open until the first synthesis, at 8.333 ns with all registers kept, gave the cell count (runs/, the 12-bank and 13-bank placement records).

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
     - the same, and one lone bank
   * - 14
     - about 32,000 (estimate)
     -
     - does not fit: a seventh pair needs a fourth column or a third tier

We chose 13 banks, the count nearest the planned 31,000 cells. The bank depth hardly moves the cell count (Main figures), so the derivative keeps 13 banks.

Throughput and latency
----------------------

A bank is single-ported, and its update loop takes one cycle, so a read at edge t is registered at t + 1 and written back at t + 2. Every bank runs the same 4-cycle frame of two read-modify-writes. Slot A reads at frame cycle 0 and writes at cycle 2, and slot B reads at cycle 1 and writes at cycle 3.

- A pass covers up to 13 consecutive rows, one per bank, so two passes a frame give one bin every two cycles and 512 cycles a spectrum while no segment spans more than 13 rows. A longer segment takes ceil(span / 13) passes and stalls the input through the row FIFO.
- The forward register captures slot A's written word at cycle 2, and slot B takes it only where A's operation in that bank writes and the addresses match.
- A decay sweep reads and writes every bank word, 1,024 cycles in the base and 2,048 in the derivative. A readout is one word a cycle, 6,656 words in the base and 13,312 in the derivative.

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

The row FIFO holds 16 rows, more than the magnitude latency of 9 plus two, and ``fft_ready`` is raised from credits (free entries less the bins in flight), so no row is lost when the banks stall. The release 3.2 run measures 512 cycles a spectrum and 11 cycles of trigger latency in both designs.

Clocks and resets
-----------------

- ``clk`` clocks everything but the port side of the register port, which runs on ``reg_clk``. The port crosses by a four-phase level handshake of held words and synchronized request and acknowledge levels. Each held word, and each reset pin's path into its synchronizer, is bounded by a ``set_max_delay`` of one ``clk`` period without clock latency or hold check, in both modes.
- ``rst_n`` resets the core and ``reg_rst_n`` the port side, each registered on assertion and release by a two-register synchronizer in every domain that it reaches. ``rst_n`` also holds ``reg_ack`` low.
- The ``func`` mode sets ``test_mode`` and ``scan_en`` to 0 by case analysis. The ``shift`` mode sets ``test_mode`` to 1, leaves ``scan_en`` free within its port budget and runs both clocks at 40 ns.

Timing budgets
--------------

The budgets are for the slow corner (1.08 V, 125 C) with 0.25 ns of setup uncertainty and 5% OCV, a late derate of 1.05 and an early one of 0.95 on cells and wires. Hold is also met at the fast corner, with 0.05 ns of uncertainty.

Bank read and the grade
~~~~~~~~~~~~~~~~~~~~~~~

The bank read sets the grade. The read-data registers sit at the DOUT pins with no logic before them, so the path is the macro's clock to DOUT, the register's setup and the clock's variation. For the base's 512x64 macro at the slow corner:

- Clock to DOUT (``cell_rise`` of ``A_DOUT``) is 6.468 ns at 0.1072 ns of clock slew and 0.0051 pF, the table point nearest above a 0.1 ns clock slew and a read-data register's load, within 6.42 to 6.73 ns over the table. Falling outputs are 0.11 ns faster. With the late derate the read takes 6.791 ns.
- The read-data registers (sg13g2_sdfrbpq_1 after scan insertion) need 0.320 ns of setup for rising data at 0.070 ns of slew. Falling data needs 0.326 ns but arrives 0.11 ns earlier.
- The derate on the clock branches that the SRAM and its register do not share takes about 0.05 ns.

The read therefore needs 6.791 + 0.320 + 0.25 + 0.05 = 7.411 ns, less the lead of the SRAM's clock over the register's clock.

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

The base runs at 135 MHz with a lead of 0.20 ns, about +0.20 ns by this estimate, and the release 3.2 run measures +0.221 ns (bank 8) to +0.260 ns (bank 5). At 140 MHz every bank would need 0.42 ns of lead, which the tree cannot hold to a few tens of picoseconds at 13 banks within the rest of the 0.6 ns skew limit. A faster grade needs twice as many 256-word macros (about 5.2 ns from clock to DOUT) and makes another block.

The derivative's 1024x64 macro reads in about 7.34 ns (7.27 to 7.41 ns), so at 8.333 ns the read takes 7.34 x 1.05 + 0.32 + 0.25 + 0.05 = 8.33 ns and every bank needs the lead. At the band's floor of 0.17 ns it keeps about +0.16 ns, and the release 3.2 run measures +0.242 ns (bank 9) to +0.269 ns (bank 11). At 7.407 ns it would need about 0.9 ns of lead, beyond what the skew limit leaves, so the derivative has no 135 MHz grade.

SRAM clocks and inputs
~~~~~~~~~~~~~~~~~~~~~~

- Each SRAM clock pin, the mask SRAM's included, leads the earliest read-data register of its SRAM by 0.20 ns, and the clock check holds every lead within 0.17 to 0.23 ns on extracted clocks at the slow corner. In the release 3.2 run the leads are 0.195 ns (bank 9) to 0.210 ns (bank 5) in the base, with the mask SRAM at 0.205 ns, and 0.190 ns (bank 12) to 0.210 ns (bank 6 and the mask SRAM) in the derivative.
- The finish stage trims each lead to within 0.01 ns of its aim by the clock check's own extraction, with cell sizes, places along the feed or leaves of other nets, never a delay cell (about 0.11 ns). The second trim, after the routed repairs, takes back a change that leaves the hold slack at its SRAM's inputs below 0.07 ns and lower than before (runs/, the SRAM clock trim record).
- The lead costs the SRAM inputs 0.20 ns of setup, which their negative setup covers (-0.80 to -0.97 ns on DIN, -0.66 to -0.83 ns on A_ADDR at the slow corner).
- The lead adds to their hold margin. DIN hold is 1.05 ns at the slow corner and 0.41 ns at the fast one and A_ADDR hold up to 0.9 ns, while the unchanged lanes reach DIN through two muxes in about 0.6 ns, so each DIN and address bit takes one or two delay cells. We estimated 900 to 1,800 for 12 banks, and release 1.0's layout had 1,121 of its 1,352 hold cells there (runs/, the supply via record). A_BM is tied high, which removes 64 such pins per bank.
- The mask SRAM reads in 5.18 ns (5.13 to 5.44 ns over the table), so its read keeps about 1.35 ns without a lead.

Update loop
~~~~~~~~~~~

The update loop runs in one cycle from the request and read-data registers through the forward mux, the per-lane saturating increment or decay subtract and the write-data mux to the forward register and the SRAM's DIN. The forward register, a scan flop, is the tighter end, since DIN setup is negative. At 135 MHz it leaves 7.407 - 0.25 - 0.34 - 0.06 = 6.76 ns of data path, with 0.34 ns of setup behind the slower data edge and 0.06 ns of derate on the unshared clock branches.

- The decay subtract is count - (count >> k) - (count[k-1:0] != 0), which gives floor(count x (1 - 2^-k)), brings every count to zero and clears the bitmap at k = 0. Every write is a whole word, with untouched lanes rewritten from the (forwarded) read data.
- Each lane loads its own copy of the decay exponent (``g_lane[n].request_shift``) from ``slot_shift``, so that the exponent's select does not fan out through buffers to all four lanes (runs/, the release 2.0 record). Synthesis keeps the copies apart without a keep attribute.

Other paths
~~~~~~~~~~~

The run data of the release 3.2 run give the worst setup path of each path class at the slow corner in ``func`` (``signoff_classes.rpt``, ``signoff_classes_1k.rpt`` and ``signoff_classes_eco1.rpt``). After the bank read, the tightest class is control in the base (+0.278 ns) and the gate enables in the derivative (+0.351 ns). In the base and the derivative the update loop keeps +0.526 and +0.614 ns, the mask read +1.326 and +1.894 ns, and the core reset +1.568 and +1.914 ns.

A stage added for timing must keep the trigger within 12 cycles and the spectrum at 512 cycles. A stage in the readout's credit loop (seven cycles, seven credits in a 3-bit count) needs one more credit, a wider count and a bench run that measures the readout at one word a cycle (design review, row G4).

Every path from the derivative's core reset synchronizer, clock gate enables and recovery included, must keep at least +1.0 ns. The clock tree stage builds the core reset net as a dont_touch tree of clusters of at most eight loads. In the derivative a cluster also reaches at most 200 um at the leaves and twice as far at each level above, so that no leaf spans two bank channels (runs/, the release 3.1 record).

Ports
~~~~~

The port budgets are the same in ns in both designs and count from the mean clock arrival at the port registers. The rest of the period, less the setup uncertainty, is left for the block's path between the pin and its register. For the base:

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Rest of the period, less uncertainty
   * - FFT input
     - ``clk``
     - 3.3 ns
     - 3.857 ns
   * - Bitmap readout
     - ``clk``
     - 3.8 ns
     - 3.357 ns
   * - Trigger
     - ``clk``
     - 4.2 ns
     - 2.957 ns
   * - Register port
     - ``reg_clk``
     - 8.0 ns
     - 11.75 ns
   * - Test ports
     - either
     - a quarter period (1.852 ns on ``clk``, 5 ns on ``reg_clk``, 10 ns in ``shift``)
     - 5.305, 14.75 and 29.75 ns

The derivative adds 0.926 ns to each ``clk`` row, and its test ports on ``clk`` take a quarter of 8.333 ns. The FFT inputs are registered at the west pins, and ``fft_ready``, ``bmp_*`` and ``trig_*`` come from registers, the last two at the east pins.

Clock
~~~~~

The tree must keep insertion within 3.0 ns and skew within 0.6 ns over every sink, SRAM clock pins included, at every corner. The root is the ``clk`` pin at the middle of the south edge. Release 3.2 run, slow corner:

- base: insertion 1.800 ns and skew 0.404 ns over 4,347 sinks, 14 SRAM clock pins among them, from a tree of 1,061 buffers in 10 levels
- derivative: 1.985 ns and 0.363 ns over 4,387 sinks, and over 4,388 in ``eco1``, whose new register sits on a leaf that had three
- ``reg_clk``: 0.607 ns and 0.021 ns over 86 sinks in the base.

Floorplan
---------

The outline is set from the first synthesis as core area = (macro area + cell area) / 0.53, a landscape rectangle of 1.6:1, and is then fixed. The floorplan notes derive every figure and give the pins and the grid.

- Base: (2,000,820 + 458,354) / 0.53 = 4.64 mm2. Twelve banks stand in three columns of two facing pairs in the north, each pair's pin edges facing a shared 250 um channel that holds the two banks' logic, with spines of 191 um between the columns for the request buses and the readout data. The thirteenth bank stands alone at the south edge under the east column, and the south band (382 um) holds the rest in data-flow order from west to east.
- Derivative: (3,480,789 + 463,994) / 0.53 = 7.44 mm2. Its taller pairs leave the south band too low for a bank, so bank 12 heads a fourth column at the east edge over 500 um of rows, and the rest of that column takes fill. Its three spines (108 um) carry at most 57 routed nets against about 495 tracks.
- ``fft_*`` pins are on the west edge, ``bmp_*`` and ``trig_*`` on the east, ``reg_*``, ``clk`` and ``rst_n`` on the south and the test ports on the north. The base keeps every signal pin at its shape in release 1.1's abstract.
- Every SRAM has a 20 um halo and a 0.3 um ring of Metal1 routing blockage, because the router spaces its wires from a macro's Metal1 obstruction by 0.18 um where the SRAMs' wide Metal1 edges need 0.22 um (rule M1.e, which the sign-off's DRC checks on every run).

Cells and repair
~~~~~~~~~~~~~~~~

- Tie cells stand among their loads, at most 8 to a tie cell (the kit's default fanout limit) and no buffer in between, for the flops without a functional reset and for the SRAMs' 2,801 tied inputs (floorplan notes, Tie cells). ``make check-ties`` fails on a buffer or inverter driven by a constant outside the spare groups.
- The routed setup repair works to a margin of 0.05 ns. Cells with more slack are then sized down on the sign-off's slow wire capacitance, and hold is repaired last at the fast corner.

Power
-----

Grid and limits
~~~~~~~~~~~~~~~

- VDD (with each SRAM's VDDARRAY!) and VSS run on Metal1 followpins, Metal5 straps across every SRAM's Metal4 supply pins, TopMetal1 straps and a Metal5 and TopMetal1 ring. TopMetal2 belongs to the chip, whose grid feeds each net at six TopMetal1 pins at mid-height, x = (i + 0.5) W / 6, the sources of the IR analysis (floorplan notes, Power grid and taps).
- The SRAM Metal5 straps are 3 um wide at a 20 um pitch, and 6 um within 60 um of the tap line, where the current of a tap over a bank turns sideways (every tap of the base, taps 0, 2 and 3 of the derivative). Straps of 6 um over whole banks would leave the TopMetal1 signals that cross a bank too little room to jog on Metal5 (runs/, the release 3.1 record).
- The specification's 2% of the supply at 1.25 times the peak-workload power is 1.6% at that power on each rail, which sign-off measures. The chip grid and the block share the 2% (integration notes, Power and static drop).
- Every supply segment and via must stay within the kit's average DC current density at 1.25 times the peak power. The kit's limits hold at 105 C and the specification gives no mission profile, so we derate them to the slow corner's 125 C by Black's equation with n = 2 and 0.9 eV, a factor of 0.500. The EM check (``make check-em``) takes the currents from the sign-off's own IR analysis and fails on any ratio above 1.0. It lists the SRAMs' own Metal4 pin segments without holding them (Estimates and open items).

Peak power
~~~~~~~~~~

Power and drop are taken on the testbench's ``peak`` run, the specification's peak workload, in which every bank does a read-modify-write in every pass. The sign-off's window is the run's busiest 1,024 cycles of drawing, which draw more than its decay sweep over the filled bitmap. The filled bitmap is a transient, so that sweep bounds a sweep in operation. The SRAMs' access energy is added per macro (``macro_mw``) where the sign-off's power analysis misses it (runs/, the SRAM access energy record), and the integration notes give every tap's current.

The banks' access energy sets a floor under the peak. A busy bank reads twice and writes twice in a frame, 74.5 pJ a cycle in the base, so 13 banks draw 13 x 74.5 pJ x 135 MHz = 131 mW. For the derivative we scaled the base's 130.2 mW in the banks by the read-modify-write energy at the typical corner, (91.83 + 110.92) / (68.90 + 80.02) pJ = 1.36, and by the clock, 120 / 135, to about 157.5 mW, or about 182 mW with the mask and the logic. Its drop on the base's grid, scaled from the base's 0.766% by power times width on the Metal5 tap line and by power times height over width on the TopMetal1 straps, came to 0.90% to 1.13%, so it kept the base's strap widths and pitch rule.

.. list-table::
   :header-rows: 1

   * - Release 3.2 run, typical corner
     - Base
     - Derivative (and ``eco1``)
   * - Power on the drawing span, of it in the SRAMs
     - 156.13 mW, 131.98 mW
     - 180.89 mW, 159.15 mW
   * - Static drop ``VDD`` / ``VSS``
     - 0.688% / 0.734%
     - 0.958% / 0.931%
   * - Decay sweep, drop ``VDD`` / ``VSS`` (release 3.2 sweep)
     - 144.48 mW, 0.661% / 0.712%
     - 170.78 mW, 0.916% / 0.888%
   * - Worst EM ratio, held elements
     - 0.579, SRAM Metal5 strap beside tap 2
     - 0.800, SRAM Metal5 strap beside tap 0
   * - SRAM Metal4 pin segments, listed and not held
     - 0.466
     - 1.149, 4 segments over 1.0 (1.150 in ``eco1``)

The release 3.2 sweep is ``make power-window-other`` with ``POWER_CHECKS=power,ir`` on layouts equal to the release 3.2 run's (integration notes, Layout figures). The derivative's taps 0, 2 and 3 carry 41.3 to 44.1 mA each at peak, since taps 1 and 4 stand in spines and tap 5 over the open east column.

Power against release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 cut power and cells by clock and data gating, dropped write-backs, the tie-offs and the routed repair margin. Its targets stand against release 2.0's own figures on release 2.0's layout (runs/, the release 2.0 power baseline), and ``make release-targets`` checks them on the workload run (``test=workload,seed=3``) in every sign-off of the base.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Target
     - Release 3.2 run
   * - Buffers or inverters on tie nets outside the spare groups
     - 986
     - 0
     - 0
   * - Placed standard cells without fill, decap and spares
     - 39,686 cells, 616,783.5 um2
     - at most 39,186 cells and 598,280 um2
     - 35,224 cells, 585,481.5 um2
   * - Power outside the SRAMs, whole workload window
     - 24.783 mW
     - at most 21.066 mW
     - 13.99 mW
   * - SRAM power, whole workload window
     - 70.914 mW
     - not higher
     - 67.79 mW
   * - Power on the workload run's busiest span (173,240 to 180,825 ns, in release 2.0 its decay sweep)
     - 159.062 mW
     - not higher
     - 139.71 mW

Each magnitude stage loads only when a bin moves into it, and a bank drops the decay write-back of an all-zero word, whose zero detect runs after the read-data register (unit interfaces, Gated registers by unit).

Clock gates
~~~~~~~~~~~

The design has 91 clock gates, all ``clock_gate`` (sg13g2_slgcp_1). Seventeen date from release 2.0, one per bank and one each for the magnitude pipeline, readout, BIST and register file. Release 2.1 added the 74 below, because the registers and their clocks drew 95% of the power outside the SRAMs. A register group that holds in most cycles of either window gets a gate of its own, which replaces its hold multiplexers where it has them. The load ratio is the share of clock cycles in which any bit of the group changes, on the workload run on release 2.0's RTL, over the whole window and the peak span (runs/, the release 2.0 power baseline).

.. list-table::
   :header-rows: 1

   * - Gates
     - Registers
     - Flops
     - Load ratio, 2.0 (whole, peak)
     - Hold muxes removed
   * - ``u_forward_gate``, each bank
     - ``forward_data``
     - 64 each
     - 0.2985, 0.1749
     - none
   * - ``u_shift_gate``, each bank
     - ``g_lane[0..3].request_shift``
     - 16 each
     - 0.0001, 0.0010
     - none
   * - ``u_rasterizer.g_entry[0..15].u_entry_gate``
     - row FIFO entries
     - 17 each
     - 0.0053, 0
     - 17 each
   * - ``u_rasterizer.u_pass_gate``, ``u_head_gate``
     - pass registers, ``pass_column``, ``previous_row``
     - 17, 15
     - up to 0.1768, up to 0.0010
     - 32
   * - ``u_bitmap_readout.g_entry[0..5].u_entry_gate``
     - output FIFO entries
     - 65 each
     - 0.0448 to 0.0593, 0
     - 65 each
   * - ``u_magnitude.g_stage[0..8].u_stage_gate``
     - stage data and tags
     - 438
     - 0.0001 to 0.0860, 0
     - none
   * - ``u_magnitude.u_settings_gate``
     - ``spectrum_ref_level``, ``spectrum_row_scale``
     - 32
     - 0.0001, 0
     - 32
   * - ``u_mask_trigger.u_word_gate``
     - ``mask_stage3`` to ``mask_stage6``
     - 128
     - 0.0001, 0
     - none
   * - ``u_mask_trigger.u_compare_gate``, ``u_hit_bin_gate``, ``u_trigger_bin_gate``
     - ``compare_bin``, ``stage8_bin`` to ``stage10_bin``, ``trig_bin``
     - 8, 24, 8
     - 0.0855, 0.0855 and 0.0003, all 0 at peak
     - 8 (``trig_bin``)
   * - ``u_control_registers``: ``u_ref_level_gate``, ``u_row_scale_gate``, ``u_decay_period_gate``
     - the three settings
     - 16 each
     - 0, 0
     - 16 each
   * - ``u_control_registers``: ``u_spectrum_count_gate``, ``u_trigger_count_gate``, ``u_framing_errors_gate``
     - the counters, ``last_trigger``
     - 32, 40, 16
     - 0.0003 or less, 0
     - all 88
   * - ``u_control_registers.u_held_rdata_gate``
     - ``held_rdata``
     - 32
     - 0.0001, 0
     - none, the load enable stays
   * - ``u_register_port.u_rdata_gate`` (``reg_clk``), ``u_access_gate``
     - ``reg_rdata``, the access words
     - 32, 45
     - 0.0003 and 0.0001, 0
     - 32, 45
   * - ``u_frame_scheduler.u_period_gate``
     - ``period_count``
     - 16
     - 0.0003, 0
     - 16

The 74 gates clock 2,633 flops, and 963 of them lose their hold multiplexer. In ``eco1`` the register file gate's enable also takes the single-shot clear. Each enable comes from its own unit's work. No gate follows the frame scheduler's mode, because bins accepted before a sweep or readout starts are still in the pipeline and the trigger must fire within 12 cycles during a readout (design review, row P3). A register that the other clock samples keeps its load enable behind a gate that opens only for that load and never in reset (design review, rows R6 and P2). The unit interfaces (Clock gates, Gated registers by unit) give the other rules: no gate between a bank's gate and its SRAM or ``bank_read_data``, one gate for the four stages of the mask word delay, the held request words left on the free ``reg_clk``, and which gates are held open in reset and why. The sign-off's gate-level runs from random states found the case of the banks' shift gates (runs/, the release 2.1 record).

Not gated:

- ``bank_read_data`` (832 flops), ``mask_read_data`` and the spines to the gather, which load on every read on a path with no room for logic.
- ``group_data`` in the gather, behind the readout's gate already, where a gate per bank tap would cost 832 cells (design review, row P6).
- ``bmp_data`` (64 flops, ratio 0.2978), whose load contains ``bmp_ready``, a port input with 3.8 ns of input delay.
- The frame scheduler's slot bus, whose word address changes in every cycle of the peak span and in 59% of the whole window's cycles, and small groups where a gate is larger than the multiplexers it would replace.

Test
----

- Full scan in eight chains, 0 to 6 on ``clk`` and 7 on ``reg_clk``, stitched by location after placement, none ending on a synchronizer's first stage. Every functional register stands in exactly one chain, and free spare registers in none. Release 3.2 run: 4,419 registers in the base (619 on each ``clk`` chain, 86 on ``reg_clk``), 4,459 in the derivative and 4,460 in ``eco1``.
- Memory BIST (March C-) over all 14 SRAMs through their functional ports, started and read through registers. In the derivative each March element has 512 bank-word pairs, so the 256-word mask takes a word only in the first half of each ascending element and the second half of each descending one.
- Every clock gate takes ``scan_en`` as its test enable. Scan shift, BIST and clock gating are shown by simulation on the final netlist.
- Decap of at least 5% of the standard-cell area is placed before detailed routing, and fill without decap after it (6.01% in the base and 5.99% in the derivative, release 3.2 run).

Spare cells
~~~~~~~~~~~

A spare group is a NAND2, an inverter and a scan register with asynchronous reset (sg13g2_sdfrbp_1) on one tie-low cell. The register is held in reset with every input tied, so it is neither timed nor in a chain until an ECO connects it. Groups stand on a 180 um grid wherever a flop lies in the square, with one more at any flop farther than 140 um from a group, so that no flop lies farther than 150 um from one. A NOR2 as well would need a second tie cell and take the base past the spare check's 1.5% of the logic cells (design review, row K3).

Release 3.2 run: 93 groups in the base (1.04% of the logic cells, farthest flop 128.5 um) and 88 in the derivative (0.96%, 128.9 um). ``eco1`` leaves 337 spare cells free (0.92%) and 79 groups untouched.

The derivative
--------------

The derivative is the base's engine with 16 rows a bank, with the base's units, bank frame, update loop, mask SRAM, ports and register map.

- ``BANK_ROWS`` (8 by default, or 16) sets the depth in ``density_engine`` and selects ``sram_512x64`` or ``sram_1024x64``. ``density_engine_1k`` holds only the engine (``u_engine``) at 16 rows, so every hand-off view carries its own cell name.
- Row, bank address and the counters of the sweep, readout and BIST follow the depth (interface specification, Bank depth), and the row is 8 bits wide only where it carries 208 values. ID bits [15:14] give the depth, and ROW_SCALE resets to 2.0 rows per dB.
- One bench serves both designs (verification notes, Testbench). The derivative's flow settings source the base's and change the bank SRAM, the lone bank's place, the mask SRAM's clearance and the pin plan (floorplan notes, Derivative).

The derivative is held to every target of the specification at 120 MHz, and its reset paths to at least +1.0 ns. Its die of at most 7,692,000 um2 is a goal of its locked limits (7,691,198 um2 as built). The base is held to the same targets at 135 MHz in release 1.1's outline.

Revision 3 and its ECO
----------------------

The acquisition controller arms the trigger by a register write and must see exactly one trigger per arm. Revision 3 adds CONTROL bit 1, ``single_shot`` (RW, reset 0 by ``rst_n``). While it is set, the compare stage's raise of a trigger also clears trigger_enable at the same clock edge, so no later bin, however closely it follows, triggers until software sets trigger_enable again. The trigger, ``trig_bin``, TRIGGER_COUNT, LAST_TRIGGER and the latency of 11 cycles are those of revision 2, and ID reads 0x44454D03. The base stays at revision 2.

- The clear comes from the compare stage's raise in ``mask_trigger``, not from ``trig_hit`` three cycles later, which would let a violation at bin 0 of the next spectrum, two cycles after one at bin 255, raise a second trigger (design review, row K1).
- trigger_enable is clocked behind the register file's gate, which opens only for an access or a mask transfer, so that gate's enable also takes the clear (design review, row K2).
- The specification of revision 3 gives the outcome where a CONTROL access meets the clear or a reset meets a CONTROL write, that CONTROL can read trigger_enable as 0 up to four cycles before ``trig_hit`` rises, and the edge at which TRIGGER_COUNT and LAST_TRIGGER take a trigger. The bench drives each case against the model (verification notes, Revision 3) within 40 s (25.7 s in the release 3.3 run, 61 cases more than in release 3.2).

Revision 3 lives in patches under ``eco/`` that make applies to copies of the RTL, model, bench, specification and design description, so the main line keeps its RTL and scripts. The change is a metal-only ECO on the derivative's finished release 3.2 database (integration notes, Revision 3). ``single_shot`` is a spare register on a leaf of the register file's gated clock, with a hold multiplexer of spare gates because that clock opens for every access, and on a leaf of the core reset tree. It joins scan chain 1, which grows from 624 to 625 registers in the ECO's own scan order. In all, the ECO uses 9 NAND2, 5 inverters and one register from 9 groups and moves one pin on each of 6 netlist cells. Its plan is a committed table of connections against the release 3.2 netlist (``eco/plan.tsv``), which ``scripts/eco_plan.py`` holds to the finished layout before the stage moves the pins and routes the changed nets again. The ECO's sign-off configuration includes the derivative's locked limits, runs every check on the patched copy and holds all but the listed cells to the main line's final DEF (``[frozen]``). Its goals allow no cell added, removed, resized or moved and at most the plan's 36 rerouted nets.

Release 3.2 run: SIGNOFF OPEN on TM2.c alone with 29 checks passed, frozen (no change outside the 21 listed cells) and goals (36 nets rerouted) among them. Setup, hold, insertion, skew, SRAM leads, power, drop and EM equal the main line's. Paths through the spares keep at least +2.611 ns of setup and +0.299 ns of hold by the flow's timer, and the core reset paths keep +1.910 ns.

Hand-offs
---------

The base's hand-off is its release 3.2 main line, with release 1.1's pins, pin order, taps and abstract. Its database moved with the releases, so the chip must read its share of the drop and its tap currents again from each new one (integration notes, Release history). The derivative's hand-off is the database of ``eco1``, whose views ``make handoff DESIGN=density_engine_1k`` writes into ``build/density_engine_1k/eco1/handoff``. The main line's own views are revision 2 and are not handed off.

``make handoff`` also writes a ``MANIFEST`` into each hand-off folder with every view's size and SHA-256, the commit and the sign-off configuration (integration notes, Hand-off views). The manifests of the release are committed under ``runs/data/release_3_3/``. Two clean builds of the release commit, each ``make signoff`` in its own clean checkout with an empty ``HOME`` at the same thread count, are compared file by file, the manifests, final DEFs, netlists, SPEF and recorded figures among them. In release 3.3 they were equal, and equal to release 3.2's but for the GDS dates that release 3.2 still wrote (the release 3.3 record in runs/).

RTL freeze
----------

The RTL was frozen at commit 188a696, and the base's outline with it (``flow/outline.tcl``). Since then an RTL change needs a reason from a report, a review finding or a failing test, and a change asked for as an ECO leaves the frozen RTL and scripts as they are.

- Release 1.1 made revision 2 by such an ECO, which release 2.0 took into the main line, and release 2.0 added the lane copies of the decay exponent.
- Release 2.1 added the clock gates and the dropped write-backs, for power alone.
- Release 3.0 made the bank depth a parameter and added the derivative's top, with the base's function unchanged (CI and every release run prove its synthesized netlist equal to release 2.2's RTL), and froze the derivative's outline (``flow/outline_1k.tcl``).
- Releases 2.2, 3.1 and 3.2 changed no RTL of the main line. Revision 3 changes the derivative's RTL only in the patches under ``eco/``.

Estimates and open items
------------------------

- TopMetal2 density (TM2.c) fails in every sign-off at 0.00% against 25%, because TopMetal2 belongs to the chip grid. It stands as a ``tool:`` pending row, and the chip's grid and fill must meet it. In the release 3.2 run each main line ends SIGNOFF OPEN on it alone with 28 checks passed, and ``eco1`` with 29, so neither design is signed off.
- The sign-off's check of the netlist against the RTL rests on 20,000 random cycles for about 52 compare points of the magnitude unit's multipliers, in all three configurations (runs/, the release 3.2 record).
- Power and drop are estimates: activity from a simulation without cell delays, power at the typical corner only, the SRAMs' access energy from the typical view added from access counts, and ideal supplies at the twelve taps. Dynamic drop was not analysed.
- The derating of the EM limits to 125 C is our choice of rule. The SRAMs' own Metal4 pin segments (Peak power) are listed, not held, because the IR analysis joins each macro's pins at one node, by a path that the macro does not have. Electromigration of signal and clock wires and peak or RMS limits were not analysed.
- The derivative's decay sweep was measured on its main-line layout, not on that of ``eco1``.
- On noise a bin needs a second pass with a probability of about 37% at the derivative's reset scale of 2.0 rows per dB, against 13% at the base's 1.125 rows per dB, so the derivative stalls the FFT block about three times as often. This follows from the specification's formula (Throughput), and no run has measured it.
- The hold cells on SRAM inputs were last counted on release 1.0's layout (SRAM clocks and inputs).
- The ECO's plan names synthesized nets and the clock, reset and scan leaves of the release 3.2 layout, so a new main-line layout needs it checked again.
