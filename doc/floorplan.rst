Floorplan
=========

The engine is placed flat in a landscape core of 2,736.00 x 1,697.22 um. Twelve
of the 13 bank SRAMs stand in three columns of two facing pairs in the north of
the core, and the thirteenth stands alone at the south edge under the east
column. Everything that is not a bank lies in the south band below the columns,
in data-flow order from the FFT input at the west edge to the readout and
trigger at the east edge.

.. image:: images/placement.png
   :width: 100%

All coordinates below are die coordinates in um. The core's lower left corner
is at (20.16, 22.68).

Outline
-------

We size the core from the first 13-bank synthesis at the specification's 53%
starting utilization and 1.6:1 aspect.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bank SRAMs
     - 13 x 784.48 x 191.34 = 1,951,331 um2
   * - Mask SRAM
     - 416.64 x 118.78 = 49,488 um2
   * - Synthesized cells
     - 30,508 cells, 458,354 um2
   * - Core area at 53%
     - (2,000,820 + 458,354) / 0.53 = 4,639,951 um2
   * - Ideal core at 1.6:1
     - 2,724.7 x 1,702.9 um
   * - Core
     - 2,736.00 x 1,697.22 um (449 rows of 3.78 um), aspect 1.612
   * - Die
     - 2,776.32 x 1,742.58 um (margins 20.16 um east and west, 22.68 um north and south)
   * - Starting utilization
     - 52.96%

The core width is rounded up so that the die is a whole number of 11.52 um steps
(24 sites), which puts every sixth of the die width on a site for the supply
taps. The height is then rounded to whole rows. The margins hold the supply
ring.

Bank arrangement
----------------

Each column is two facing pairs, flush with the north edge. In a pair the lower
SRAM is mirrored (MX, pins up) and the upper one unrotated (R0, pins down), so
that both pin edges face a shared logic channel. The two pairs of a column stand
back to back. The west and east columns are flush with the core's west and east
edges, and the spines are what is left of the width.

The bank number is read from the instance name (``g_bank[n]``). Banks 0 to 3 are
the west column, 4 to 7 the middle one and 8 to 11 the east one, numbered up
each column. Bank 12, the only one beyond the pairs, is the lone bank.

The lone bank has no partner. It stands flush with the south edge of the core
under the east column (at x = 1,971.36), mirrored so that its pins face up into
the band above it. That band holds its own bank logic, next to the readout
gather and output FIFO in the east of the south band, so its readout tap is
short. The band must hold at least one bank's logic, which half a pair channel
(125 um) does; it is 170.52 um high.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Pair channel
     - between the facing SRAMs of a pair
     - 250 um (210 um of rows inside the halos)
   * - Gap between pairs
     - back to back, inside the overlapping halos
     - 30 um, no rows
   * - Stack
     - 2 x (2 x 191.34 + 250 + 30) - 30
     - 1,295.36 um
   * - Stack bottom
     - 1,697.22 - 1,295.36 above the core's south edge
     - 401.86 um (y = 424.54)
   * - South band
     - stack bottom less one halo
     - 381.86 um
   * - Spines
     - (2,736.00 - 3 x 784.48) / 2, less two halos
     - 191.28 um, 151.28 um clear
   * - Lone bank
     - flush with the south edge, under the east column
     - y = 22.68 to 214.02
   * - Band above the lone bank
     - south band less the lone bank and its halo
     - 381.86 - 191.34 - 20 = 170.52 um
   * - Mask SRAM
     - under the east end of the west column, pins up, 100 um of rows between its halo and the banks' halo
     - x = 387.84 to 804.48, y = 165.76 to 284.54

Every SRAM has a 20 um halo. Its rows are cut and a hard placement blockage
covers it. The spines above the south band take cells at 40% density at most,
so that the request buses up from the south band and the readout data down to
it keep their tracks.

