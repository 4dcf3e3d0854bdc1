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
     - gatesim failed on the final netlist, 14 of 24 items: every bench run but two read wrong decay counts in
       lanes 1 to 3 of bank 6 when started from the second random state; every other check that had ended
       passed, and the run was stopped
   * - Release run
     - RELEASE_RUN
     - RELEASE_RESULT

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

RELEASE_FIGURES

Not run
-------

Dynamic drop and electromigration, the DRC's extra rules and the stricter antenna deck, and the SRAMs' insides
were not run, as for release 2.0. Power is taken at the typical corner without glitches.
