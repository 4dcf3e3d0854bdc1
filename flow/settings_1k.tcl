source flow/settings.tcl

# FLOORPLAN
# Three columns of facing pairs flush with the north edge, and the thirteenth bank at the head of a fourth column
# at the east edge over the readout rows. The 1024-word SRAMs make a column of two pairs 1,875.84 um tall, which
# leaves too low a south band for a bank under the east column.
set bank_sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set lone_bank_side north
# The south band is 255 um between the halos, 3.8 um short of the base's 100 um of rows over the mask SRAM.
set mask_sram_clearance 80.0
# Rows kept under bank 12's halo for its logic, the readout gather and the output registers. The first layout
# placed them within 300 um of it; the rest of the column down to the south band is left to fill.
set lone_column_rows 500.0

# PINS
# The base's edges and names, in places of the derivative's own: the FFT input in the middle of the south band on
# the west, the readout and trigger on the east just under the lone bank, the register port a third of the way along
# the south edge, clock and core reset at its middle, and the test ports on the north edge over the spines.
# Each entry: edge, place, pitch in tracks, ports in order.
set pin_length 0.72
set pin_width 0.20
set pin_readout_offset 120.0         ;# um from the lone bank's halo down to the middle of the readout pins
set pin_register_share 0.33          ;# of the die width, middle of the register port
set pin_plan {
  west  south_band 4 {fft_valid fft_last fft_ready fft_i* fft_q*}
  east  readout    4 {bmp_valid bmp_last bmp_ready bmp_data* trig_hit trig_bin*}
  south register   4 {reg_clk reg_rst_n reg_req reg_we reg_ack reg_addr* reg_wdata* reg_rdata*}
  south middle    21 {clk rst_n}
  north spine0     4 {test_mode scan_en scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2]}
  north spine1     4 {scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_in[5] scan_out[5]}
  north spine2     4 {scan_in[6] scan_out[6] scan_in[7] scan_out[7]}
}

# FANOUT TREES
# Leaf clusters of the reset and scan enable trees reach at most this far, and each level above twice as far. The
# derivative's bank channels lie 730 um apart across a bank, and a leaf split only by count took loads from two of
# them, so that its net crossed the bank and repair strung single-load buffers along it.
set fanout_cluster_span 200.0        ;# um
