Supply vias and the last global-route overflow
===============================================

The signed-off layout of the routing close record left one gcell edge over its
capacity after the repairs at global route, and two at the first route. Both
lay in the lower channels under a TopMetal1 strap, and six trials of layer
adjustments did not move them (`route_close.rst <route_close.rst>`_).

Cause
-----

The rails reach the TopMetal1 straps through a stack of vias at every row.
The grid generator sized each stack to the whole crossing of rail and strap:
one row of 14 cuts from Metal1 to Metal5, and 6 TopVia1 cuts, 6 um wide. With
one such stack every 3.78 um up the strap, Metal2 and Metal4 have no free
vertical track under the 6 um strap, and a 7.2 um gcell that holds one keeps
three vertical tracks. From the router's report of the first route::

    violation type: Vertical congestion
        comment: capacity:3 usage:4 congestion:1
        bbox = (1958.4000, 655.2000) - (1965.6000, 662.4000) on Layer -
    violation type: Vertical congestion
        comment: capacity:3 usage:4 congestion:1
        bbox = (1274.4000, 705.6000) - (1281.6000, 712.8000) on Layer -

Both boxes lie on a strap: 1958.56 to 1964.56 um is the VDD strap of pair 17
and 1274.48 to 1280.48 um the VSS strap of pair 11. The layer adjustments set
the share of each track that the router keeps back, but the tracks under the
stacks are gone before any adjustment, so no trial changed the capacity of
these edges.

Fix
---

The power-grid stage now limits the stack from a rail to a strap to two cut
columns (``rail_via_columns`` in the settings). Each stack then takes about
0.6 um of Metal2 and Metal4 in the middle of the strap, and the tracks on
either side stay free. The TopMetal1 straps, the Metal5 tap line, the SRAM
grids, the ring and the six taps per net are unchanged, and placement and the
clock tree are identical to the earlier run, cell for cell. Only routing sees
the change.

The route stage now stops if either global route, the first or the one after
the repairs, leaves a gcell edge over its capacity. With the old stacks
(``rail_via_columns`` of 14, the grid generator's own choice here) it stopped
on the first route::

    Error: route.tcl, 193 global route overflow on 2 gcell edges, see build/density_engine/reports/10_congestion.rpt

Results
-------

Router figures are those of the route stage's first global route. The static
drop is sign-off's, on the workload's power, from the six taps of each net. The
sign-off verdict of this layout is in the clean sign-off record of the closure.

.. list-table::
   :header-rows: 1

   * - Item
     - Stacks of 14 cuts
     - Stacks of 2 cuts
   * - Vias per rail crossing, Via1 to Via4 / TopVia1
     - 14 / 6
     - 2 / 2
   * - Metal2 / Metal4 capacity (router resources)
     - 242,531 / 575,405
     - 260,089 / 620,497
   * - Over-capacity gcell edges, first route / after repair
     - 2 / 1
     - 0 / 0
   * - Tightest area of the first route
     - 88% at (1944.0, 720.0)
     - 88% at (1742.4, 504.0)
   * - Detailed-route and antenna violations
     - 0, 0
     - 0, 0
   * - Static drop, VDD / VSS (limit 1.6%)
     - 0.233% / 0.273%
     - 0.35% / 0.39%

The fewer cuts raise the resistance from each rail to its strap, and the
drop rises by about half, still a quarter of the limit.

Timing after the change
-----------------------

Routed on the narrower stacks and repaired as before, sign-off read setup at
+0.938 ns in ``func``, +7.184 ns in ``shift`` and hold at +0.047 ns, all a
little under the signed-off layout (+0.976, +7.186 and +0.050 ns). Placement
and the tree are the same, so the change comes from the new wires. The
finishing stage now repairs the routed database to margins that allow for the
difference between the router's timer and sign-off's: setup to 1.05 ns, hold to
0.07 ns, and SRAM inputs to 0.08 ns as before. The router's timer read setup
+0.981 ns and hold +0.067 ns before that repair, and +1.055 and +0.109 ns after
it.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Signed-off layout
     - Narrow stacks, old repair
     - Narrow stacks, routed margins
   * - Setup, ``func``, slow
     - +0.976 ns
     - +0.938 ns
     - +0.986 ns
   * - Setup, ``shift``, slow
     - +7.186 ns
     - +7.184 ns
     - +7.184 ns
   * - Hold, fast
     - +0.050 ns
     - +0.047 ns
     - +0.100 ns
   * - Hold cells on SRAM inputs, of all hold cells
     - 901 of 1,033
     - 901 of 1,034
     - 1,121 of 1,352

The worst ``shift`` path is a register-port crossing, from
``u_register_port.held_wdata[19]`` to ``u_register_port.access_write_data[19]``,
three cells and 0.83 ns long against its 8.333 ns bound. It is 2 ps slower on
the new wires. A repair of that mode alone, aimed at 7.25 ns, found no move
worth its cost (RSZ-9933), and we left it. This is the one figure that stays
under the signed-off layout.

An earlier trial with the routed hold margin at 0.08 ns and 0.05 ns more at the
SRAMs gave hold +0.116 ns but 1,793 hold cells on SRAM inputs, at the top of
the 900 to 1,800 that the plan allowed, so the SRAM inputs were held to their
old 0.08 ns.
