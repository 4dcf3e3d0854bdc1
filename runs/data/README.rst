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

Release 3.1's folder holds:

- ``em_3_0.txt`` and ``em_3_0_1k.txt``: ``checks/em.py`` on release 3.0's record run (its final DEF and the sign-off's ``ir/`` and ``report.json``), the base and the derivative;
- ``em_grid6_on_3_0.txt`` and ``em_grid6_on_3_0_1k.txt``: the same check with the grid of 6 um SRAM straps spliced into release 3.0's final DEF by ``scripts/splice_grid.py`` and taken through ``signoff run --only ir`` with the release's power (its ``report.json`` written with release 3.0's ``power_mw``);
- ``classes_3_0_1k.rpt``: ``flow/report_classes.tcl`` of release 3.1 on release 3.0's finished derivative, with the flow's extraction;
- ``reset_tree_3_0_1k.txt``: ``make reset-tree`` (``scripts/fanout_tree_count.tcl``) on release 3.0's derivative;
- ``mutant_trace.txt``: ``make mutant-trace`` and ``make mutant-trace-case`` on the base;
- from the release build: ``em.txt`` and ``em_1k.txt`` (the EM step of ``make check-targets``), ``signoff_classes.rpt`` and ``signoff_classes_1k.rpt`` (``make classes-signoff``), ``reset_tree_1k.txt`` (``make reset-tree``), ``clock_leads*.txt`` (the clock check's lines at three corners), and ``record_verdicts.txt`` and ``release_verdicts.txt``, the check lines of the record run's and the release runs' sign-off logs.

Release 3.2's folder holds, from the release build (``make -j2 signoff THREADS=7 SIGNOFF_RUN_ARGS=--record`` in a clean clone of 5237ad3) unless it says otherwise:

- ``em.txt``, ``em_1k.txt`` and ``em_eco1.txt``: the EM step of ``make check-targets`` (``checks/em.py``) on the base, the derivative's main line and its ECO;
- ``clock_leads.txt``, ``clock_leads_1k.txt`` and ``clock_leads_eco1.txt``: the verdict lines of the clock check ``checks/clock_tree.tcl`` at three corners;
- ``signoff_classes.rpt``, ``signoff_classes_1k.rpt`` and ``signoff_classes_eco1.rpt``: ``make classes-signoff`` (``flow/report_classes.tcl`` on the sign-off's slow SPEF), the ECO's through ``make eco-target ECO_TARGET=classes-signoff``;
- ``spares_scan.txt``, ``spares_scan_1k.txt`` and ``spares_scan_eco1.txt``: the lines of the spare check (``checks/spares.tcl``), of the floorplan and scan check (``checks/floorplan.tcl``) on spares and chains, and of the scan shift bench (``checks/scan_shift.tcl`` and its simulation);
- ``eco_plan.rpt``, ``eco_paths.rpt``, ``eco_fill.txt`` and ``eco_nets.txt``: ``scripts/eco_plan.py``, ``flow/eco_paths.tcl``, ``checks/eco_fill.py`` and the stage's list of rerouted nets (``flow/eco.tcl``), in the ECO's build folder;
- ``record_verdicts.txt`` and ``release_verdicts.txt``: the check lines of the record run's and the release runs' sign-off logs;
- ``power_sweep.txt``, ``power_sweep_1k.txt``, ``tap_currents_sweep.txt`` and ``tap_currents_sweep_1k.txt``: ``make power-window-other OTHER_NS="103190 110775"`` (the derivative ``"211396 219929"``) ``POWER_CHECKS=power,ir`` and then ``make tap-currents`` on that run, on layouts built by ``make backend`` with the release's flow in a worktree of 7b760d5, whose final DEFs are equal to the release build's (``cmp``).

Release 3.3's folder holds, from the release build (``make -j2 signoff THREADS=7 SIGNOFF_RUN_ARGS=--record`` in a clean clone of c77f8df) unless it says otherwise:

- ``MANIFEST_density_engine`` and ``MANIFEST_density_engine_1k_eco1``: the manifests of the two hand-off folders, written by ``scripts/handoff_manifest.py`` (``make handoff``, a step of ``make signoff``);
- ``compare_release_3_2.txt``: ``scripts/compare_builds.py`` with release 3.2's build folder first and this build second, for the base, the derivative's main line and the ECO;
- ``compare_builds.txt``: ``make compare-builds OTHER_BUILD=...`` in the second clean build of c77f8df, with this build as the other;
- ``eco_faults.txt``: the lines of ``make eco-faults``, which ``make signoff`` runs after the ECO's sign-off;
- ``record_verdicts.txt`` and ``release_verdicts.txt``: the check lines of the record run's and the release runs' sign-off logs.
