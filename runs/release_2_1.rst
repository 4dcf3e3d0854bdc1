Release 2.1: power and cell recovery at 135 MHz
===============================================

Release 2.1 is release 2.0 with less power and fewer cells, at the same grade (7.407 ns), in the same outline,
with the same pins, abstract, memories and function (revision 2, ID 0x44450D02, the same locked testbench).
Every figure below is taken against release 2.0's own layout, measured by the same commands and windows
(``runs/power_baseline_2_0.rst``). Four changes decided the release: clock and data gating in the RTL, the
dropped all-zero decay write-backs, the tie-offs from neighbouring tie cells, and the routed repair at its
intended margin.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, build
     - Result
   * - Release 2.0 baseline, ``make signoff THREADS=8`` in a clean worktree, then ``make power-windows``,
       ``make load-ratios`` and ``make cell-count``
     - 02a149c
     - SIGNOFF OPEN (TM2.c), 28 passed; 24.783 mW outside the SRAMs on the whole window, 159.062 mW on the
       peak span, 39,686 cells, 616,783.5 um2, 986 buffers on tie nets
   * - RTL gating alone, release 2.0 flow, ``make finish THREADS=4`` and ``make power-windows``
     - 47056ba
     - setup +0.22 ns and hold +0.11 ns in the flow's timer; whole window 81.598 mW, 13.804 mW of it outside
       the SRAMs; peak span 139.543 mW; 38,700 cells at the finish, spares included
   * - Flow alone (routed margin, sizing down, tie-offs), release 2.0 RTL, ``make backend THREADS=4`` and
       ``signoff run ... --only slack,electrical``
     - 3374c10
     - setup +0.175 ns func, +6.301 ns shift (slow), hold +0.100 ns (fast); 39,224 cells
   * - RTL and flow together, ``make backend THREADS=4``
     - 396fd3a
     - stopped at global route: one track over on 4 gcell edges of TopMetal1 over bank 6, next to the
       supply strap pair at x = 1,151.8 um
   * - The same with no tie net of cells across an SRAM
     - 250f302
     - routed; sign-off setup +0.156 ns, hold +0.099 ns; 37,995 cells, 608,130.6 um2, still 1.4% short of
       the area target
   * - SRAM tie cells shared along each pin edge, built on 396fd3a without the rule of 250f302
     - 4634ee7
     - routed; sign-off setup +0.173 ns, hold +0.113 ns; 35,516 cells, 588,573.2 um2
   * - ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` in a clean clone
     - 4634ee7
     - SIGNOFF FAIL on gatesim, 14 of 24 items: every bench run but two read wrong decay counts in lanes 1 to 3
       of bank 6 when started from the second random state; drc open on TM2.c, every other check passed (setup
       +0.205 ns, hold +0.099 ns). Of the project checks, the clock check read bank 0's lead at 0.168 ns, under
       the 0.17 ns bound, and so the clock-lead bad case failed on two SRAMs where it expects one
   * - ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` in a clean clone, empty ``HOME`` (the release run)
     - 8de517a
     - SIGNOFF OPEN on drc (TM2.c) alone, 27 passed, record wrote ``runs/signoff.csv`` (committed as c3c4fe4);
       every project check passed
   * - ``make signoff THREADS=8`` in a clean clone, empty ``HOME``
     - c3c4fe4
     - SIGNOFF OPEN on drc (TM2.c) alone, 28 passed, record among them (20 of 20); every project check passed;
       synthesized netlist, final DEF and final netlist byte-identical to the release run's, and 98 of its 99
       figures equal (all but the simulator's run time); 41 min 36 s
   * - ``signoff run signoff/density_engine.toml --release`` on that result
     - c3c4fe4
     - SIGNOFF FAIL on drc alone, rule TM2.c (pending rows do not hold under the release bars); 28 passed, goals
       and record among them; 901 s

Gating in the RTL
-----------------

The baseline's load ratios showed that 3,787 of the 4,414 flops hold in an average cycle of the whole window, and
that the registers with their clocks draw 95% of the power outside the SRAMs. 74 clock gates were added with the
project's gate wrapper, each enabled by its own unit's work and transparent under ``scan_en``; the plan names
each one with its group, enable and load ratio. They replace 963 hold multiplexers. Each magnitude stage has its
own gate on the valid bit of the bin entering it, so that the squarers and the log conversion hold their
operands on stages without a bin, and each bank's forward register and decay exponent copies stand behind a
second gate that the bank's own gate feeds. A decay write-back of an all-zero word is not made. Synthesis gives
29,888 standard cells and 459,212 um2, against 31,636 and 471,608 um2 for release 2.0.

Two gates were tried and taken out. A gate on the register port's held request words cost 45 hold cells at the
port inputs to save the clock of 45 flops at 50 MHz, and per-stage gates on the mask word delay cost 40 hold
cells on ``mask_stage6`` through the skew between their branches, so one gate now serves the four stages.

A load ratio counts changes of value, so a group that changed only when it loaded keeps its ratio behind a gate.
The ratios moved where a group used to load in every cycle (whole workload window, RTL of each release):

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

The forward register now takes only the words of hit writes, the only ones that slot B can use, and the trigger's
bin moves only with a hit.

The SRAM access energy falls with the dropped write-backs: 67.794 mW counted over the whole window, against
70.917 mW. The decay sweep is no longer the busiest span. The busiest 1,024 cycles are now a span of noise
spectra, 173,240 to 180,825 ns, at 119.117 mW of counted access energy, and the sign-off configuration judges
power and drop there with ``macro_mw`` derived again (2.249 mW for a bank macro, 0.588 mW for the mask macro).

The first clean sign-off of the combined release found a fault in one of the new gates. Each bank's four lane
copies of the decay exponent have no reset, and their gate opened only when ``slot_shift`` differed from lane 0's
copy. Copies that power up unequal then stay unequal while lane 0 matches. The sign-off's gate-level runs start
from random states, and from the second one bank 6 decayed its counts in lanes 1 to 3 by wrong exponents::

    fail final/test=workload,seed=3: fails from seed2: BENCH FAIL workload (noise with readout and decay): readout
    word 384 (row 6, columns 0 to 3) is ae04123371810000, model 0000000000000000 (2 candidates) at clk cycle 11009

The RTL runs of the locked testbench start from zero and cannot show it. The gate is now also open in reset
(8de517a), as the bank's own gate is, so that all four copies load alike before the first sweep.

Routed repair
-------------

The finishing stage repaired setup to a margin of 1.05 ns where 0.05 ns was meant, so every path under 1.05 ns
was upsized in each round. With the margin at 0.05 ns, the stage repairs setup to that margin, then sizes down
cells whose setup slack exceeds it, and repairs hold last at the fast corner. The sizing down first read the slow
corner with nominal wire capacitance and shrank a ``buf_2`` and a ``nor2_2`` on a 1.2 mm BIST net, which the
sign-off, with 1.12 times the capacitance at the slow corner, read at -0.294 ns. It now reads the slow corner as
the sign-off does. On release 2.0's RTL (placed cells without fill, decap and spares, Liberty areas, from the
flow's own count):

.. list-table::
   :header-rows: 1

   * - Build
     - Flow's routed setup / hold (ns)
     - Sign-off setup func / shift, hold (ns)
     - Cells
     - Area (um2)
   * - Release 2.0 flow
     - 0.220 / 0.113
     - +0.229 / +6.281, +0.095
     - 39,694
     - 617,153
   * - Margin 0.05 ns, nominal sizing
     - 0.152 / 0.074
     - not run
     - 39,432
     - 613,438
   * - Margin, sizing on sign-off's slow wires, tie-offs of cells
     - 0.199 / 0.107
     - +0.175 / +6.301, +0.100
     - 39,224
     - 611,302

By type, the buffers fell from 5,692 cells and 60,795 um2 to 5,097 and 55,000, and the inverters from 5,431 and
30,435 um2 to 5,049 and 27,906, while the tie cells rose from 2,803 to 3,320 before the SRAM ties were shared.
The sizing down itself made about 380 cells smaller, about 0.1% of the area.

Tie-offs
--------

Synthesis hung every tied pin on one tie cell through a tree of 1,879 buffers, and placement repair buffered
that net again, so that 3,956 flops took their reset pin through 986 buffers and inverters. The repair stage now
strips those trees and groups the tied pins: the cells' pins by distance, at most 8 to a tie cell within 150 um
and never across an SRAM, and the SRAM pins by value along the pin edge, at most 8 consecutive pins within
80 um. Each tie net is marked so that no later repair buffers it. The first combined build put 4 tie nets of
cells across an SRAM and overflowed TopMetal1 over bank 6; with the rule against that, global route ends with
no overflow. The SRAM ties were one tie cell a pin (2,801 cells, about 20,300 um2) and are now 366.

``make check-ties`` (``checks/tie_nets.py``) reads the final netlist and fails on a buffer or inverter between a
tie cell and its loads, on one driven by a constant outside the spare groups, and on a tie net over 8 loads. It
fails on release 2.0's final netlist (986 buffers and inverters on constants) and on ``tests/cases/tie_chain.v``.

Release figures
---------------

All figures are from ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` in a clean clone of 8de517a with an empty
build folder and an empty ``HOME`` (the release run), whose ``runs/signoff.csv`` commit c3c4fe4 keeps. The sign-off
ended open on the TopMetal2 density alone, as for every earlier release, and every project check passed::

    PASS  slack        42 of 42 items passed, 132 s
    PASS  power        4 of 4 items passed, 259 s
    PASS  gatesim      24 of 24 items passed, 471 s
    OPEN  drc          3 of 4 items passed, 1471 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF OPEN density_engine (not signed off): 27 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record

    PASS  check-targets        83 s  check-targets: 0 failed
    PASS  check-ties            2 s  check-ties: 0 failed
    PASS  check-views-layout   92 s  check-views-layout: 0 failed
    PASS  macro-power           2 s  macro-power: 0 failed
    PASS  release-targets     239 s  release-targets: 0 failed

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Target
     - Release 2.1
   * - Buffers and inverters on tie nets outside the spare groups, final netlist
     - 986
     - none
     - 0 (978 tie cells, 93 of them in spare groups, at most 8 loads each)
   * - Placed standard cells without fill, decap and spares
     - 39,686 cells, 616,783.5 um2
     - at least 500 fewer and 3% less
     - 35,174 cells (-4,512), 584,891.8 um2 (-5.17%)
   * - Power outside the SRAMs, whole window
     - 24.783 mW
     - at least 15% lower
     - 14.020 mW (-43.4%)
   * - SRAM power, whole window
     - 70.914 mW
     - not higher
     - 67.793 mW
   * - Power on the peak span
     - 159.062 mW (decay sweep)
     - not higher
     - 139.738 mW (noise spectra, 173,240 to 180,825 ns)

The sign-off's goals hold the peak power and the placed cells with the spares (``placed_cells`` 35,553 against at
most 39,570, ``cell_area_um2`` 588,304.7 against at most 601,734.6), and ``make release-targets`` holds the rest::

    PASS  power outside the SRAMs, whole window (mW): 14.02 against at most 21.066
    PASS  SRAM power, whole window (mW): 67.793 against at most 70.914
    PASS  standard cells without fill, decap and spares: 35174 against at most 39186
    PASS  their area (um2): 584891.8 against at most 598280.0
    PASS  buffers and inverters on tie nets: 0 against at most 0

Power by group
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Whole, 2.0
     - Whole, 2.1
     - Peak, 2.0
     - Peak, 2.1
   * - SRAM access
     - 70.914
     - 67.793
     - 130.561
     - 119.116
   * - Clock network, gates and buffers
     - 8.363 (918 cells)
     - 4.925 (1,188 cells)
     - 10.019
     - 6.630
   * - Registers
     - 15.360
     - 8.063
     - 17.813
     - 12.171
   * - Outputs
     - 0.004
     - 0.004
     - 0.000
     - 0.002
   * - Combinational
     - 1.056
     - 1.028
     - 0.668
     - 1.818
   * - Outside the SRAMs
     - 24.783
     - 14.020
     - 28.500
     - 20.621
   * - Whole block
     - 95.698
     - 81.814
     - 159.062
     - 139.738

The peak spans differ: release 2.0's is its decay sweep, release 2.1's a span of noise spectra, where the
magnitude pipeline and the rasterizer are busy, so combinational power is higher there.

Power by unit, outside the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - Whole, 2.0
     - Whole, 2.1
     - Peak, 2.0
     - Peak, 2.1
   * - 13 banks
     - 12.999
     - 8.307
     - 21.162
     - 14.889
   * - ``u_bitmap_readout``
     - 3.152
     - 2.140
     - 0.188
     - 0.261
   * - ``u_rasterizer``
     - 2.433
     - 0.397
     - 2.614
     - 0.598
   * - ``u_magnitude``
     - 1.964
     - 0.999
     - 0.253
     - 2.102
   * - ``u_mask_trigger``
     - 1.764
     - 0.762
     - 1.783
     - 1.283
   * - ``u_frame_scheduler``
     - 0.967
     - 0.866
     - 0.984
     - 0.936
   * - ``u_control_registers``
     - 0.818
     - 0.192
     - 0.830
     - 0.193
   * - ``u_register_port``
     - 0.635
     - 0.287
     - 0.637
     - 0.287
   * - ``u_memory_bist``, resets and top
     - 0.050
     - 0.070
     - 0.047
     - 0.072

The banks save most in absolute terms, through the forward register's gate and the exponent copies' gate; the
rasterizer, whose row FIFO of 272 flops ran on the free clock, saves the most in share. The full tables are in
``runs/data/release_2_1/`` beside the baseline's.

Timing, clocks and the rest
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup, ``func`` slow / ``shift`` slow
     - +0.229 / +6.281 ns
     - +0.163 / +6.528 ns
   * - Hold, fast
     - +0.095 ns
     - +0.058 ns
   * - ``clk`` insertion and skew, slow, 4,342 / 4,347 sinks
     - 1.591 / 0.346 ns
     - 1.806 / 0.402 ns
   * - SRAM clock leads, slow
     - 0.190 to 0.217 ns
     - 0.194 to 0.209 ns
   * - ``clk`` latency to match (mean port register arrival), slow
     - 1.573 ns
     - 1.749 ns
   * - Clock gates
     - 17
     - 91
   * - Synthesized cells, registers
     - 31,636, 4,414
     - 29,890, 4,419
   * - Static drop at peak, worst rail
     - 0.845%
     - 0.708%
   * - Decap, spares
     - 5.98%, 94 groups, farthest flop 135.2 um
     - 6.01%, 93 groups, farthest flop 137.2 um
   * - Scan
     - 4,414 flops in 8 chains
     - 4,419 flops in 8 chains, shifted through
   * - Bench, coverage, mutants
     - 12 runs; 100% lines, 99.7% branches; 28 of 30, 18 of 20
     - 12 runs; 100% lines, 99.3% branches; 28 of 30, 18 of 20

The worst setup path now runs from the BIST inject select in the register file to bank 10's fail flag, through
the 64-bit compare of the read data (+0.163 ns); release 2.0's was bank 12's SRAM read. The worst hold is the
register port's access write data into the mask SRAM's ``A_DIN[7]`` (+0.058 ns at the fast corner), where the
flow's timer read +0.071 ns against its routed hold margin of 0.07 ns, so no routed hold repair ran. The bank
reads were not broken out by ``make classes`` in this run. The sizing
down resized 384 cells, 368 of them down. The two branches left uncovered are the hold branch of ``held_rdata``
behind its gate, which opens only for a load, and the test-mode bypass of a reset synchronizer.

The RTL changes the mutant check's draw, so its mutants are numbered afresh. Sign-off 1.6d set aside mutants 1
(``stage8_hit`` held at 1 in the enable of ``u_hit_bin_gate``) and 10 (a bank gate's test enable at 0) by its
rule and drew others. The survivors are 19, 103 and 108, the reset mutants of release 2.0 under new numbers, and
20, bank 12's ``request_write`` stuck at 1 in ``write_back``, which adds SRAM accesses that change no count, so the
saving of the dropped write-backs is shown by the power measurement alone. Release 2.0's survivor 29 is not in
this draw. The registers run's slowest access was 14 ``reg_clk`` cycles (release 2.0: 5 to 7, and a mask access
racing bins up to 16).

Release 2.1 is commit c3c4fe4. Later commits change documents, run records and the pending row's reason text
only.

SRAM clock lead trim
--------------------

The trim after routing measures every SRAM's lead on extracted wires and sizes the clock leaf of any lead more
than 0.01 ns off its aim of 0.20 ns. On the layout of the first clean run it swung bank 0's leaf between two sizes
(0.160, 0.176, 0.158, 0.177 ns) and stopped after its last round 0.023 ns off, inside the flow's 0.03 ns window,
and the clock check of the final layout then read 0.168 ns. The release layout converged in one round, with every
lead within 0.009 ns of its aim in the flow and between 0.194 and 0.209 ns in the clock check. The trim has no
step finer than the leaf's cell sizes, which we list as an open item.

Not run
-------

Dynamic drop and electromigration, the DRC's extra rules and the stricter antenna deck, and the SRAMs' insides
were not run, as for release 2.0. Power is taken at the typical corner without glitches.
