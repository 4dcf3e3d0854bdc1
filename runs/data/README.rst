Run data
========

Each folder holds the output of the project's measurement scripts on one release's layout, copied unchanged from
the build of the run that its record names. None of these files is written by hand.

.. list-table::
   :header-rows: 1

   * - File
     - Written by
   * - ``power_*.txt``
     - ``scripts/power_breakdown.py`` through ``make power-windows`` or ``make power-window-*``, or on the sign-off
       run's own power output (``power_peak.txt`` of release 2.2)
   * - ``cell_count.txt``
     - ``scripts/cell_count.py`` through ``make cell-count``
   * - ``load_ratios*.tsv``
     - ``scripts/load_ratios.py`` through ``make load-ratios``
   * - ``tap_currents_*.txt``
     - ``scripts/tap_currents.py`` through ``make tap-currents``
   * - ``clock_leads.txt``
     - the clock check ``checks/clock_tree.tcl`` at three corners, the lines of its logs that give insertion, skew
       and each SRAM's lead
   * - ``release_targets.txt``
     - ``scripts/release_targets.py`` through ``make release-targets``

Release 3.0's folder holds the derivative's files, named ``*_1k``. ``classes_1k.rpt`` is ``make classes``' report after routing (``flow/report_classes.tcl``), ``clock_leads_1k.txt`` the lines of the finish stage's last clock check, at the slow corner, and ``power_peak_1k.txt`` ``scripts/power_breakdown.py`` on the sign-off run's own power output. The base's files of release 2.2 stand for the base, whose figures the run reproduced.
``power_sweep_1k.txt`` is ``make power-window-other OTHER_NS="211396 219929" POWER_CHECKS=power,ir`` on the same build.
