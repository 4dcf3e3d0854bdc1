SRAM clock lead trim by the clock check
=======================================

Each SRAM clock pin hangs on a leaf of one or two cells and must lead the earliest register of its own read data by
0.20 ns. The clock check fails a lead outside 0.17 to 0.23 ns at the slow corner. The finish stage trims every leaf
after routing. On the layout of 4634ee7 that trim swung bank 0's leaf between two sizes (0.160, 0.176, 0.158, 0.177
ns by the flow), stopped 0.023 ns off its aim, and the clock check then read 0.168 ns on the same layout. We ran
the new finish stage on the routed databases of 4634ee7 and of release 2.1 (c3c4fe4).

Cause
-----

The flow and the check extract the wires differently. The check script itself, run on 4634ee7's final DEF, gives
0.168 ns for bank 0 under the open timer and 0.177 ns under the router, which is the flow's figure. With the SPEF
files swapped, each tool gives the other's figures to 1 ps, so the timers agree and the extractions do not. Over
all nets the router's extraction has a median of 0.17 times the resistance of the check's, at 1.05 times the
capacitance. Bank 0's first leaf net, for example, has 97.5 ohm against 242.1 ohm. Loading one corner or two made
no difference: the flow's own lead figures with both corners loaded are the router's single-corner figures. The
stages after the trim did not move the leads either. On the release layout the check read every lead after the last
hold repair to the picosecond as it did in the final DEF with fill.

The swing came from the sizing itself. Each size was judged against the register that was earliest before the
change. Bank 0's feed also clocks 30 of its 64 read-data registers, ``bank_read_data[54]`` among them, so a larger
first cell makes those later, and ``bank_read_data[15]`` on another branch becomes the earliest. From the routed
``inv_4``/``inv_4`` leaf (0.158 ns) the sizing expected 0.199 ns for ``inv_16``/``inv_4`` over
``bank_read_data[54]``, but the lead over ``bank_read_data[15]`` was 0.178 ns. Going back, the sizing expected
0.198 ns and the routed lead was 0.158 ns again.

A smaller error came from legalization. A leaf cell put at the pin site stands in the halo, where the rows end, and
the strip beside it is full of hold cells. On 4634ee7, bank 1's ``buf_4`` and ``buf_8`` were moved by 12 and 13 um
to different free sites, which changed the lead by 8 ps against its forecast.

Fix
---

- The trim runs the clock check itself (``SRAM_LEAD_CHECK`` in ``flow/backend.mk``) on a DEF of the database and
  takes each lead from the check's report line. The check keeps its SPEF where ``CHECK_SPEF`` is set, and the
  flow reads it back to time new sizes on the check's own extraction. The check's bar and method are unchanged.
- Candidates are sizes of the present cells, placed where they stand, and the places of each cell at nine points
  on the line from its feed to the pin site, each at the nearest free site, where legalization leaves it. A move
  of 10 um changes the lead by about 1 to 2 ps. Moves are timed on estimates and given the measured lead plus the
  estimated change. When no candidate comes within 0.01 ns, a leaf from another net of the same tree is tried. It
  is forecast from the check's arrival at that net and at the earliest register, plus the estimate of the leaf
  alone. No delay cell is used.
- Every size is judged against the earliest of all the SRAM's read-data registers again (``size_leaf``). The tree
  builder uses the same procedure, so a clean build's clock tree will differ from the layouts below.
- Only the nets whose pins moved are routed again, so the feed of a leaf whose first cell stays is not rerouted.
- A state that was measured is never proposed again, and a candidate must be forecast nearer to the aim than the
  present lead. After the last round every leaf goes back to the best state measured for it. There are three
  rounds at most.
- The trim runs before the routed repairs and again after the last hold repair. In the second trim a change is
  taken back if the hold slack at its SRAM's inputs, fast corner and every scene, falls below the routed hold
  margin (0.07 ns) and below its value before the change. That SRAM is then left alone.
- The final DEF, with fill, is measured by the check once more. ``11_clock_tree.rpt`` lists both figures, and a
  lead outside 0.17 to 0.23 ns stops the stage.

Results
-------

Each run took the build folder of its commit and ran ``make THREADS=4 -o build/density_engine/10_route.odb
finish``, then ``make -o build/density_engine/10_route.odb check-clocks`` (``-o`` keeps make from rebuilding the
earlier stages, whose shared inputs changed). For 4634ee7 we used its own sources with the changed flow files.
Leads are in ns at the slow corner. "Before" is the earlier build's own final DEF, read by the check
(``checks/clock_tree_slow.log``). "Start" is the check on 10_route, the first measurement of the new stage. "After"
is ``make check-clocks`` on the new final DEF.

