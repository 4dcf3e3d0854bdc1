Release 3.3: hand-off manifests, two clean builds compared, and the single-shot bench's gaps
============================================================================================

Release 3.3 changes no RTL of the main lines, no layout and no limit. It adds a manifest to each hand-off folder,
compares two clean builds of the release commit file by file, closes the gaps that release 3.2 listed in the
single-shot bench of the derivative's revision 3, removes a private copy of a DRC rule, and rewrites the README, the
plan, the verification notes and the integration notes to describe the two hand-offs as delivered. The release
commit is c77f8df, the last that changes more than documents and run data.

Single-shot bench
-----------------

The patched specification now gives the ``clk`` edge at which TRIGGER_COUNT and LAST_TRIGGER take a trigger (the
edge after the one at which ``trig_hit`` rises, where a clear performed at the same edge wins), what ``rst_n``
between a raise and its ``trig_hit`` leaves, and a CONTROL column in the table of resets that meet a register write
(e698343, 592a5ba). The bench gains 61 cases in the single_shot run (592a5ba), written from the specification by an
author who did not read the RTL patch: 9 about the counters' edge, 4 with ``rst_n`` after a raise, and 48 with
``rst_n``, ``reg_rst_n`` or both cutting a CONTROL write at each ``reg_clk`` cycle from ``reg_req``. Each reset case
is followed by an access as the reset ends and a re-arm with one trigger. The verification notes (Revision 3) give
the cases, the checks and the readings of the specification in tables.

No case fails on the patched RTL or, at gate level, on the release 3.2 ECO netlist::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 38 s
    PASS  gatesim      24 of 24 items passed, 262 s

(``signoff run signoff/density_engine_1k_eco1.toml --only design,bench,gatesim -j 4`` in a scratch build folder
holding the release 3.2 ECO's ``1_synth.v`` and final DEF, beside other runs.) So the cases found no fault in the
ECO, and ``eco/plan.tsv`` is unchanged. Thirteen faulty variants of the patched RTL (``tests/eco_faults/``) each
fail the bench, and every new case fails on at least one of them (c77f8df). ``make eco-faults`` runs them after the
ECO's sign-off in ``make signoff``, and CI sees it fail on a variant that changes nothing. From the release run
(``runs/data/release_3_3/eco_faults.txt``)::

    caught      clear_from_trig_hit: test=trigger,seed=2,then=single_shot,then_seed=15
    caught      count_at_rise: test=trigger,seed=2,then=single_shot,then_seed=15
    caught      port_request_kept: test=trigger,seed=2,then=single_shot,then_seed=15 test=resets,seed=7 test=meeting,seed=14
    eco-faults: 0 failed

Nine variants lie outside the single-shot logic and were written by the bench's author. Four lie inside it and
were drawn on the patched RTL afterwards: single_shot not reset, the clear beating a CONTROL write, the clear taken
from ``trig_hit``, and the register file's gate not opened by the clear.

To make room, the old loop of eight ``reg_rst_n`` cuts of a CONTROL write, which the new cases cover, was taken out,
and the one-trigger-per-arm case runs one arm in place of three. The single_shot run grew from 58,012 to 70,755
``clk`` cycles. In the release run the derivative's bench took 25.7 s on the ECO's patched copy (29.1 s in
release 3.2) and 30.2 s on the main line (27.8 s), against the sign-off's 40 s. These are wall-clock times and
follow the machine's load: the second build gave 25.9 s on the main line, and a CI run beside a build 40.5 s, which
the sign-off notes and passes.

The private DRC probe
---------------------

``scripts/macro_metal1_spacing.py`` scanned routed Metal1 against the SRAM outlines for the fault that the first
release 3.2 run found (M1.e at one place beside bank 8). The sign-off's DRC checks M1.e on every run, so the script
and its two outputs were removed (170103e), and the release 3.2 record cites the DRC lines of both runs instead.
The Metal1 guard ring around every SRAM stays.

GDS dates
---------

The GDS writer put the time of writing into the library header and into every cell's header. A merge of the
release 3.2 base's final DEF, run again, gave a file of the same size that differed in 5,026 bytes, all in those
dates. The merge and the fill now write zero dates (1698603). Release 3.3's GDS files differ from release 3.2's
only there (``make compare-builds``, which parses the records and compares them without the dates).

Hand-off manifests
------------------

``make handoff`` writes ``MANIFEST`` into each hand-off folder (3e72f60): the design, the commit with its state,
the sign-off configuration with its SHA-256, and every view with its size and SHA-256. The script refuses a folder
that holds a file outside its list. The release's manifests, from the release run, are in ``runs/data/release_3_3/``; the second build wrote the same two files.

Two clean builds
----------------

Two clean builds of c77f8df were made one after the other, each in its own clean clone with an empty ``HOME`` and
a build folder of its own::

    git clone REPOSITORY first && cd first          # build/ linked by hand to an empty folder
    HOME=$(mktemp -d) make -j2 signoff THREADS=7 SIGNOFF_RUN_ARGS=--record
    git clone REPOSITORY second && cd second && git checkout c77f8df
    HOME=$(mktemp -d) make -j2 signoff THREADS=7 SIGNOFF_RUN_ARGS=--record
    git checkout 4989c90 && make compare-builds OTHER_BUILD=FIRST_BUILD_FOLDER

The first is the release run (102 minutes), and the second took 104. ``make compare-builds``, run with the script of
4989c90 that reports run times apart, holds every file below byte for byte, and the
sign-off's figures of ``report.json`` one by one, in each configuration (``runs/data/release_3_3/compare_builds.txt``).
Both runs wrote ``runs/signoff.csv`` unchanged from a5d368f, so their recorded figures are equal to each other and
to release 3.2's.

.. list-table::
   :header-rows: 1

   * - File
     - Base
     - Derivative main line
     - ECO ``eco1``
   * - Synthesized netlist ``1_synth.v``
     - equal
     - equal
     - equal
   * - ``MANIFEST`` of the hand-off folder
     - equal
     - equal
     - equal
   * - Final DEF
     - equal
     - equal
     - equal
   * - Final netlist (hand-off ``.v``)
     - equal
     - equal
     - equal
   * - GDS with fill
     - equal
     - equal
     - equal
   * - Abstract LEF, pin list
     - equal
     - equal
     - equal
   * - SPEF, nominal and slow, typical and fast
     - equal
     - equal
     - equal
   * - Liberty views, slow, typical and fast
     - equal
     - equal
     - equal
   * - SDC of ``func`` and ``shift``
     - equal
     - equal
     - equal
   * - Sign-off figures in ``report.json``
     - equal but ``rtl_simulation_s`` (24.5 / 14.5 s)
     - equal but ``rtl_simulation_s`` (30.2 / 25.9 s)
     - equal but ``rtl_simulation_s`` (25.7 / 29.2 s)
   * - Recorded figures, ``runs/signoff.csv``
     - equal, and equal to release 3.2's
     - equal, and equal to release 3.2's
     - equal, and equal to release 3.2's

The only figure apart is ``rtl_simulation_s``, the wall-clock time of the sign-off's own simulation, which follows
the machine's load and which ``make compare-builds`` reports apart from the build's files. Nothing else differed,
so nothing needed a fix beyond the GDS dates above, found before the two builds.

The release build was also held to release 3.2's build folder (``runs/data/release_3_3/compare_release_3_2.txt``).
Every file is equal but the GDS, which differs only in release 3.2's dates, and the manifests, which release 3.2
did not write. An earlier rebuild of the stages from the clock tree on, in a copy of release 3.2's build folder with
release 3.3's flow, gave the same DEFs from the clock tree stage on for all three configurations. So the three
configurations hand off release 3.2's layout.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - Derivative main line
     - ECO ``eco1``
   * - ``make -j2 signoff THREADS=7 SIGNOFF_RUN_ARGS=--record``, clean clone of c77f8df, empty ``HOME``
     - SIGNOFF OPEN on drc (TM2.c) alone, 28 passed; every project check passes
     - the same
     - SIGNOFF OPEN on drc (TM2.c) alone, 29 passed, frozen 8 of 8 and goals 8 of 8 among them; every project
       check passes, and ``make eco-faults`` catches all 13 variants
   * - ``signoff run signoff/NAME.toml --release -j 7`` on that build
     - SIGNOFF FAIL on TM2.c alone, 29 passed, goals 5 of 5, record 24 of 24 (803 s)
     - the same, goals 3 of 3 (1,264 s)
     - SIGNOFF FAIL on TM2.c alone, 30 passed, frozen 8 of 8, goals 8 of 8, record 24 of 24 (1,319 s)
   * - The second clean build of c77f8df
     - as the first
     - as the first
     - as the first, 13 variants caught (104 minutes in all)
   * - ``.ci/run``, clean clone, empty ``HOME``
     - c77f8df beside the first build: ``ci: 13 passed, 0 failed``, 859 s
     - 4989c90, the last commit that changes more than documents and run data, beside the second build: ``ci: 13 passed, 0 failed``, 843 s
     -

The verdicts, checks and recorded figures are release 3.2's in all three configurations (``record_verdicts.txt`` and
``release_verdicts.txt`` in ``runs/data/release_3_3/``, whose check lines sorted equal release 3.2's but for run
times). TM2.c was tried again under sign-off 1.6d and stays a ``tool:`` row, TopMetal2 at 0.00% with every other
density rule passing at release 3.2's densities. The README's and the documents' figures are this run's.

