12-bank trial placement
=======================

The first run of the layout flow took the 12-bank RTL from synthesis to
detailed placement, in the arrangement that the design plan gives for 12 banks:
three columns of two facing pairs and a south band. It was the trial that the
bank count was set from.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cells
     - 29,030 cells, 435,463 um2
   * - Core, die
     - 2,632.32 x 1,640.52 um, 2,672.64 x 1,685.88 um
   * - Starting utilization
     - 52.94%
   * - After detailed placement
     - 34,797 cells, 533,330 um2, 55.21%
   * - Setup WNS, TNS (func)
     - +0.686 ns, 0
   * - Setup WNS, TNS (shift)
     - +7.216 ns, 0
   * - Trial global route
     - 3 tracks over capacity on 3 gcell edges, all with free tracks nearby
   * - Floorplan check
     - 0 misses

From the floorplan report::

    core 2632.32 x 1640.52 um, die 2672.64 x 1685.88 um
    synthesized cells 435642.9 um2, macros 1850717.3 um2, starting utilization 52.94%
    spines 99.44 um, south band 325.16 um

Decision
--------

The 12-bank netlist came out at 29,030 cells against the planned 31,000, and the
13-bank netlist at 30,508, so the design moved to 13 banks (design plan,
Sizing). The thirteenth bank needed an arrangement of its own before the outline
is frozen; the 13-bank record gives it.

Findings carried forward
------------------------

- Eight SRAM write-data pins were over their 0.595 ns slew limit after repair and
  after detailed placement (A_DIN of banks 0, 4 and 5, up to 0.67 ns). The cause
  and the fix are in the 13-bank record.

  ::

      g_bank[4].u_bank.u_sram.u_macro/A_DIN[38]    0.60    0.66   -0.06 (VIOLATED)
      g_bank[4].u_bank.u_sram.u_macro/A_DIN[37]    0.60    0.66   -0.06 (VIOLATED)
      g_bank[5].u_bank.u_sram.u_macro/A_DIN[34]    0.60    0.63   -0.03 (VIOLATED)

- ``scan_en`` reached its farthest scan enable through a chain of 26 buffers
  and inverters, 7.67 ns after the port. The core reset reached its farthest
  flop through 14, with 3.29 ns of recovery slack.

Not checked
-----------

Hold, the clock tree, routing, DRC, static IR drop, the fast corner, the early
sign-off run and equivalence were not run on this placement. Its database was
replaced by the 13-bank run; the figures above come from its reports.