.. list-table:: Layout of 4634ee7
   :header-rows: 1

   * - SRAM
     - Before, flow
     - Before, check
     - Start
     - After
     - Leaf after
   * - bank 0
     - 0.177
     - **0.168**
     - 0.161
     - 0.204
     - ``buf_8``, ``buf_4`` from ``clknet_0__00903_`` (new feed)
   * - bank 1
     - 0.185
     - 0.184
     - 0.184
     - 0.199
     - ``inv_8``, ``inv_4`` from ``clknet_1_0_0__00904_`` (new shape)
   * - bank 2
     - 0.205
     - 0.204
     - 0.208
     - 0.208
     - unchanged
   * - bank 3
     - 0.194
     - 0.194
     - 0.195
     - 0.194
     - unchanged
   * - bank 4
     - 0.196
     - 0.197
     - 0.197
     - 0.197
     - unchanged
   * - bank 5
     - 0.195
     - 0.192
     - 0.192
     - 0.192
     - unchanged
   * - bank 6
     - 0.209
     - 0.213
     - 0.213
     - 0.195
     - ``buf_2`` for ``buf_16``
   * - bank 7
     - 0.199
     - 0.205
     - 0.205
     - 0.205
     - unchanged
   * - bank 8
     - 0.200
     - 0.197
     - 0.209
     - 0.209
     - unchanged
   * - bank 9
     - 0.206
     - 0.206
     - 0.206
     - 0.206
     - unchanged
   * - bank 10
     - 0.200
     - 0.206
     - 0.206
     - 0.206
     - unchanged
   * - bank 11
     - 0.196
     - 0.190
     - 0.190
     - 0.190
     - unchanged
   * - bank 12
     - 0.204
     - 0.205
     - 0.205
     - 0.205
     - unchanged
   * - mask
     - 0.211
     - 0.209
     - 0.208
     - 0.209
     - unchanged

.. list-table:: Release layout (c3c4fe4)
   :header-rows: 1

   * - SRAM
     - Before, flow
     - Before, check
     - Start
     - After
     - Leaf after
   * - bank 0
     - 0.209
     - 0.208
     - 0.209
     - 0.208
     - unchanged
   * - bank 1
     - 0.196
     - 0.194
     - 0.214
     - 0.198
     - ``inv_1``, ``inv_8`` from ``clknet_1_1_0__00904_``
   * - bank 2
     - 0.201
     - 0.202
     - 0.202
     - 0.202
     - unchanged
   * - bank 3
     - 0.197
     - 0.197
     - 0.197
     - 0.197
     - unchanged
   * - bank 4
     - 0.203
     - 0.205
     - 0.205
     - 0.205
     - unchanged
   * - bank 5
     - 0.197
     - 0.198
     - 0.211
     - 0.194
     - ``buf_1``
   * - bank 6
     - 0.202
     - 0.199
     - 0.199
     - 0.199
     - unchanged
   * - bank 7
     - 0.206
     - 0.204
     - 0.210
     - 0.210
     - unchanged
   * - bank 8
     - 0.205
     - 0.203
     - 0.203
     - 0.203
     - unchanged
   * - bank 9
     - 0.195
     - 0.195
     - 0.212
     - 0.198
     - ``buf_16``
   * - bank 10
     - 0.208
     - 0.209
     - 0.209
     - 0.209
     - unchanged
   * - bank 11
     - 0.206
     - 0.207
     - 0.187
     - 0.208
     - ``buf_8`` at a new place
   * - bank 12
     - 0.199
     - 0.199
     - 0.232
     - 0.202
     - ``inv_16``, ``inv_8``
   * - mask
     - 0.198
     - 0.201
     - 0.218
     - 0.200
     - ``inv_2``, ``inv_4`` from ``clknet_leaf_18_clk``

