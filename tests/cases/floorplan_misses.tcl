source flow/settings.tcl

# A floorplan that misses its targets: a tighter outline, halos half as wide as
# required, narrower channels between the facing SRAMs and too few rows kept
# above the lone bank.
set target_utilization 0.60
set macro_halo 10.0
set pair_channel 200.0
set lone_bank_band 100.0