The route stage draws a ring of Metal1 routing blockage, 0.3 um wide, around
every SRAM (``macro_metal1_guard`` in ``flow/settings.tcl``), in both designs.
The router spaces its wires from a macro's Metal1 obstruction by the narrow-wire
rule, 0.18 um, but the SRAMs' own Metal1 runs wide along their edges, where the
kit's rule M1.e wants 0.22 um. Without the ring the base's first release 3.2
layout had one Metal1 wire 0.18 um from bank 8's edge (runs/, the release 3.2
record). The sign-off's DRC checks M1.e on every run.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
   * - ``fft_*``
     - west
     - y = 22.68 to 404.54, the south band
   * - ``bmp_*``, ``trig_*``
     - east
     - y = 234.02 to 404.54, the band above the lone bank
   * - ``reg_*``
     - south
     - x = 20.16 to 1,368.16, the west half
   * - ``clk``, ``rst_n``
     - south
     - x = 1,388.16 and 1,398.16, the middle
   * - ``test_mode``, ``scan_en``, ``scan_in*``, ``scan_out*``
     - north
     - release 1.1's places

The readout and trigger pins stay above the lone bank's halo, because the bank
reaches the east edge of the core below it. The clock and reset pins keep the
middle of the south edge, since the lone bank's halo begins at x = 1,951.68, 553
um east of them.

From release 2.0 on, the floorplan places every signal pin at its shape in
release 1.1's abstract (``flow/abstract_1_1.txt``), so that the block keeps its
place in the chip's floorplan whatever the netlist. It stops on a port that the
abstract lacks. The spans above are the rules that those shapes meet. The first
layout at 135 MHz still placed pins by region, and 203 of its port shapes
differed from release 1.1's. Scan stitching used to move each scan port above
the first or last flop of its chain. It now leaves the ports where the
floorplan puts them, so a chain may start or end some way from its port.

Power grid and taps
-------------------

- VDD and VSS, with each SRAM's VDDARRAY! on VDD.
- A Metal5 and TopMetal1 ring, 5 um wide, 2 um apart, 3 um outside the core.
- Metal1 followpins on every row.
- TopMetal1 straps, 6 um wide and 4 um apart, in pairs centred on every 24th of
  the die width (115.68 um).
- A via stack from each followpin to each strap it crosses, two cuts wide at
  every level. A stack as wide as the strap would take every Metal2 and Metal4
  track under it, because there is one in each row, and the gcells under the
  straps would keep three vertical tracks. The static drop leaves room for the
  fewer cuts.
- Metal5 straps, 3 um wide at a 20 um pitch, over every SRAM, and 6 um wide
  within 60 um of the tap line. They cross each of the SRAMs' Metal4 supply
  pins (2,704 of them, the lone bank's among them), and the power grid script
  stops if one of these pins has no via up to a strap of its net. Every tap
  stands over a bank, so a tap's current turns sideways in these straps next
  to the tap line. Until release 3.1 all were 3 um wide, and the strap beside
  a tap carried up to 1.09 times (base) and 1.40 times (derivative) its average
  DC limit at 125 C at 1.25 times the peak power (runs/, the release 3.1
  record). Straps of 6 um over the whole of every bank met the limit, but the
  router then left TopMetal1 spacing faults over the banks, where signals that
  cross a bank on TopMetal1 jog on Metal5 between the straps, and the antenna
  repair that follows detailed routing did not run. The wide straps therefore
  stand only in the band where the current crowds.
- A Metal5 pair (two 12 um straps, 4 um apart) along the tap line between the
  SRAMs, which ties the TopMetal1 straps together. The rows within 4 um of it
  are removed.

The chip grid feeds each net at six taps on the tap line at mid-height (y =
871.29), at x = (i + 0.5) W / 6 with W = 2,776.32. The block's supply pins are
10 um TopMetal1 shapes on the strap pair nearest each tap.

.. list-table::
   :header-rows: 1

   * - Tap
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - VDD x
     - 226.36
     - 689.08
     - 1,151.80
     - 1,614.52
     - 2,077.24
     - 2,539.96
   * - VSS x
     - 236.36
     - 699.08
     - 1,161.80
     - 1,624.52
     - 2,087.24
     - 2,549.96

The lone bank needs no grid of its own. It is fed through the TopMetal1 straps
that cross it, whose nearest taps (x = 2,077 and 2,540) lie about 660 um north
of its top edge. Even so, the worst drop of the release 3.2 run lies at bank
11's read-data registers, not at the lone bank (integration notes, Power and
static drop).

