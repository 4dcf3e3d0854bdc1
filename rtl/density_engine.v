// Spectrum density and mask-trigger engine, top level.
module density_engine #(
    parameter NUM_BANKS = 13,
    parameter BANK_ROWS = 8                // rows a bank, 8 or 16
) (
    // CLOCKS AND RESETS
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reg_clk,
    input  wire        reg_rst_n,

    // FFT INPUT
    input  wire        fft_valid,
    input  wire        fft_last,
    input  wire [17:0] fft_i,
    input  wire [17:0] fft_q,
    output wire        fft_ready,

    // BITMAP READOUT
    output wire        bmp_valid,
    output wire        bmp_last,
    output wire [63:0] bmp_data,
    input  wire        bmp_ready,

    // TRIGGER
    output wire        trig_hit,
    output wire [7:0]  trig_bin,

    // REGISTER PORT
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    // TEST
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // BITMAP SIZE
    localparam ROW_BITS = $clog2(NUM_BANKS * BANK_ROWS);
    localparam BANK_ROW_BITS = $clog2(BANK_ROWS);
    localparam PAIR_BITS = BANK_ROW_BITS + 5;  // word pairs of a bank

    // Scan chains are stitched at placement, which drives these outputs.
    assign scan_out = 8'd0;

    // RESETS
    wire reset_n;
    wire port_reset_n;
    wire core_port_reset_n;

    reset_synchronizer u_reset_core (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (reset_n)
    );

    reset_synchronizer u_reset_port (
        .clk         (reg_clk),
        .reset_n_in  (reg_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (port_reset_n)
    );

    reset_synchronizer u_reset_core_port (
        .clk         (reg_clk),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_port_reset_n)
    );

    // MAGNITUDE TO RASTERIZER AND TRIGGER
    wire        row_valid;
    wire [ROW_BITS-1:0] row;
    wire [7:0]  row_column;
    wire        row_first;
    wire        row_last;
    wire [4:0]  row_fifo_free;
    wire        input_stop;
    wire        input_idle;
    wire        framing_error;
    wire        synced;
    wire [15:0] ref_level;
    wire [15:0] row_scale;
    wire        bin_valid;
    wire [7:0]  bin_index;
    wire        level_valid;
    wire [15:0] level;
    wire [7:0]  level_bin;
    wire        level_first;

    magnitude #(
        .NUM_BANKS (NUM_BANKS),
        .BANK_ROWS (BANK_ROWS)
    ) u_magnitude (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .fft_valid     (fft_valid),
        .fft_last      (fft_last),
        .fft_i         (fft_i),
        .fft_q         (fft_q),
        .fft_ready     (fft_ready),
        .row_valid     (row_valid),
        .row           (row),
        .row_column    (row_column),
        .row_first     (row_first),
        .row_last      (row_last),
        .row_fifo_free (row_fifo_free),
        .input_stop    (input_stop),
        .input_idle    (input_idle),
        .framing_error (framing_error),
        .synced        (synced),
        .ref_level     (ref_level),
        .row_scale     (row_scale),
        .bin_valid     (bin_valid),
        .bin_index     (bin_index),
        .level_valid   (level_valid),
        .level         (level),
        .level_bin     (level_bin),
        .level_first   (level_first)
    );

    // MASK TRIGGER
    wire        trigger_enable;
    wire        trigger_event;
    wire [7:0]  trigger_bin;
    wire        mask_request;
    wire        mask_write;
    wire [7:0]  mask_address;
    wire [31:0] mask_write_data;
    wire        mask_done;
    wire [31:0] mask_read_data;
    wire        bist_active;
    wire        bist_mask_enable;
    wire        bist_mask_write;
    wire [7:0]  bist_mask_address;
    wire [31:0] bist_mask_data;

    mask_trigger u_mask_trigger (
        .clk               (clk),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .bin_valid         (bin_valid),
        .bin_index         (bin_index),
        .level_valid       (level_valid),
        .level             (level),
        .level_bin         (level_bin),
        .level_first       (level_first),
        .trigger_enable    (trigger_enable),
        .trig_hit          (trig_hit),
        .trig_bin          (trig_bin),
        .trigger_event     (trigger_event),
        .trigger_bin       (trigger_bin),
        .mask_request      (mask_request),
        .mask_write        (mask_write),
        .mask_address      (mask_address),
        .mask_write_data   (mask_write_data),
        .mask_done         (mask_done),
        .mask_read_data    (mask_read_data),
        .bist_active       (bist_active),
        .bist_mask_enable  (bist_mask_enable),
        .bist_mask_write   (bist_mask_write),
        .bist_mask_address (bist_mask_address),
        .bist_mask_data    (bist_mask_data)
    );

    // RASTERIZER
    wire        pass_valid;
    wire [BANK_ROW_BITS-1:0] pass_low_bank_row;
    wire [3:0]  pass_low_bank;
    wire [BANK_ROW_BITS-1:0] pass_high_bank_row;
    wire [3:0]  pass_high_bank;
    wire [7:0]  pass_column;
    wire        pass_last;
    wire        pass_take;

    rasterizer #(
        .NUM_BANKS (NUM_BANKS),
        .BANK_ROWS (BANK_ROWS)
    ) u_rasterizer (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .row_valid          (row_valid),
        .row                (row),
        .row_column         (row_column),
        .row_first          (row_first),
        .row_last           (row_last),
        .row_fifo_free      (row_fifo_free),
        .pass_valid         (pass_valid),
        .pass_low_bank_row  (pass_low_bank_row),
        .pass_low_bank      (pass_low_bank),
        .pass_high_bank_row (pass_high_bank_row),
        .pass_high_bank     (pass_high_bank),
        .pass_column        (pass_column),
        .pass_last          (pass_last),
        .pass_take          (pass_take)
    );

    // FRAME SCHEDULER
    wire        decay_request;
    wire        readout_request;
    wire        bist_request;
    wire [3:0]  decay_shift;
    wire [15:0] decay_period;
    wire        decay_period_write;
    wire        decay_busy;
    wire        readout_busy;
    wire        bist_busy;
    wire        spectrum_done;
    wire        readout_start;
    wire        readout_read;
    wire [BANK_ROW_BITS-1:0] readout_bank_row;
    wire [3:0]  readout_bank;
    wire [5:0]  readout_word;
    wire        readout_done;
    wire        bist_start;
    wire        bist_take;
    wire        bist_slot_valid;
    wire [PAIR_BITS-1:0] bist_slot_pair;
    wire        bist_slot_down;
    wire        bist_slot_write;
    wire        bist_slot_check;
    wire        bist_slot_expect;
    wire        slot_valid;
    wire        slot_update;
    wire        slot_write;
    wire        slot_check;
    wire [BANK_ROW_BITS-1:0] slot_low_bank_row;
    wire [3:0]  slot_low_bank;
    wire [BANK_ROW_BITS-1:0] slot_high_bank_row;
    wire [3:0]  slot_high_bank;
    wire [5:0]  slot_word;
    wire [1:0]  slot_lane;
    wire        slot_decay;
    wire [3:0]  slot_shift;
    wire        slot_pattern;
    wire        slot_expect;

    frame_scheduler #(
        .NUM_BANKS (NUM_BANKS),
        .BANK_ROWS (BANK_ROWS)
    ) u_frame_scheduler (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .pass_valid         (pass_valid),
        .pass_low_bank_row  (pass_low_bank_row),
        .pass_low_bank      (pass_low_bank),
        .pass_high_bank_row (pass_high_bank_row),
        .pass_high_bank     (pass_high_bank),
        .pass_column        (pass_column),
        .pass_last          (pass_last),
        .pass_take          (pass_take),
        .row_fifo_free      (row_fifo_free),
        .decay_request      (decay_request),
        .readout_request    (readout_request),
        .bist_request       (bist_request),
        .decay_shift        (decay_shift),
        .decay_period       (decay_period),
        .decay_period_write (decay_period_write),
        .decay_busy         (decay_busy),
        .readout_busy       (readout_busy),
        .bist_busy          (bist_busy),
        .spectrum_done      (spectrum_done),
        .input_stop         (input_stop),
        .input_idle         (input_idle),
        .readout_start      (readout_start),
        .readout_read       (readout_read),
        .readout_bank_row   (readout_bank_row),
        .readout_bank       (readout_bank),
        .readout_word       (readout_word),
        .readout_done       (readout_done),
        .bist_start         (bist_start),
        .bist_take          (bist_take),
        .bist_active        (bist_active),
        .bist_slot_valid    (bist_slot_valid),
        .bist_slot_pair     (bist_slot_pair),
        .bist_slot_down     (bist_slot_down),
        .bist_slot_write    (bist_slot_write),
        .bist_slot_check    (bist_slot_check),
        .bist_slot_expect   (bist_slot_expect),
        .slot_valid         (slot_valid),
        .slot_update        (slot_update),
        .slot_write         (slot_write),
        .slot_check         (slot_check),
        .slot_low_bank_row  (slot_low_bank_row),
        .slot_low_bank      (slot_low_bank),
        .slot_high_bank_row (slot_high_bank_row),
        .slot_high_bank     (slot_high_bank),
        .slot_word          (slot_word),
        .slot_lane          (slot_lane),
        .slot_decay         (slot_decay),
        .slot_shift         (slot_shift),
        .slot_pattern       (slot_pattern),
        .slot_expect        (slot_expect)
    );

    // BITMAP BANKS
    wire                    bist_inject_enable;
    wire [3:0]              bist_inject_select;
    wire [NUM_BANKS-1:0]    bank_fail;
    wire [64*NUM_BANKS-1:0] bank_read_data;

    genvar bank;
    generate
        for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : g_bank
            bitmap_bank #(
                .BANK      (bank),
                .BANK_ROWS (BANK_ROWS)
            ) u_bank (
                .clk                (clk),
                .reset_n            (reset_n),
                .scan_en            (scan_en),
                .slot_valid         (slot_valid),
                .slot_update        (slot_update),
                .slot_write         (slot_write),
                .slot_check         (slot_check),
                .slot_low_bank_row  (slot_low_bank_row),
                .slot_low_bank      (slot_low_bank),
                .slot_high_bank_row (slot_high_bank_row),
                .slot_high_bank     (slot_high_bank),
                .slot_word          (slot_word),
                .slot_lane          (slot_lane),
                .slot_decay         (slot_decay),
                .slot_shift         (slot_shift),
                .slot_pattern       (slot_pattern),
                .slot_expect        (slot_expect),
                .bist_inject_enable (bist_inject_enable),
                .bist_inject_select (bist_inject_select),
                .bank_fail          (bank_fail[bank]),
                .bank_read_data     (bank_read_data[64 * bank +: 64])
            );
        end
    endgenerate

    // BITMAP READOUT
    bitmap_readout #(
        .NUM_BANKS (NUM_BANKS),
        .BANK_ROWS (BANK_ROWS)
    ) u_bitmap_readout (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .readout_start    (readout_start),
        .readout_read     (readout_read),
        .readout_bank_row (readout_bank_row),
        .readout_bank     (readout_bank),
        .readout_word     (readout_word),
        .readout_done     (readout_done),
        .bank_read_data   (bank_read_data),
        .bmp_valid        (bmp_valid),
        .bmp_last         (bmp_last),
        .bmp_data         (bmp_data),
        .bmp_ready        (bmp_ready)
    );

    // MEMORY BIST
    wire              bist_done;
    wire [NUM_BANKS:0] bist_fail;

    memory_bist #(
        .NUM_BANKS (NUM_BANKS),
        .BANK_ROWS (BANK_ROWS)
    ) u_memory_bist (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .bist_start         (bist_start),
        .bist_take          (bist_take),
        .bist_active        (bist_active),
        .bist_slot_valid    (bist_slot_valid),
        .bist_slot_pair     (bist_slot_pair),
        .bist_slot_down     (bist_slot_down),
        .bist_slot_write    (bist_slot_write),
        .bist_slot_check    (bist_slot_check),
        .bist_slot_expect   (bist_slot_expect),
        .bist_mask_enable   (bist_mask_enable),
        .bist_mask_write    (bist_mask_write),
        .bist_mask_address  (bist_mask_address),
        .bist_mask_data     (bist_mask_data),
        .mask_read_data     (mask_read_data),
        .bank_fail          (bank_fail),
        .bist_inject_enable (bist_inject_enable),
        .bist_inject_select (bist_inject_select),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail)
    );

    // REGISTER PORT AND REGISTER FILE
    wire        access_request;
    wire        access_write;
    wire [11:0] access_address;
    wire [31:0] access_write_data;
    wire        access_done;
    wire [31:0] access_read_data;

    register_port u_register_port (
        .reg_clk           (reg_clk),
        .port_reset_n      (port_reset_n),
        .core_port_reset_n (core_port_reset_n),
        .reg_req           (reg_req),
        .reg_we            (reg_we),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .clk               (clk),
        .reset_n           (reset_n),
        .access_request    (access_request),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_done       (access_done),
        .access_read_data  (access_read_data),
        .scan_en           (scan_en)
    );

    control_registers #(
        .NUM_BANKS (NUM_BANKS),
        .BANK_ROWS (BANK_ROWS)
    ) u_control_registers (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .access_request     (access_request),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .access_done        (access_done),
        .access_read_data   (access_read_data),
        .trigger_enable     (trigger_enable),
        .ref_level          (ref_level),
        .row_scale          (row_scale),
        .decay_shift        (decay_shift),
        .decay_period       (decay_period),
        .decay_period_write (decay_period_write),
        .bist_inject_enable (bist_inject_enable),
        .bist_inject_select (bist_inject_select),
        .mask_request       (mask_request),
        .mask_write         (mask_write),
        .mask_address       (mask_address),
        .mask_write_data    (mask_write_data),
        .mask_done          (mask_done),
        .mask_read_data     (mask_read_data),
        .decay_request      (decay_request),
        .readout_request    (readout_request),
        .bist_request       (bist_request),
        .decay_busy         (decay_busy),
        .readout_busy       (readout_busy),
        .bist_busy          (bist_busy),
        .spectrum_done      (spectrum_done),
        .framing_error      (framing_error),
        .synced             (synced),
        .trigger_event      (trigger_event),
        .trigger_bin        (trigger_bin),
        .bist_active        (bist_active),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail)
    );

endmodule