"Unchanged" means unchanged from 10_route. Every SRAM ends between 0.190 and 0.209 ns on 4634ee7 and between 0.194
and 0.210 ns on the release layout, within 0.01 ns of the aim. Both layouts converged in the first trim after two
rounds of changes, and the second trim found nothing to do. From the log of 4634ee7::

    SRAM clock leads by the clock check, first round 0: 3 of 14 outside 0.200 +/- 0.010 ns, worst 0.039 ns off
    SRAM clock g_bank[0].u_bank.u_sram.u_macro: lead 0.161 ns, now sg13g2_buf_2 at (443.1, 678.6) and sg13g2_buf_1 at (406.7, 636.9) from clknet_0__00903_ for 0.201 ns
    SRAM clock g_bank[1].u_bank.u_sram.u_macro: lead 0.184 ns, now sg13g2_inv_8 at (343.7, 833.3) and sg13g2_inv_4 at (343.7, 833.3) from clknet_1_0_0__00904_ for 0.200 ns
    SRAM clock leads by the clock check, first round 1: 1 of 14 outside 0.200 +/- 0.010 ns, worst 0.011 ns off
    SRAM clock g_bank[0].u_bank.u_sram.u_macro: lead 0.189 ns, now sg13g2_buf_8 at (445.4, 676.6) and sg13g2_buf_4 at (433.9, 669.1) from clknet_0__00903_ for 0.200 ns
    SRAM clock leads by the clock check, first round 2: 0 of 14 outside 0.200 +/- 0.010 ns, worst 0.010 ns off
    SRAM clock leads by the clock check, last round 0: 0 of 14 outside 0.200 +/- 0.010 ns, worst 0.010 ns off

``make check-clocks`` passes at all three corners on both layouts. The skew at the slow corner is 0.393 ns on
4634ee7 and 0.400 ns on the release layout, against 0.393 and 0.402 ns before.

Routed timing and hold
----------------------

These figures come from the flow's own reports (``11_routed_timing.rpt``, ``11_finish_timing.rpt``), on the
router's extraction. They are not sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4634ee7 before
     - 4634ee7 after
     - Release before
     - Release after
   * - Setup, worst over both corners and modes
     - +0.210 ns
     - +0.224 ns
     - +0.185 ns
     - +0.219 ns
   * - Hold, worst
     - +0.109 ns
     - +0.109 ns
     - +0.071 ns
     - +0.071 ns
   * - Hold at the mask SRAM's inputs, flow
     - +0.164 ns (``A_DIN[12]``)
     - +0.164 ns
     - +0.080 ns (``A_DIN[7]``)
     - +0.080 ns
   * - Hold at the mask SRAM's inputs, fast corner alone, check's extraction
     - +0.164 ns
     - +0.164 ns
     - +0.069 ns
     - +0.068 ns
   * - Hold cells on SRAM inputs
     - 1,055 of 1,333
     - 1,031 of 1,307
     - 897 of 1,016
     - 897 of 1,016
   * - Design area
     - 2,593,430 um2
     - 2,593,183 um2
     - 2,589,124 um2
     - 2,589,108 um2

The fourth row loads the fast views alone, extracts as the clock check does and times the functional constraints. It
is a cross-check and not sign-off's method, which read +0.058 ns on the release layout. The mask SRAM's lead on the
release layout is 0.200 ns after, against 0.201 ns before, so its hold moved by less than 1 ps. The final detailed
routes end with no violations.

The hold guard did not act in these runs, because the second trim made no change. We tried it on the release layout
with the first trim left out, so that the second trim had six leads to mend after the hold repair. At the routed
hold margin of 0.07 ns every change was kept, the mask SRAM's inputs going from 0.088 to 0.081 ns. With the floor
raised to 0.09 ns for the trial, the guard took back two changes, and the trim ended with bank 5 at 0.211 ns and
the mask SRAM at 0.217 ns::

    SRAM clock g_bank[5].u_bank.u_sram.u_macro: hold at its inputs 0.088 ns, 0.108 ns before the change, floor 0.090 ns, change taken back
    SRAM clock u_mask_trigger.u_sram.u_macro: hold at its inputs 0.081 ns, 0.088 ns before the change, floor 0.090 ns, change taken back

That trial also shows what a late trim costs. With no repair after it, setup fell from +0.215 to +0.192 ns
as leads of up to 0.232 ns came down to about 0.20 ns. The first trim, before the repairs, avoids this.

Run time
--------

The finish stage took 188 s on the release layout and 206 s on 4634ee7 at four threads, against 14 s and 23 s
before at eight. Five runs of the clock check, of 25 to 33 s each, take most of that. ``make check-clocks`` took
94 s for the three corners.

Not run
-------

We ran no sign-off, no GDS, fill, views or hand-off of the new databases, and no clean build from the first stage.
A clean build will build its clock tree with the corrected sizing and so give other leaves than those above.
``make test-cases`` passes on the release layout, with the early-clock case failing the check on bank 5 alone as
it should, and that case needed no change. Leads are forecast on estimates for moves and new feeds, and a forecast
was up to 14 ps off (the mask SRAM of the release layout, 0.198 forecast and 0.212 measured). The measured rounds
and the return to the best state cover this. Two leaves that are mended in one round could be forecast on the same
free site, and legalization would then move one of them. This was not seen.