Tie cells
---------

The tie cells are placed by the flow after global placement, and no buffer
stands between a tie cell and its loads.

- Cells. The flops without a functional reset take their reset pin from a tie
  cell among their neighbours. Pins are grouped by distance, at most 8 to a tie
  cell and within 150 um of the group's first pin, and two pins on either side
  of an SRAM never share a tie. The tie cell stands at the middle of its group.
- SRAMs. The tied pins of a macro (``A_DLY``, ``A_BM`` and the ``A_BIST_*``
  inputs) are grouped by value along the pin edge, at most 8 consecutive pins
  within 80 um, which is eight bit slices of 11.24 um for ``A_BM`` or four for
  the two BIST inputs of a slice. Each tie cell stands just outside the 20 um
  halo, under the middle of its pins.
- The tie nets are marked so that no later repair buffers them. The spare
  groups keep their own tie cells.
- Spare groups. The route stage places a group on a 180 um grid wherever a
  flop lies in the square, and another at any flop left farther than 140 um
  from every group. From release 3.2 a group holds a NAND2
  (``sg13g2_nand2_2``), an inverter (``sg13g2_inv_2``) and a scan register
  with asynchronous reset (``sg13g2_sdfrbp_1``), whose eight inputs share one
  tie-low cell. The register's data, scan data, scan enable and clock are
  tied low and its reset held active, so it has no clock for timing and
  stands in no scan chain until an ECO connects it. It takes the place of
  the NOR2 of earlier releases, since a group with both would have 10 tied
  inputs, need a second tie cell and push the base past 1.5% of its logic
  cells. In the release 3.2 run the base has 93 groups, all free, and the
  derivative 88. The derivative's ECO ``eco1`` uses 15 spares of 9 groups (9 NAND2, 5
  inverters and the register ``spare_40_2``, listed in ``eco/plan.tsv``) and
  leaves 79 groups untouched.

Floorplan check
---------------

The floorplan check holds the placed design and the flow's settings to these
rules, each as a line of its report:

- starting utilization within 0.01 of 0.53, and a core aspect within 0.02 of 1.6;
- 20 um halos at least, each under a hard placement blockage, with no row and
  no legalized cell inside;
- three columns of facing pairs, the lower SRAM MX with pins up and the upper R0
  with pins down, 250 um channels and 30 um gaps;
- at most one lone bank, either MX with pins up, flush with the core's south
  edge under the east column, with at least 125 um of rows between its halo and
  the pairs' halo (the base), or R0 with pins down, flush with the core's north
  and east edges at the head of a column of its own, with at least 125 um of
  rows below it (the derivative);
- the mask SRAM with pins up in the south band;
- every port on its edge and span as in the table above, on TopMetal1 or below;
- six TopMetal1 supply pins per net at the taps, and nothing on TopMetal2;
- the scan chains, once stitched, with every functional register in exactly one
  chain and the free spare registers listed apart.

Derivative
----------

``density_engine_1k`` is placed flat in a landscape core of 3,461.76 x 2,150.82
um by the same rules. Its 1024-word bank SRAMs are 336.46 um tall, so a column
of two facing pairs is 1,875.84 um and the south band under it too low for a
bank. Banks 0 to 11 stand in three columns of facing pairs flush with the north
edge, as in the base, and bank 12 heads a fourth column at the east edge, pins
down, over the rows of its own logic, the readout gather, the output FIFO and the
trigger output registers. The south band holds the rest in data-flow order from
the FFT input at the west edge, with the mask SRAM under the east end of the
west column.

.. image:: images/placement_1k.png
   :width: 100%

