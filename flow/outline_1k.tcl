# FROZEN OUTLINE
# Core size from the derivative's first synthesis (30,234 cells, 463,994 um2 with
# 3,480,789 um2 of SRAMs) at 53% and 1.6:1, fixed before the first layout.
set core_width 3461.76
set core_height 2150.82
