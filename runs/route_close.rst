Closing the routed layout
=========================

These runs took the misses of the first routed run (see
`route_first.rst <route_first.rst>`_) out of the 13-bank layout. Each idea was
judged at the clock tree and global route before the design was routed in full.
The last run was built from the RTL with the register port's acknowledge fixed
and the decay moved into the scheduler, from synthesis on, and was signed off in
full.

Changes
-------

- Clock tree. The tree builder now gets 900 um between tree cells in place of
  200 um, and clock nets may use TopMetal1. Trial trees on the placement, judged
  at global route, gave these latest flop arrivals at the slow corner:

  .. list-table::
     :header-rows: 1

     * - Distance between tree cells
       - Clock layers
       - Levels
       - Latest arrival (ns)
     * - 200 um
       - Metal4, Metal5
       - 29
       - 3.93
     * - 600 um
       - Metal4, Metal5
       - 12
       - 2.36
     * - 900 um
       - Metal4, Metal5
       - 9
       - 1.99
     * - 900 um
       - Metal4 to TopMetal1
       - 8
       - 1.83

  With clocks on Metal4 and Metal5 alone, the routed tree overflowed one gcell
  edge at (1368, 612), where the clock trunk climbs past the top edge of bank 4.
  The SRAMs block Metal1 to Metal4, so no vertical clock layer crossed them.
  TopMetal1 does, and that overflow went with it.
- Ports. Every port that switches gets a buffer of its own, held with
  ``set_dont_touch``. ``scan_en``, which the functional constraints hold
  constant, gets the root buffer of its own tree at the pin.
- Fanout trees. ``scan_en`` (4,275 loads) and the core reset behind the
  test-mode mux (437 loads, 10 of them inverted) are stripped of their chains
  of buffers and inverters and rebuilt as trees of clusters of at most eight
  loads: 5 levels for ``scan_en``, 3 for the reset.
- Timing in a fresh session. Every session that reads a routed database hands
  its extraction to the timer through a SPEF file, the clock check and the
  timing views included. The finishing stage repairs on the routed database
  only where that timing misses, and in the last run it found nothing to
  repair (setup +1.035 ns, hold +0.073 ns).
- SRAM clock buffers. Their output nets were named like the buffers
  themselves, so a SPEF reader took the nets' inner nodes for pins of the
  buffers and dropped them (60 warnings). The nets now have names of their own.
- Slew. Repair keeps every slew a fifth under its limit, after placement and
  again on the global routes. The nets between the two channels of a pair go
  round the SRAMs: a readout tap that placement saw 580 um from its gather gate
  routed at 1,410 um from an ``sg13g2_a22oi_1``, and reached 2.493 ns at the
  slow corner against a limit of 2.507 ns. The worst slew at the slow corner is
  now 0.322 ns, on an SRAM pin.
- Metal1 fill. A pass of 1.6 x 2.2 um rectangles on the rows' own pitch puts
  one rectangle between the rails of each row wherever a filler cell leaves
  room, about 173,000 of them.
- The picture of the finished layout is drawn without the GUI, and make fails
  if it is missing.

Results
-------

Timing, electrical limits, DRC and LVS are sign-off's on the final DEF and GDS.
The clock figures are the project's clock check, on extracted wires, over every
sink including the 14 SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - Item
     - First routed run
     - Signed-off layout
   * - Setup, slow corner, func / shift
     - +0.961 / +7.213 ns
     - +0.976 / +7.186 ns
   * - Hold, fast corner, func / shift
     - +0.063 / +0.063 ns
     - +0.050 / +0.050 ns
   * - Recovery, slow corner
     - +1.28 ns
     - +2.10 ns
   * - ``clk`` insertion, slow / typical / fast
     - 3.365 ns / not run / not run
     - 1.602 / 1.058 / 0.735 ns
   * - ``clk`` skew, slow / typical / fast
     - 0.680 ns / not run / not run
     - 0.427 / 0.299 / 0.210 ns
   * - ``clk`` mean arrival at the slow corner (sign-off)
     - 3.290 ns
     - 1.591 ns
   * - Clock-pin slew at typical (sign-off)
     - 55 ps
     - 54 ps
   * - ``clk`` tree
     - 960 buffers, 22 levels
     - 792 buffers, 8 levels
   * - Ports without a buffer
     - 129
     - 0
   * - Global-route overflow, first route / after repair
     - 1 / 1 track on 1 gcell edge
     - 2 / 1 tracks on 2 / 1 gcell edges
   * - Detailed-route and antenna violations
     - 0, 0
     - 0, 0
   * - Hold cells on SRAM inputs, of all hold cells
     - 1,535 of 1,907
     - 901 of 1,033
   * - Decap
     - not run
     - 2,965 cells, 6.00% of the standard-cell area
   * - Spares
     - not run
     - 90 groups, 360 cells (0.92%), farthest flop 137.2 um
   * - Metal1 density
     - 33.42%
     - 43.42%
   * - DRC, LVS
     - not run
     - TM2.c only, clean
   * - Cells after routing (no fill or decap)
     - 40,531, 611,520 um2, 56.9%
     - 39,109, 601,896 um2, 56.7%