The outline comes from the derivative's first synthesis and is frozen in
``flow/outline_1k.tcl``. The floorplan is the base's script with the settings of
``flow/settings_1k.tcl``, and the floorplan and scan check holds it as it holds
the base.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Bank SRAMs
     - 13 x 784.48 x 336.46
     - 3,431,300 um2
   * - Synthesized cells
     - first synthesis
     - 30,234 cells, 463,994 um2
   * - Core area at 53%
     - (3,480,789 + 463,994) / 0.53
     - 7,443,000 um2
   * - Core
     - width rounded up to whole 11.52 um die steps, height to whole rows
     - 3,461.76 x 2,150.82 um, aspect 1.610, starting utilization 52.98%
   * - Die
     - margins 20.16 um east and west, 22.68 um north and south
     - 3,502.08 x 2,196.18 um
   * - Stack of each pair column
     - 2 x (2 x 336.46 + 250 + 30) - 30
     - 1,875.84 um, bottom at y = 297.66
   * - Spines
     - (3,461.76 - 4 x 784.48) / 3
     - 107.84 um, 67.84 um clear of the halos
   * - South band
     - stack bottom less one halo
     - 254.98 um of rows
   * - Bank 12
     - flush with the north and east edges, R0, pins down
     - x = 2,697.12 to 3,481.60, y = 1,837.04 to 2,173.50
   * - Rows below bank 12
     - kept for its logic, the readout and the output registers
     - 500 um under its halo, y = 1,317.04 down to 1,817.04
   * - Open area
     - the rest of the east column down to the south band, rows cut, hard blockage
     - 784.80 x 1,039.38 um, y = 277.66 to 1,317.04
   * - Mask SRAM
     - pins up, 80 um of rows between its halo and the banks' halo
     - x = 387.84 to 804.48, y = 58.88 to 177.66

The base's 100 um of rows over the mask SRAM would put its halo 3.8 um below
the core, so the derivative keeps 80 um.

The east column under bank 12 is far larger than its logic needs. With rows
there it held only filler cells, and because Activ fill stays outside every cell
outline, the first full layout read 34.59% of Activ against the kit's global
35%. The floorplan now keeps 500 um of rows under bank 12's halo, more than the
300 um that the first layout's placement used there, cuts the rows of the rest of
the column down to the south band and covers it with a hard blockage, so the fill
takes it. The release 3.2 run reads 38.26%. No flop lies there, so no spare
group is needed either.

Spine tracks
~~~~~~~~~~~~

Each spine carries the request buses of the columns on either side up from the
south band and the readout taps down to it, on the vertical layers between
SRAMs that block Metal1 to Metal4. Between the SRAM edges a spine has 224 tracks
each on Metal2 and Metal4 and 47 on TopMetal1, about 495 in all, against the
plan's estimate of about 190 signals with the clock trunk. We counted the routed
wires that cross each spine at four heights (``scripts/spine_tracks.py`` on the
first routed layout of the trial in the run record): the busiest, the middle
spine at the height of the lowest banks, carries 57 nets (15 on Metal2, 41 on
Metal4, 1 on TopMetal1), and the others at most 11. Global routing of that layout
ended with no overflow, its tightest area at 93% of what detailed routing can
fill. The arrangement therefore stands.

Pins
~~~~

The edges and names are the base's. The positions are the derivative's own,
written by the floorplan from the pin plan in ``flow/settings_1k.tcl``, and the
flow writes the pin order into the hand-off folder.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``fft_*``
     - west
     - centred in the south band, every fourth track
   * - ``bmp_*``, ``trig_*``
     - east
     - centred 120 um below bank 12's halo, every fourth track
   * - ``reg_*``
     - south
     - centred a third of the way along, every fourth track
   * - ``clk``, ``rst_n``
     - south
     - at the middle, 10.08 um apart
   * - ``test_mode``, ``scan_en``, ``scan_in[*]``, ``scan_out[*]``
     - north
     - over the three spines

Power grid
~~~~~~~~~~

The grid is the base's, with the 6 um SRAM straps within 60 um of the tap line
(36 straps here). The six taps per net stand at x = (i + 0.5) W / 6 with
W = 3,502.08 um, 583.68 um apart against the base's 462.72 um, on the tap line
at y = 1,098.09. Taps 0, 2 and 3 stand over banks 1, 5 and 9. Taps 1 and 4
stand in spines and tap 5 over the open east column, so they carry only a few mA.
The design plan estimated the drop on this grid from the base's measured 0.766%
as 0.90% to 1.13% at about 182 mW. The release 3.2 run measures 0.958% on VDD
and 0.931% on VSS at 180.89 mW, under the 1.6% limit.
