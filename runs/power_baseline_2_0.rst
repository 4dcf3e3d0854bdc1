Release 2.0 baseline for power and cell recovery
================================================

Release 2.1 takes power and cells out of release 2.0 at the same grade, outline, pins and memories. Every
target of release 2.1 is taken against the figures below, measured on release 2.0's own layout with the same
commands and windows that later measure release 2.1.

The layout was built by ``make signoff THREADS=8`` in a clean worktree of 02a149c (the main line holding
release 2.0, whose sources are those of c1c69ac) with an empty build folder. Its final DEF is byte-identical to
the one of release 2.0's record run. The sign-off ended as release 2.0's did::

    OPEN  drc          3 of 4 items passed, 1560 s
    SIGNOFF OPEN density_engine (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults

The measurements were then made on that build folder with the project's scripts::

    make -j2 power-windows POWER_BUILD=<baseline>/density_engine
    make load-ratios LOAD_NETLIST=<baseline>/density_engine/1_synth.v LOAD_PEAK_NS="136142 143726"
    make cell-count CELL_COUNT_DEF=<baseline>/density_engine/final/density_engine.def

Their full output is kept in ``runs/data/baseline_2_0/``.

Windows
-------

Power is taken at the typical corner by the sign-off's power check on the workload run (``test=workload,seed=3``)
with the SRAMs' counted access energy added through ``macro_mw``. The whole window is the workload window that
the run reports, 60,614 to 193,634 ns (17,956 cycles). The peak span is the sign-off's, 136,142 to 143,726 ns,
the decay sweep with every bank full. ``make power-windows`` runs each window twice, first without ``macro_mw``
and then with the value that evens the counted access energy (whole window 3.833 mW for a bank macro and
0.270 mW for the mask macro; peak span 1.926 and 0). The reported macro power then matches the count within
0.01%, and the per-unit sums match the run's ``power_mw`` exactly.

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Whole window
     - Peak span
   * - SRAM access (14 macros)
     - 70.914
     - 130.561
   * - Clock network, gates and buffers (918 cells)
     - 8.363
     - 10.019
   * - Registers (4,414 flops, clock pin included)
     - 15.360
     - 17.813
   * - Outputs (117 port drivers)
     - 0.004
     - 0.000
   * - Combinational logic and buffers
     - 1.056
     - 0.668
   * - Outside the SRAMs
     - **24.783**
     - 28.500
   * - Whole block
     - 95.698
     - **159.062**

The registers and their clocks are 95% of the power outside the SRAMs. The power check counts no glitches, so
the combinational share is small and the savings have to come from clocks that run while registers hold.

Power by unit
-------------

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - Whole: clock
     - Whole: registers
     - Whole: outside SRAMs
     - Peak: outside SRAMs
   * - 13 banks
     - 4.719
     - 7.672
     - 12.999
     - 21.162
   * - ``u_bitmap_readout``
     - 0.991
     - 1.984
     - 3.152
     - 0.188
   * - ``u_rasterizer``
     - 0.760
     - 1.632
     - 2.433
     - 2.614
   * - ``u_mask_trigger``
     - 0.567
     - 1.184
     - 1.764
     - 1.783
   * - ``u_magnitude``
     - 0.549
     - 1.235
     - 1.964
     - 0.253
   * - ``u_frame_scheduler``
     - 0.309
     - 0.621
     - 0.967
     - 0.984
   * - ``u_control_registers``
     - 0.278
     - 0.539
     - 0.818
     - 0.830
   * - ``u_register_port``
     - 0.164
     - 0.471
     - 0.635
     - 0.637
   * - ``u_memory_bist``, resets and top
     - 0.027
     - 0.022
     - 0.050
     - 0.047

A bank draws 6.37 to 6.51 mW over the whole window, of which 5.40 to 5.46 mW is its SRAM, and 11.60 to 11.78 mW
on the peak span. The rasterizer, the mask trigger, the frame scheduler and the register file run on the free
clock and draw the same in both windows.

Register load ratios
--------------------

The load ratio of a register group is the share of its clock's cycles in which any of its bits takes a new value,
sampled at the falling edge in the simulator on the RTL. 3,787 of the 4,414 flops hold in an average cycle of the
whole window, and 2,327 flops are in groups that load in fewer than 10% of its cycles. The largest groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Flops
     - Hold path
     - Whole
     - Peak
   * - ``g_bank[*].bank_read_data``
     - bank gate
     - 832
     - no
     - 0.213
     - 0.402
   * - ``g_bank[*].forward_data``
     - bank gate
     - 832
     - no
     - 0.299
     - 0.175
   * - ``g_bank[*].g_lane[*].request_shift``
     - bank gate
     - 208
     - no
     - 0.0001
     - 0.001
   * - ``u_bitmap_readout.fifo_entry[0..5]``
     - readout gate
     - 390
     - yes
     - 0.045 to 0.059
     - 0
   * - ``u_bitmap_readout.group_data[0..3]``
     - readout gate
     - 256
     - no
     - 0.023 to 0.094
     - 0
   * - ``u_rasterizer.fifo_entry[0..15]``
     - ``clk``
     - 272
     - yes
     - 0.005
     - 0
   * - ``u_mask_trigger.mask_read_data``, ``mask_stage3`` to ``mask_stage6``
     - ``clk``
     - 160
     - no
     - 0.0001
     - 0
   * - ``u_magnitude`` stage data registers and ``tag_pipe``
     - magnitude gate
     - 433
     - no
     - 0.065 to 0.378
     - 0
   * - ``u_control_registers`` settings, counters and ``held_rdata``
     - ``clk`` or gate
     - 180
     - yes
     - 0.0003 or less
     - 0
   * - ``u_register_port`` held, access and read words
     - ``clk``, ``reg_clk``
     - 133
     - yes
     - 0.0003 or less
     - 0

Every group is in ``runs/data/baseline_2_0/load_ratios.tsv`` (banks summed in ``load_ratios_banks.tsv``).

Cells
-----

Placed standard cells without fill, decap and spares, from the final DEF with the LEF's cell sizes:
**39,686 cells and 616,783.5 um2**. The largest types are 4,342 ``sdfrbpq_1`` (275,734 um2), 5,190 ``a22oi_1``,
5,236 ``inv_1``, 3,639 ``buf_1`` and 2,881 ``o21ai_1``. Apart from them the layout holds 3,080 decap cells
(37,094 um2), the 94 spare groups' 376 cells and 97,598 fill and antenna cells. Every type is listed in
``runs/data/baseline_2_0/cell_count.txt``.

Ties
----

2,803 tie cells stand outside the spare groups, 2,802 of them with a single load. 986 buffers and inverters
(967 ``rebuffer*`` and 19 ``fanout*``, 7,004 um2) sit on tie nets, and 3,956 flops take their reset pin through
them. They draw no power, so the tie-offs recover cells and area, not power. The plan's count of 1,174 buffers
came from an earlier layout.

Targets of release 2.1
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1 target
   * - Buffers between a tie cell and its loads, and buffers or inverters driven by a constant outside the spares
     - 986
     - 0
   * - Placed standard cells without fill, decap and spares
     - 39,686 cells, 616,783.5 um2
     - at most 39,186 cells and 598,280 um2
   * - Power outside the SRAMs, whole window
     - 24.783 mW
     - at most 21.066 mW
   * - SRAM power, whole window
     - 70.914 mW
     - at most 70.914 mW
   * - Power on the peak span
     - 159.062 mW
     - at most 159.062 mW

Not run on the baseline: the static drop was taken by the sign-off run itself (0.845%), not per window.
