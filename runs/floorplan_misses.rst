Floorplan check on the planted misses
=====================================

The floorplan check must fail on a floorplan that misses its targets. The
settings in ``tests/cases/floorplan_misses.tcl`` plant four misses: a 60%
starting utilization, 10 um halos, 200 um pair channels and 100 um of rows
above the lone bank. The flow was run with them in a build folder of its own (BUILD),
on the 13-bank netlist, up to the scan chains, and the check run there::

    make BUILD=<folder> SETTINGS=tests/cases/floorplan_misses.tcl check-floorplan

The check failed, as it must, with 31 misses and a non-zero exit. Its report,
without the lines that passed::

    FAIL  starting utilization setting 0.60
    FAIL  macro halo setting 10.0 um
    FAIL  pair channel setting 200.0 um
    FAIL  lone bank band setting 100.0 um
    FAIL  starting utilization 60.01% of a 2563.2 x 1598.9 um core
    FAIL  g_bank\[0\].u_bank.u_sram.u_macro halo {10000 10000 10000 10000}
    ...   (the same for the other 12 banks and the mask SRAM)
    FAIL  1051 rows inside macro halos
    FAIL  0 of 14 halos under hard placement blockages
    FAIL  trig_bin[0] on the east edge at (2603.16, 224.70)
    ...   (trig_bin[1] to trig_bin[7] and trig_hit, below the lone bank's 20 um halo)
    FAIL  218 ports on their edges and layers
    31 misses

The settings alone cannot move the lone bank, so its own lines were tried once
on a copy of the 13-bank placement in which bank 12 was turned to R0 and raised
by 20 um. The check failed with 15 misses, among them::

    FAIL  g_bank\[12\].u_bank.u_sram.u_macro R0, pins up
    FAIL  g_bank\[12\].u_bank.u_sram.u_macro at (1971.36, 42.68), on the south edge under the east column
    FAIL  400 of 36665 legalized cells inside macro halos

The same check passes with 0 misses on the 13-bank placement itself, after the
scan chains and after detailed placement.
