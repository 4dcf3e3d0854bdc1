13-bank placement
=================

This run took the 13-bank netlist from synthesis to detailed placement in the
arrangement of the floorplan note: three columns of two facing pairs, and bank
12 alone at the south edge under the east column, mirrored with its pins up. The
RTL top still set ``NUM_BANKS = 12`` at the time, so make was given a copy of
the RTL with ``NUM_BANKS = 13`` as ``RTL_FILES``. The run is to be repeated from
``rtl/`` once its top says 13.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cells
     - 30,508 cells, 458,354 um2
   * - Core, die
     - 2,736.00 x 1,697.22 um, 2,776.32 x 1,742.58 um
   * - Starting utilization
     - 52.96%
   * - South band, band above the lone bank, spines
     - 381.86 um, 170.52 um, 151.28 um clear
   * - After detailed placement
     - 36,665 cells, 563,172 um2, 55.22%
   * - Setup WNS, TNS (func)
     - +0.747 ns, 0 (``clk`` would close at 7.59 ns)
   * - Setup WNS, TNS (shift)
     - +7.063 ns, 0
   * - Trial global route
     - 1 track over capacity on 1 gcell edge, 13.2% of all tracks used
   * - Flow checks, both modes
     - pass
   * - Floorplan check after scan stitching and after detailed placement
     - 0 misses

From the floorplan report::

    core 2736.00 x 1697.22 um, die 2776.32 x 1742.58 um
    synthesized cells 458544.2 um2, macros 2000819.7 um2, starting utilization 52.96%
    spines 151.28 um, south band 381.86 um
    band above the lone bank 170.52 um
    g_bank\[12\].u_bank.u_sram.u_macro            MX    1971.36     22.68   2755.84    214.02

From the floorplan check::

    ok    12 bank SRAMs in 3 columns of facing pairs, 1 alone
    ok    g_bank\[12\].u_bank.u_sram.u_macro MX, pins up
    ok    g_bank\[12\].u_bank.u_sram.u_macro at (1971.36, 22.68), on the south edge under the east column
    ok    g_bank\[12\].u_bank.u_sram.u_macro: 170.52 um of rows above it
    ok    218 ports on their edges and layers

The power grid script found every one of the 2,704 Metal4 supply pins of the
SRAMs under a Metal5 strap, the lone bank's included.

Use of the rows after detailed placement, by region:

.. list-table::
   :header-rows: 1

   * - Region
     - Cell area (um2)
     - Row use
   * - Lower channels, west, middle, east
     - 53,810, 63,479, 71,901
     - 34%, 40%, 45%
   * - Upper channels, west, middle, east
     - 50,145, 51,582, 50,112
     - 31%, 32%, 31%
   * - Spines above the south band
     - 787, 7,301
     - 0.4%, 3.5%
   * - South band, whole width
     - 214,056
     - 27%
   * - Band above the lone bank
     - 34,664
     - 26%

The channels hold their two banks' logic at the planned 40% or less, and the
lower east channel, nearest the readout gather, carries the most. The band above
the lone bank holds its bank's logic with room to spare.

SRAM input slews
----------------

With repair alone, A_DIN[34] of bank 7 was at its 0.595 ns slew limit, and 104
SRAM write-data pins were above 0.45 ns, with nothing left for the routed wire.
These are exactly the SRAM pins driven straight by sg13g2_a221oi_1, the
write-data mux at the end of the update loop: each lies 44 to 70 um (57 um on
average) from its gate, with a fanout of two (the pin and the forward
register). On the worst net the wire is 12.4 fF of the 18.5 fF load. The cell has
no larger size, and repair does not buffer these nets. The SRAM library also
measures slew between 30% and 70% of the swing with a derate of 0.5, where the
cells use 20% and 80%, so an edge of 0.45 ns at the gate reads 0.60 ns at the
pin. Driver size and wire length are the cause, not fanout.

The repair step now gives every SRAM signal input above 0.45 ns (three quarters
of the limit) a sg13g2_buf_2 of its own in front of the pin. The limit is the
SRAM library's own. On bank 7's A_DIN[34] the pin now sees 0.08 ns, and the
path is 0.18 ns longer, against over 4 ns of setup slack. The later delay cells
of the DIN hold budget gain the same 0.18 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Repair alone
     - SRAM inputs buffered
   * - SRAM inputs over 0.45 ns
     - 104 (all A_DIN)
     - 0
   * - Worst SRAM input slew
     - 0.600 ns, bank 7 A_DIN[34]
     - 0.303 ns, bank 5 A_ADDR[6]
   * - Slew violations
     - 1
     - 0
   * - Cells after detailed placement
     - 36,561
     - 36,665
   * - Setup WNS func / shift
     - +0.747 / +7.063 ns
     - +0.747 / +7.063 ns

Open items
----------

- ``scan_en`` is still a chain: 29 buffers and inverters in series from the
  north-edge port to the farthest scan enable, 7.52 ns after the port. Shift
  setup has 21.8 ns in hand there, but the chain's delay and spread are not
  controlled. It is to be replaced after the clock tree by a buffer tree
  clustered by location, at most eight loads a buffer, with its root at the
  port.
- The core reset after its synchronizer is a chain of 21 buffers to the flops
  of bank 11 in the north-east corner, 6.63 ns, which leaves 1.14 ns of
  recovery slack (3.29 ns at 12 banks). It wants the same kind of tree, rooted
  at the synchronizer near the middle of the south edge.
- The lone bank is the farthest SRAM from the taps (657 um from the tap line
  to its top edge). Its static drop must be read in the IR analysis.

Not checked
-----------

Hold, the clock tree, routing, DRC, static IR drop, the fast corner, the early
sign-off run and equivalence were not run on this placement. The setup figures
rest on ideal clocks and estimated wires.
