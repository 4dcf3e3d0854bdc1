# FROZEN OUTLINE
# Core size from the first 13-bank synthesis (30,508 cells, 458,354 um2 with
# 2,000,820 um2 of SRAMs) at 53% and 1.6:1, fixed at RTL freeze.
set core_width 2736.00
set core_height 1697.22
