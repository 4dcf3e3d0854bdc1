// Bin power, log level and bitmap row pipeline behind the FFT input.
module magnitude #(
    parameter NUM_BANKS = 13,
    parameter BANK_ROWS = 8
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    // FFT INPUT
    input  wire        fft_valid,
    input  wire        fft_last,
    input  wire [17:0] fft_i,
    input  wire [17:0] fft_q,
    output reg         fft_ready,

    // ROWS TO THE RASTERIZER
    output reg         row_valid,
    output reg  [$clog2(NUM_BANKS * BANK_ROWS)-1:0] row,
    output reg  [7:0]  row_column,
    output reg         row_first,
    output reg         row_last,
    input  wire [4:0]  row_fifo_free,

    // INPUT STOP FOR BIST
    input  wire        input_stop,
    output reg         input_idle,

    // FRAMING STATUS
    output reg         framing_error,
    output reg         synced,

    // SETTINGS
    input  wire [15:0] ref_level,
    input  wire [15:0] row_scale,

    // TO THE MASK TRIGGER
    output wire        bin_valid,
    output wire [7:0]  bin_index,
    output wire        level_valid,
    output reg  [15:0] level,
    output wire [7:0]  level_bin,
    output wire        level_first
);

    localparam integer ROWS = BANK_ROWS * NUM_BANKS;
    localparam integer ROW_BITS = $clog2(ROWS);
    localparam [ROW_BITS-1:0] LAST_ROW = ROWS[ROW_BITS-1:0] - 1'b1;

    // ACCEPTANCE AND FRAMING
    reg  [7:0] bin_count;
    reg  [3:0] in_flight;              // bins in stages 0 to 8
    reg  [7:0] stage_valid;            // stages 0 to 7
    reg  [1:0] trigger_tail;           // stages 9 and 10 of the trigger path

    wire accept = fft_valid & fft_ready;
    wire keep = accept & synced;
    wire spectrum_end = fft_last | (bin_count == 8'd255);
    wire synced_next = synced | (accept & fft_last);
    wire boundary_next = ~synced_next | (keep ? spectrum_end : (bin_count == 8'd0));

    // A bin may be offered only while the free FIFO entries cover every bin in
    // flight, the one accepted at this edge, and the one the new ready can take.
    wire [5:0] credits_needed = {2'b00, in_flight} + {5'd0, keep} + 6'd1;
    wire credit = {1'b0, row_fifo_free} >= credits_needed;
    // The input counts as idle only once the trigger of the last bin is out too,
    // because a BIST that starts earlier would hold that trigger low.
    wire drained = (in_flight == 4'd0) & (trigger_tail == 2'b00) & ~keep;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fft_ready <= 1'b0;
            synced <= 1'b0;
            bin_count <= 8'd0;
            framing_error <= 1'b0;
            in_flight <= 4'd0;
            stage_valid <= 8'd0;
            row_valid <= 1'b0;
            trigger_tail <= 2'b00;
            input_idle <= 1'b0;
        end else begin
            fft_ready <= credit & ~(input_stop & boundary_next);
            synced <= synced_next;
            if (keep) begin
                if (spectrum_end) begin
                    bin_count <= 8'd0;
                end else begin
                    bin_count <= bin_count + 8'd1;
                end
            end
            framing_error <= keep & (fft_last ^ (bin_count == 8'd255));
            in_flight <= in_flight + {3'd0, keep} - {3'd0, row_valid};
            stage_valid <= {stage_valid[6:0], keep};
            row_valid <= stage_valid[7];
            trigger_tail <= {trigger_tail[0], row_valid};
            input_idle <= input_stop & boundary_next & drained;
        end
    end

    // CLOCK GATE
    wire pipeline_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (~reset_n | accept | (|stage_valid)),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    // STAGE GATES
    // Each stage loads only a bin that moves into it, behind the pipeline
    // gate, so the squarers and the log conversion keep their operands while
    // their stage holds no bin. The data registers have no reset.
    wire [8:0] stage_clk;
    wire [8:0] stage_load = {stage_valid, keep};

    genvar stage;
    generate
        for (stage = 0; stage < 9; stage = stage + 1) begin : g_stage
            clock_gate u_stage_gate (
                .clk         (pipeline_clk),
                .enable      (stage_load[stage]),
                .test_enable (scan_en),
                .gated_clk   (stage_clk[stage])
            );
        end
    endgenerate

    // STAGE 0, INPUT REGISTER
    reg [17:0] input_i;
    reg [17:0] input_q;
    reg [7:0]  input_index;
    reg        input_first;
    reg        input_last;

    always @(posedge stage_clk[0]) begin
        input_i <= fft_i;
        input_q <= fft_q;
        input_index <= bin_count;
        input_first <= (bin_count == 8'd0);
        input_last <= spectrum_end;
    end

    assign bin_valid = stage_valid[0];
    assign bin_index = input_index;

    // BIN TAGS, STAGES 1 TO 7
    wire [9:0] tag [0:7];              // {index, first, last} per stage

    assign tag[0] = {input_index, input_first, input_last};

    generate
        for (stage = 1; stage < 8; stage = stage + 1) begin : g_tag
            reg [9:0] held;

            always @(posedge stage_clk[stage]) begin
                held <= tag[stage - 1];
            end

            assign tag[stage] = held;
        end
    endgenerate

    wire       tag5_first = tag[5][1];
    wire [7:0] tag6_index = tag[6][9:2];
    wire       tag6_first = tag[6][1];
    wire [7:0] tag7_index = tag[7][9:2];
    wire       tag7_first = tag[7][1];
    wire       tag7_last = tag[7][0];

    // STAGE 1, PARTIAL SQUARES
    // Each part is split as high x 512 + low with a signed high half, so a
    // square takes three 9-bit products.
    wire signed [8:0] i_high = input_i[17:9];
    wire signed [9:0] i_low = {1'b0, input_i[8:0]};
    wire signed [8:0] q_high = input_q[17:9];
    wire signed [9:0] q_low = {1'b0, input_q[8:0]};

    reg        [16:0] i_high_square;
    reg signed [18:0] i_cross;
    reg        [17:0] i_low_square;
    reg        [16:0] q_high_square;
    reg signed [18:0] q_cross;
    reg        [17:0] q_low_square;

    always @(posedge stage_clk[1]) begin
        i_high_square <= i_high * i_high;
        i_cross <= i_high * i_low;
        i_low_square <= input_i[8:0] * input_i[8:0];
        q_high_square <= q_high * q_high;
        q_cross <= q_high * q_low;
        q_low_square <= input_q[8:0] * input_q[8:0];
    end

    // STAGE 2, SQUARES
    reg [35:0] i_square;
    reg [35:0] q_square;

    always @(posedge stage_clk[2]) begin
        i_square <= {1'b0, i_high_square, 18'd0} + {{7{i_cross[18]}}, i_cross, 10'd0} + {18'd0, i_low_square};
        q_square <= {1'b0, q_high_square, 18'd0} + {{7{q_cross[18]}}, q_cross, 10'd0} + {18'd0, q_low_square};
    end

    // STAGE 3, POWER
    reg [35:0] power;

    always @(posedge stage_clk[3]) begin
        power <= i_square + q_square;
    end

    // STAGE 4, LEADING ONE AND NORMALISATION
    // The mantissa is the window of ten bits below the leading one, taken from
    // the power with ten zeros appended.
    wire [44:0] extended = {power[34:0], 10'd0};

    reg [5:0] leading_one;
    reg [9:0] window;
    reg       higher;
    integer   position;

    always @(*) begin
        leading_one = 6'd0;
        window = 10'd0;
        higher = 1'b0;
        for (position = 35; position >= 0; position = position - 1) begin
            if (power[position] & ~higher) begin
                leading_one = leading_one | position[5:0];
                window = window | extended[position +: 10];
            end
            higher = higher | power[position];
        end
    end

    reg [5:0] exponent;
    reg [9:0] mantissa;

    always @(posedge stage_clk[4]) begin
        exponent <= leading_one;
        mantissa <= window;
    end

    // STAGE 5, LOG2 BY TABLE AND INTERPOLATION
    wire [9:0] table_base;
    wire [5:0] table_slope;

    log2_table u_log2_table (
        .index (mantissa[9:5]),
        .base  (table_base),
        .slope (table_slope)
    );

    wire [10:0] slope_product = table_slope * mantissa[4:0];
    wire [9:0]  fraction = table_base + {4'd0, slope_product[10:5]};

    reg [15:0] log_value;

    always @(posedge stage_clk[5]) begin
        log_value <= {exponent, fraction};
    end

    // STAGE 6, LEVEL IN DB
    wire [31:0] level_product = log_value * 16'd49321;

    always @(posedge stage_clk[6]) begin
        level <= level_product[31:16];
    end

    assign level_valid = stage_valid[6];
    assign level_bin = tag6_index;
    assign level_first = tag6_first;

    // SPECTRUM SETTINGS
    // Taken as bin 0 enters stage 6, so its row stage already uses them.
    reg [15:0] spectrum_ref_level;
    reg [15:0] spectrum_row_scale;
    wire       settings_clk;

    clock_gate u_settings_gate (
        .clk         (pipeline_clk),
        .enable      (stage_valid[5] & tag5_first),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always @(posedge settings_clk) begin
        spectrum_ref_level <= ref_level;
        spectrum_row_scale <= row_scale;
    end

    // STAGE 7, DISTANCE AND ROW SCALE PRODUCTS
    wire [16:0] distance = {1'b0, spectrum_ref_level} - {1'b0, level};
    wire [23:0] low_product = distance[15:0] * spectrum_row_scale[7:0];
    wire [23:0] high_product = distance[15:0] * spectrum_row_scale[15:8];

    reg        below_reference;
    reg [15:0] scaled_low;
    reg [23:0] scaled_high;

    always @(posedge stage_clk[7]) begin
        below_reference <= ~distance[16] & (distance[15:0] != 16'd0);
        scaled_low <= low_product[23:8];
        scaled_high <= high_product;
    end

    // STAGE 8, CLAMP TO THE BITMAP
    wire [23:0] scaled = scaled_high + {8'd0, scaled_low};
    wire [15:0] quotient = scaled[23:8];

    always @(posedge stage_clk[8]) begin
        if (!below_reference) begin
            row <= {ROW_BITS{1'b0}};
        end else if (quotient > {{(16-ROW_BITS){1'b0}}, LAST_ROW}) begin
            row <= LAST_ROW;
        end else begin
            row <= quotient[ROW_BITS-1:0];
        end
        row_column <= tag7_index;
        row_first <= tag7_first;
        row_last <= tag7_last;
    end

endmodule
