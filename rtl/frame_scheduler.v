// Bank frame scheduler for drawing, decay, readout and BIST.
module frame_scheduler #(
    parameter NUM_BANKS = 13,
    parameter BANK_ROWS = 8
) (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       scan_en,

    // PASSES FROM RASTERIZER
    input  wire       pass_valid,
    input  wire [$clog2(BANK_ROWS)-1:0] pass_low_bank_row,
    input  wire [3:0] pass_low_bank,
    input  wire [$clog2(BANK_ROWS)-1:0] pass_high_bank_row,
    input  wire [3:0] pass_high_bank,
    input  wire [7:0] pass_column,
    input  wire       pass_last,
    output wire       pass_take,
    input  wire [4:0] row_fifo_free,

    // COMMANDS AND STATUS
    input  wire       decay_request,
    input  wire       readout_request,
    input  wire       bist_request,
    input  wire [3:0] decay_shift,
    input  wire [15:0] decay_period,
    input  wire       decay_period_write,
    output reg        decay_busy,
    output reg        readout_busy,
    output reg        bist_busy,
    output reg        spectrum_done,

    // INPUT STOP FOR BIST
    output wire       input_stop,
    input  wire       input_idle,

    // READOUT
    output reg        readout_start,
    input  wire       readout_read,
    input  wire [$clog2(BANK_ROWS)-1:0] readout_bank_row,
    input  wire [3:0] readout_bank,
    input  wire [5:0] readout_word,
    input  wire       readout_done,

    // MEMORY BIST
    output reg        bist_start,
    output reg        bist_take,
    input  wire       bist_active,
    input  wire       bist_slot_valid,
    input  wire [$clog2(BANK_ROWS)+4:0] bist_slot_pair,
    input  wire       bist_slot_down,
    input  wire       bist_slot_write,
    input  wire       bist_slot_check,
    input  wire       bist_slot_expect,

    // SLOT BUS TO BANKS
    output reg        slot_valid,
    output reg        slot_update,
    output reg        slot_write,
    output reg        slot_check,
    output reg  [$clog2(BANK_ROWS)-1:0] slot_low_bank_row,
    output reg  [3:0] slot_low_bank,
    output reg  [$clog2(BANK_ROWS)-1:0] slot_high_bank_row,
    output reg  [3:0] slot_high_bank,
    output reg  [5:0] slot_word,
    output reg  [1:0] slot_lane,
    output reg        slot_decay,
    output reg  [3:0] slot_shift,
    output reg        slot_pattern,
    output reg        slot_expect
);

    localparam [3:0] LAST_BANK = NUM_BANKS[3:0] - 4'd1;
    localparam BANK_ROW_BITS = $clog2(BANK_ROWS);
    localparam PAIR_BITS = BANK_ROW_BITS + 5;     // word pairs of a bank

    localparam [1:0] MODE_DRAW = 2'd0;
    localparam [1:0] MODE_DECAY = 2'd1;
    localparam [1:0] MODE_READOUT = 2'd2;
    localparam [1:0] MODE_BIST = 2'd3;

    // FRAME STATE
    reg [1:0] phase;
    reg [1:0] mode;
    reg       spectrum_open;
    reg       decay_pending;
    reg       readout_pending;
    reg       bist_pending;
    reg       bist_was_active;
    reg       bist_frame;
    reg [PAIR_BITS-1:0] sweep_pair;

    // WORK START
    // BIST goes first and waits for a stopped and drained input. Readout
    // and decay wait behind a pending BIST. The drained state holds once
    // the input is idle, so it is registered to keep it out of pass_take.
    reg  bist_ready;
    wire other_ready = ~bist_pending & (readout_pending | decay_pending);
    wire work_ready = ~spectrum_open & (bist_ready | other_ready);
    wire drawing = (mode == MODE_DRAW);
    wire slot_phase = ~phase[1];
    wire start_work = drawing & (phase == 2'd0) & work_ready;
    wire start_bist = start_work & bist_pending;
    wire start_readout = start_work & ~bist_pending & readout_pending;
    wire start_decay = start_work & ~bist_pending & ~readout_pending;

    assign pass_take = drawing & slot_phase & ~work_ready & pass_valid;

    // PERIODIC DECAY
    // The sweep is made pending at the edge that takes the last pass of the
    // n-th spectrum, so the next spectrum's first pass already waits behind it.
    reg  [15:0] period_count;
    wire        spectrum_drawn = pass_take & pass_last;
    wire        period_enabled = (decay_period != 16'd0);
    wire        period_reached = spectrum_drawn & period_enabled & ~decay_period_write
                               & (period_count + 16'd1 == decay_period);

    wire period_clk;

    clock_gate u_period_gate (
        .clk         (clk),
        .enable      (decay_period_write | (spectrum_drawn & period_enabled)),
        .test_enable (scan_en),
        .gated_clk   (period_clk)
    );

    always @(posedge period_clk or negedge reset_n) begin
        if (!reset_n) begin
            period_count <= 16'd0;
        end else if (decay_period_write | period_reached) begin
            period_count <= 16'd0;
        end else begin
            period_count <= period_count + 16'd1;
        end
    end

    wire take_bist = (mode == MODE_BIST) & (phase == 2'd0) & bist_slot_valid;
    wire bist_end = bist_was_active & ~bist_active;
    wire sweep_end = (mode == MODE_DECAY) & (phase == 2'd3) & (sweep_pair == {PAIR_BITS{1'b0}});

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            phase <= 2'd0;
            mode <= MODE_DRAW;
            spectrum_open <= 1'b0;
            decay_pending <= 1'b0;
            readout_pending <= 1'b0;
            bist_pending <= 1'b0;
            bist_was_active <= 1'b0;
            bist_ready <= 1'b0;
            bist_frame <= 1'b0;
            sweep_pair <= {PAIR_BITS{1'b0}};
            readout_start <= 1'b0;
            bist_start <= 1'b0;
            bist_take <= 1'b0;
            spectrum_done <= 1'b0;
            decay_busy <= 1'b0;
            readout_busy <= 1'b0;
            bist_busy <= 1'b0;
        end else begin
            phase <= phase + 2'd1;

            if (start_bist) begin
                mode <= MODE_BIST;
            end else if (start_readout) begin
                mode <= MODE_READOUT;
            end else if (start_decay) begin
                mode <= MODE_DECAY;
            end else if (sweep_end | readout_done | bist_end) begin
                mode <= MODE_DRAW;
            end

            if (pass_take) begin
                spectrum_open <= ~pass_last;
            end

            // A request for pending work has no further effect.
            decay_pending <= ~start_decay & (decay_pending | decay_request | period_reached);
            readout_pending <= ~start_readout & (readout_pending | readout_request);
            bist_pending <= ~start_bist & (bist_pending | bist_request);

            bist_was_active <= bist_active;
            bist_ready <= bist_pending & ~start_bist & input_idle & (row_fifo_free == 5'd16) & ~pass_valid;
            if (phase == 2'd0) begin
                bist_frame <= take_bist;
            end
            if ((mode == MODE_DECAY) & (phase == 2'd1)) begin
                sweep_pair <= sweep_pair + 1'b1;
            end

            readout_start <= start_readout;
            bist_start <= start_bist;
            bist_take <= take_bist;
            spectrum_done <= spectrum_drawn;

            decay_busy <= decay_pending | decay_request | (mode == MODE_DECAY);
            readout_busy <= readout_pending | readout_request | (mode == MODE_READOUT);
            bist_busy <= bist_pending | bist_request | (mode == MODE_BIST);
        end
    end

    // The input stays stopped from the BIST request to the end of the run.
    assign input_stop = bist_busy;

    // DECAY SHIFT
    reg [3:0] sweep_shift;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sweep_shift <= 4'd0;
        end else if (start_decay) begin
            sweep_shift <= decay_shift;
        end
    end

    // NEXT BEAT
    // Frame phases 0 and 1 read slots A and B, phases 2 and 3 write them
    // back. The write beat repeats the read beat of two cycles before.
    reg       held_valid;
    reg       held_write;
    reg       held_check;
    reg [BANK_ROW_BITS-1:0] held_low_bank_row;
    reg [3:0] held_low_bank;
    reg [BANK_ROW_BITS-1:0] held_high_bank_row;
    reg [3:0] held_high_bank;
    reg [5:0] held_word;
    reg [1:0] held_lane;
    reg       held_decay;
    reg       held_pattern;
    reg       held_expect;

    reg       beat_valid;
    reg       beat_update;
    reg       beat_write;
    reg       beat_check;
    reg [BANK_ROW_BITS-1:0] beat_low_bank_row;
    reg [3:0] beat_low_bank;
    reg [BANK_ROW_BITS-1:0] beat_high_bank_row;
    reg [3:0] beat_high_bank;
    reg [5:0] beat_word;
    reg [1:0] beat_lane;
    reg       beat_decay;
    reg       beat_pattern;
    reg       beat_expect;

    wire [PAIR_BITS:0] sweep_address = {sweep_pair, phase[0]};
    wire       bist_lsb = bist_slot_down ^ phase[0];
    wire       bist_slot = (phase == 2'd0) ? take_bist : bist_frame;

    always @(*) begin
        beat_valid = 1'b0;
        beat_update = 1'b0;
        beat_write = 1'b0;
        beat_check = 1'b0;
        beat_low_bank_row = pass_low_bank_row;
        beat_low_bank = pass_low_bank;
        beat_high_bank_row = pass_high_bank_row;
        beat_high_bank = pass_high_bank;
        beat_word = pass_column[7:2];
        beat_lane = pass_column[1:0];
        beat_decay = 1'b0;
        beat_pattern = 1'b0;
        beat_expect = bist_slot_expect;
        if (mode == MODE_READOUT) begin
            beat_valid = readout_read;
            beat_low_bank_row = readout_bank_row;
            beat_low_bank = readout_bank;
            beat_high_bank_row = readout_bank_row;
            beat_high_bank = readout_bank;
            beat_word = readout_word;
        end else if (phase[1]) begin
            beat_valid = held_valid;
            beat_update = 1'b1;
            beat_write = held_write;
            beat_check = held_check;
            beat_low_bank_row = held_low_bank_row;
            beat_low_bank = held_low_bank;
            beat_high_bank_row = held_high_bank_row;
            beat_high_bank = held_high_bank;
            beat_word = held_word;
            beat_lane = held_lane;
            beat_decay = held_decay;
            beat_pattern = held_pattern;
            beat_expect = held_expect;
        end else if ((mode == MODE_DECAY) | start_decay) begin
            beat_valid = 1'b1;
            beat_write = 1'b1;
            beat_low_bank_row = sweep_address[PAIR_BITS:6];
            beat_low_bank = 4'd0;
            beat_high_bank_row = sweep_address[PAIR_BITS:6];
            beat_high_bank = LAST_BANK;
            beat_word = sweep_address[5:0];
            beat_decay = 1'b1;
        end else if (mode == MODE_BIST) begin
            beat_valid = bist_slot;
            beat_write = bist_slot_write;
            beat_check = bist_slot_check;
            beat_low_bank_row = bist_slot_pair[PAIR_BITS-1:5];
            beat_low_bank = 4'd0;
            beat_high_bank_row = bist_slot_pair[PAIR_BITS-1:5];
            beat_high_bank = LAST_BANK;
            beat_word = {bist_slot_pair[4:0], bist_lsb};
            beat_pattern = 1'b1;
        end else begin
            beat_valid = pass_take;
            beat_write = 1'b1;
        end
    end

    // SLOT BUS
    // Registered here and again at every bank, since the bus spans the die.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            slot_valid <= 1'b0;
            slot_update <= 1'b0;
            slot_write <= 1'b0;
            slot_check <= 1'b0;
            slot_low_bank_row <= {BANK_ROW_BITS{1'b0}};
            slot_low_bank <= 4'd0;
            slot_high_bank_row <= {BANK_ROW_BITS{1'b0}};
            slot_high_bank <= 4'd0;
            slot_word <= 6'd0;
            slot_lane <= 2'd0;
            slot_decay <= 1'b0;
            slot_shift <= 4'd0;
            slot_pattern <= 1'b0;
            slot_expect <= 1'b0;
            held_valid <= 1'b0;
        end else begin
            slot_valid <= beat_valid;
            slot_update <= beat_update;
            slot_write <= beat_write;
            slot_check <= beat_check;
            slot_low_bank_row <= beat_low_bank_row;
            slot_low_bank <= beat_low_bank;
            slot_high_bank_row <= beat_high_bank_row;
            slot_high_bank <= beat_high_bank;
            slot_word <= beat_word;
            slot_lane <= beat_lane;
            slot_decay <= beat_decay;
            slot_shift <= sweep_shift;
            slot_pattern <= beat_pattern;
            slot_expect <= beat_expect;
            held_valid <= slot_valid;
        end
    end

    always @(posedge clk) begin
        held_write <= slot_write;
        held_check <= slot_check;
        held_low_bank_row <= slot_low_bank_row;
        held_low_bank <= slot_low_bank;
        held_high_bank_row <= slot_high_bank_row;
        held_high_bank <= slot_high_bank;
        held_word <= slot_word;
        held_lane <= slot_lane;
        held_decay <= slot_decay;
        held_pattern <= slot_pattern;
        held_expect <= slot_expect;
    end

endmodule
