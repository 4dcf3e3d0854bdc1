# SYNTHESIS
# Scan flops are swapped in after the floorplan, and the only clock gates are the
# ones the RTL instantiates, so synthesis maps to plain flops without latches.
set synth_dont_use {
  sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dfrbp_2
  sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*
}
set synth_buffer_cells {sg13g2_buf_*}
set synth_tie_cells {sg13g2_tiehi sg13g2_tielo}

# FLOORPLAN
set target_utilization 0.53
set aspect_ratio 1.6                 ;# core width over height
set core_margin_x 20.16              ;# holds the ring; whole sites and Metal2 tracks
set core_margin_y 22.68              ;# whole rows
set die_width_step 11.52             ;# 24 sites, so that every sixth of the die lands on a site
set bank_sram RM_IHPSG13_1P_512x64_c2_bm_bist
set mask_sram RM_IHPSG13_1P_256x32_c2_bm_bist
set bank_columns 3
set macro_halo 20.0
set pair_channel 250.0               ;# logic channel between the facing SRAMs of a pair
set pair_gap 30.0                    ;# routing gap between two pairs back to back
set lone_bank_side south             ;# the bank beyond the pairs stands under the east column
set lone_bank_band 125.0             ;# least rows beside the lone bank, half a pair channel
set spine_max_density 40             ;# percent, leaves the spines room for the bank buses
set mask_sram_clearance 100.0        ;# rows between the mask SRAM's halo and the banks' halo

# TRACKS AND LAYERS
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set signal_layers Metal2-TopMetal1
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# PINS
set clock_pin_spacing 10.0           ;# clk and rst_n side by side at the middle of the south edge

# POWER GRID
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 3.0
set rail_width 0.44
set strap_width 6.0
set strap_spacing 4.0
set rail_via_columns 2               ;# cut columns from a rail up to a strap; wider stacks shut the vertical tracks under it
set straps_per_tap 4                 ;# TopMetal1 strap pairs in each sixth of the die
set tap_count 6
set tap_pin_length 10.0
set tap_line_width 12.0              ;# Metal5 pair along the tap line
set tap_line_spacing 4.0
set tap_line_clearance 4.0           ;# rows kept clear of the tap line
set sram_strap_width 3.0
# Every tap stands over a bank, and its current turns sideways in the SRAMs' Metal5 straps beside the tap line. At
# 3 um the strap next to a tap carried up to 1.4 times its limit at 125 C. Straps of 6 um over the whole bank left
# the router TopMetal1 spacing faults where signals jog on Metal5, so only those near the tap line are widened.
set sram_band_reach 60.0             ;# um each side of the tap line
set sram_band_strap_width 6.0
set sram_strap_pitch 20.0
set sram_grid_halo 1.0

# SCAN
set scan_swap {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_chains {clk 7 reg_clk 1}   ;# chains 0 to 6 on clk, chain 7 on reg_clk

# PLACEMENT
set layout_dont_use {
  sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
}
set place_density 0.60
set sram_input_slew 0.45             ;# ns, aim at SRAM inputs, three quarters of their limit
set sram_input_buffer sg13g2_buf_2
set route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set sram_pin_strip 10.0              ;# um beyond an SRAM's pins where the vertical wires drop into them
set sram_pin_adjustment {Metal2 0.3}

# TIE CELLS
set tie_high sg13g2_tiehi
set tie_low sg13g2_tielo
set tie_fanout 8                     ;# Liberty's default fanout limit
set tie_reach 150.0                  ;# um from the first pin of a tie net to each other pin
# An SRAM bit slice is 11.24 um wide and holds one tied-high mask pin and two tied-low BIST pins, so 80 um of
# edge takes eight mask pins or four slices of BIST pins. A pin then lies at most 40 um along the edge and about
# the 20 um halo across it from its tie cell.
set sram_tie_span 80.0               ;# um along an SRAM's pin edge from the first pin of a tie net to the last

# CLOCK TREE
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8             ;# Liberty's fanout limit binds clock nets too
set clock_cluster_diameter 100.0
set clock_buffer_distance 900.0      ;# um between tree stages; at 200 um the tree took 22 levels and 3.3 ns
set clock_layers Metal4-TopMetal1    ;# TopMetal1 is the only vertical layer that crosses the SRAMs
set sram_clock_lead 0.20             ;# ns, SRAM clock ahead of the earliest register of its read data
set sram_clock_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sram_clock_inverters {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set sram_clock_reach 600.0           ;# um, from the clock pin to the nearest point of a feed
set sram_clock_slew 0.18             ;# ns at the slow corner, a little above a clock gate's own output edge
set sram_clock_band 0.01             ;# ns, a second leaf cell must gain more; routed leads further off are sized again

# PORT BUFFERS AND FANOUT TREES
set port_buffer sg13g2_buf_2
set fanout_leaf_buffer sg13g2_buf_4
set fanout_trunk_buffer sg13g2_buf_8
set fanout_root_buffer sg13g2_buf_16
set fanout_inverter sg13g2_inv_8
set fanout_limit 8

# TIMING REPAIR
set slew_margin 20                   ;# percent of each slew limit kept in hand
set setup_margin 0.05
set hold_margin 0.05
set sram_hold_extra 0.05             ;# more hold margin at SRAM inputs, whose hold times vary most between views
set routed_setup_margin 0.05         ;# the router's timer reads setup about 0.05 ns above sign-off
set routed_hold_margin 0.07          ;# and hold about 0.02 ns above it, at input ports
set routed_sram_hold_extra 0.01      ;# SRAM inputs keep 0.08 ns after routing

# SPARE CELLS
set spare_pitch 180.0                ;# grid of groups, a square's centre 127 um from its corners
set spare_reach 140.0                ;# a group is added at any flop farther than this
set spare_share 0.01
# Cells of a group, in order. A group holds no NOR2, because with the register its 10 inputs would need a second
# tie cell under the fanout limit of 8.
set spare_cells {sg13g2_nand2_2 sg13g2_inv_2 sg13g2_sdfrbp_1}

# ROUTING
set antenna_cell sg13g2_antennanp
set antenna_margin 20                ;# percent below the antenna ratio
set detail_route_iterations 64
set macro_metal1_guard 0.3           ;# um of Metal1 routing blockage around each SRAM

# DECAP
set decap_share 0.06                 ;# of the standard-cell area, against a floor of 5%
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

# FINISH
set sram_clock_window 0.03           ;# ns, the clock check's bar; a lead further off stops the stage
set sram_clock_rounds 3              ;# measured and trimmed again, in each of the two trims
set sram_clock_place_steps 8         ;# places tried for a leaf cell on the line from its feed to the pin site
set sram_clock_site_reach 15.0       ;# um above and below a place to the rows searched for a free site
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