Documents
---------

.. list-table::
   :header-rows: 1

   * - Document
     - Before, characters
     - After
   * - README
     - 29,005
     - 9,824
   * - Design plan
     - 53,456
     - 36,162
   * - Verification notes
     - 66,978
     - 49,876
   * - Integration notes
     - 74,325
     - 50,115

Per-release sections left these documents. What only they held went to the run records of releases 1.0 to 3.2
(the first bench and mutant history, release 1.1's clear cases, release 2.1's load-ratio changes, release 2.2's
targets and entry table, the bench times of 3.0 and 3.1, and the ``rtl`` check's random-cycle compare points of
release 3.2). The derivative's layout picture and the ECO's spare pictures moved to the integration notes, and the
README shows one small picture of the base drawn by ``scripts/readme_picture.py`` (``make readme-picture``).

What failed, and what was not run
---------------------------------

Nothing failed in the release run, the second build or CI.

- TM2.c stands open in all three configurations as a ``tool:`` row, so no configuration is signed off.
- Each single-shot reset case falls at one phase within its cycle, the value of ``trig_bin`` after ``rst_n`` is not
  given by the specification and not checked, and the counters' expected values after a clear at the counting edge
  come from the bench, not the model (the verification notes, Revision 3).
- The derivative's bench time is wall-clock: 25.7 s on the ECO in the release run, but 40.5 s on the main line in a
  CI run beside a build.
- The plan, verification notes and integration notes stand at about two thirds of their former length, not half,
  since their tables and open items stay.
- ``--release`` ran on the first build only.
- Not run: dynamic IR, signal and clock EM, the chip's TopVia2, the stricter antenna deck, the SRAMs' insides, the
  bench in the four-state simulator, the decay sweep on the ECO's layout, ``make mutant-trace`` on the derivative or
  the ECO.