From the clock check of the signed-off layout::

    PASS clk slow: 4186 sinks (14 macro), insertion 1.602 ns at
      g_bank[4].u_bank.bank_read_data[63]$_DFF_P_/CLK, earliest 1.175 ns at
      u_mask_trigger.u_sram.u_macro/A_CLK, skew 0.427 ns (limits 3.0, 0.6)

From sign-off's DRC::

    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

TopMetal2 belongs to the chip grid by the specification and holds nothing of
the block, fill included. Every other density rule passes: Activ 36.94%,
GatPoly 19.10%, Metal1 to Metal5 43.42%, 38.48%, 40.42%, 46.50% and 50.16%,
and TopMetal1 39.62%.

The SRAM clocks were aimed 0.15 ns ahead of the flops around them, by estimate.
Extracted, the mask SRAM comes 0.43 ns ahead of the latest flop at the slow
corner, which sets the skew. Its read path gains by it, and its hold cells pay.

The hold cells on SRAM inputs come to 901, at the low end of the 900 to 1,800
that the design review foresaw for the DIN and A_ADDR hold budget (R9). The
tree is 1.7 ns shorter than in the first run, so the clock derates take less
hold margin.

The full sign-off of the layout before the last one, on the earlier RTL,
passed DRC but for TM2.c, LVS, routing and timing. Its rtl check found 69
registers whose next state differed from the RTL, and the testbench failed on
the register port's acknowledge, because the RTL had changed after that run's
synthesis. The last run was built again from synthesis, and both pass.

Global-route overflow
---------------------

On the earlier RTL the routed layout had no overflow. On the last RTL the
router leaves two gcell edges over their adjusted capacity by one track at the
first route, and one after the repairs at global route, each with free tracks
left for the detailed router, which routes them with no violation. The edges
lie at (1958, 655) and (1274, 705) in the lower channels, under TopMetal1
straps, where the supply's stacked vias leave three vertical tracks to a gcell.
These trials did not clear them:

.. list-table::
   :header-rows: 1

   * - Trial
     - Edges over, first route / after repair
   * - Adjustments as placed (Metal2 0.65, Metal4 0.15)
     - 2 / 1
   * - Metal2 0.60
     - 1 / 1
   * - TopMetal1 0
     - 46 / 45
   * - Metal2 0.55, Metal4 0.10
     - 0 / 1, also after five more updates
   * - Metal2 0.55, Metal4 0.10, full route after the repairs
     - 0 / 2
   * - Metal2 0.45, Metal3 0.40, Metal4 0.10
     - 1 / 1, still at a capacity of 3

The capacity of these edges does not follow the Metal2 adjustment, so the
supply's vias, not the adjustment, set it. The flow keeps the adjustments of
placement, and the miss stands.

Checks of the checks
--------------------

- The clock check failed the first routed run (insertion 3.365 ns, skew 0.680
  ns).
- The decap check failed the clock-tree database, which holds no decap
  (``FAIL decap: 0 cells ... (least 5%)``).
- The spares check failed the detailed placement, which holds no spare group
  (``FAIL spares: no spare cell``).
- The repair of the finishing stage was run once on the routed database of the
  last run with its hold target raised from 0.03 to 0.09 ns. It added 952 hold
  cells, routed them with no violation, and read hold at +0.134 ns on the new
  extraction.

Not checked
-----------

Static IR drop and power did not run in the full sign-off, since the
configuration's workload entry names no run of the testbench. In a copy of the
configuration that names the run ``test=workload,seed=3``, both passed on the
last layout: 38.86 mW at the typical corner, and a static drop of 0.233% on VDD
and 0.273% on VSS from the twelve taps, against 1.6%. The kit's stricter
antenna deck was not run.
