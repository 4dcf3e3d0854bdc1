First routed run
================

This run took the 13-bank placement through the clock tree, routing and
finishing to a filled GDS and the hand-off views, with the back-end scripts as
first written. The router reported no detailed-route violation and no antenna
violation, and its own last timing report met setup and hold. The layout still
missed four targets, and two of its own checks read the wrong figures.

Results
-------

Timing is sign-off's (``--only slack,electrical,clocks``) on the final DEF.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Setup, slow corner
     - +0.961 ns (SRAM DOUT to the read-data register)
   * - Hold, fast corner
     - +0.063 ns
   * - ``clk`` mean arrival, slow / typical / fast
     - 3.290 / 2.057 / 1.374 ns
   * - ``clk`` tree
     - 960 buffers, 22 levels
   * - Clock check, slow, extracted wires
     - insertion 3.365 ns, skew 0.680 ns over 4,185 sinks (limits 3.0 and 0.6)
   * - Electrical
     - fails ``port_buffers``: 129 ports meet logic with no buffer
   * - Global route
     - 1 track over capacity on 1 gcell edge
   * - Detailed route
     - 0 violations, 0 antenna violations
   * - Hold cells on SRAM inputs
     - 1,535 of 1,907 hold cells, 644 of them from the routed-hold loop
   * - Cells after routing
     - 40,531 cells, 611,520 um2 (no fill or decap), 56.9%
   * - Metal1 density
     - 33.42%, under the 35% of rule M1.j

Clock tree
----------

The tree builder was allowed 200 um between tree cells. From the clock pin at
the middle of the south edge the farthest banks lie about 2,800 um away, so the
tree grew 22 levels of mostly two-way branches, and the gated branches were then
padded to match the deepest one. The latest sink of bank 1 was reached through
16 buffers before its clock gate, 9 of them standing within 250 um of each
other::

    clkbuf_leaf_20__00880_   sg13g2_buf_4   ( 697.4,  808.9)  3.527 ns
    clkbuf_0__00880_         sg13g2_buf_16  ( 511.2,  824.0)  3.043 ns
    g_bank[1] clock gate     sg13g2_slgcp_1 ( 496.3,  820.3)  2.876 ns
    clkbuf_13_2_0_clk        sg13g2_buf_8   ( 479.5,  839.2)  2.108 ns
    clkbuf_7_0_0_clk         sg13g2_buf_4   ( 579.8,  793.8)  1.332 ns
    clkbuf_0_clk             sg13g2_buf_16  (1366.6,  310.0)  0.222 ns

The clock check read 2.707 ns and a skew of 0.618 ns on the same layout. It ran
``extract_parasitics`` but never handed the result to the timer, so every net
was timed without its wire. Once it read the extraction through a SPEF file it
gave 3.365 ns, in line with sign-off's mean arrival of 3.290 ns.

Timing in a fresh session
-------------------------

The finishing stage re-checked hold in a session of its own and found 591
inputs under 0.03 ns, the worst at -0.23 ns on SRAM data inputs. That session
had also never read its extraction, which the timer sees only through a SPEF
file, so nets had no wire load and early paths came out fast. The loop then put 644
delay cells in front of inputs that sign-off finds with hold to spare. The
router's own session, which had its estimates, was right.

Other misses
------------

- Ports. Placement repair buffers inputs only where a net breaks a limit, and
  no step buffered the outputs, so 129 ports were wired straight to flops or
  logic.
- Overflow. One gcell edge at (1958, 727), at the east spine, was one track
  over its adjusted capacity.
- ``scan_en`` and the core reset were still the chains of 29 and 21 repeaters
  that placement repair built. Recovery at the slow corner was +1.28 ns.
- The picture of the finished layout was not written (GUI-0078), and make did
  not notice.
- Metal1 fill went only into open areas and between cells, where filler cells
  leave their interiors free of Metal1.

Not checked
-----------

DRC, LVS, static IR drop and power were not run. TopMetal2 holds no fill, since
it belongs to the chip grid by the specification, so rule TM2.c (25%) fails by
design.
