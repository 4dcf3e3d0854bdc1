Runs
====

Each row is a run that decided something. Setup figures are at the slow corner
with wires estimated from placement and ideal clocks, so hold is not timed
before the clock tree. Overflow is that of a trial global route on the
placement, and no run has been routed yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Banks
     - Stage reached
     - WNS func / shift (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - 12-bank trial placement
     - 12
     - detailed placement
     - +0.686 / +7.216
     - 0 / 0
     - not timed
     - 3 tracks on 3 gcell edges
     - not routed
     - 34,797 cells, 533,330 um2, 55.21%
     - `place_12_banks.rst <place_12_banks.rst>`_
   * - 13-bank placement, repair alone
     - 13
     - detailed placement
     - +0.747 / +7.063
     - 0 / 0
     - not timed
     - none
     - not routed
     - 36,561 cells, 562,228 um2, 55.20%
     - `place_13_banks.rst <place_13_banks.rst>`_
   * - 13-bank placement, SRAM inputs buffered
     - 13
     - detailed placement
     - +0.747 / +7.063
     - 0 / 0
     - not timed
     - 1 track on 1 gcell edge
     - not routed
     - 36,665 cells, 563,172 um2, 55.22%
     - `place_13_banks.rst <place_13_banks.rst>`_
   * - Floorplan check on the planted misses
     - 13
     - scan chains, check fails
     - not reported
     - not reported
     - not timed
     - not measured
     - not routed
     - 60.01% starting utilization
     - `floorplan_misses.rst <floorplan_misses.rst>`_
