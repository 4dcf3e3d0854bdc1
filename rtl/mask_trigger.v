// Mask SRAM access and first-violation trigger of each spectrum.
module mask_trigger (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    // BINS FROM THE MAGNITUDE UNIT
    input  wire        bin_valid,
    input  wire [7:0]  bin_index,
    input  wire        level_valid,
    input  wire [15:0] level,
    input  wire [7:0]  level_bin,
    input  wire        level_first,

    // TRIGGER
    input  wire        trigger_enable,
    output reg         trig_hit,
    output reg  [7:0]  trig_bin,
    output wire        trigger_event,
    output wire [7:0]  trigger_bin,

    // REGISTER ACCESS TO THE MASK
    input  wire        mask_request,
    input  wire        mask_write,
    input  wire [7:0]  mask_address,
    input  wire [31:0] mask_write_data,
    output reg         mask_done,
    output reg  [31:0] mask_read_data,

    // MEMORY BIST
    input  wire        bist_active,
    input  wire        bist_mask_enable,
    input  wire        bist_mask_write,
    input  wire [7:0]  bist_mask_address,
    input  wire [31:0] bist_mask_data
);

    // SRAM ARBITRATION
    // A bin reads its word in the cycle after acceptance, so a register access
    // takes only a cycle without a bin, and never while BIST owns the SRAM.
    reg access_issued;

    wire access_start = mask_request & ~bin_valid & ~bist_active & ~access_issued & ~mask_done;

    wire        sram_enable = bist_active ? bist_mask_enable : (bin_valid | access_start);
    wire        sram_write = bist_active ? bist_mask_write : (access_start & mask_write);
    wire [7:0]  sram_address = bist_active ? bist_mask_address : (bin_valid ? bin_index : mask_address);
    wire [31:0] sram_write_data = bist_active ? bist_mask_data : mask_write_data;
    wire [31:0] sram_read_data;

    sram_256x32 u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (sram_read_data)
    );

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            access_issued <= 1'b0;
            mask_done <= 1'b0;
        end else begin
            access_issued <= access_start;
            mask_done <= access_issued;
        end
    end

    // READ DATA AT THE DOUT PINS
    // No logic before this register, because clock to DOUT takes most of the cycle.
    always @(posedge clk) begin
        mask_read_data <= sram_read_data;
    end

    // MASK WORD DELAY, STAGES 3 TO 6
    // The words shift only while a bin's word is in stages 2 to 5, which
    // keeps each word beside its bin. One gate serves the whole delay, since
    // gates per stage would skew the stages' clocks and cost hold cells on
    // every bit.
    reg  [5:1] word_valid;             // the bin's word in stage n
    wire       word_clk;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            word_valid <= 5'd0;
        end else begin
            word_valid <= {word_valid[4:1], bin_valid};
        end
    end

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (|word_valid[5:2]),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    reg [31:0] mask_stage3;
    reg [31:0] mask_stage4;
    reg [31:0] mask_stage5;
    reg [31:0] mask_stage6;

    always @(posedge word_clk) begin
        mask_stage3 <= mask_read_data;
        mask_stage4 <= mask_stage3;
        mask_stage5 <= mask_stage4;
        mask_stage6 <= mask_stage5;
    end

    // STAGE 7, COMPARE WITH UPPER AND LOWER
    wire [15:0] upper = mask_stage6[31:16];
    wire [15:0] lower = mask_stage6[15:0];
    wire        violation = (level > upper) | (level < lower);

    reg       compare_violation;
    reg       compare_start;
    reg [7:0] compare_bin;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            compare_violation <= 1'b0;
            compare_start <= 1'b0;
        end else begin
            compare_violation <= level_valid & violation;
            compare_start <= level_valid & level_first;
        end
    end

    // TRIGGER BIN GATES
    // The bin of a compare moves on only with a level, and from stage 8 on
    // only with a hit, which is the only case in which it is used.
    wire compare_clk;
    wire hit_bin_clk;
    reg  stage8_hit;
    reg  stage9_hit;
    wire raise;

    clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (level_valid),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    clock_gate u_hit_bin_gate (
        .clk         (clk),
        .enable      (raise | stage8_hit | stage9_hit),
        .test_enable (scan_en),
        .gated_clk   (hit_bin_clk)
    );

    always @(posedge compare_clk) begin
        compare_bin <= level_bin;
    end

    // STAGE 8, FIRST VIOLATION OF THE SPECTRUM
    reg       spectrum_hit;
    reg [7:0] stage8_bin;

    assign raise = compare_violation & trigger_enable & (compare_start | ~spectrum_hit);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            spectrum_hit <= 1'b0;
            stage8_hit <= 1'b0;
        end else begin
            spectrum_hit <= (spectrum_hit & ~compare_start) | raise;
            stage8_hit <= raise;
        end
    end

    always @(posedge hit_bin_clk) begin
        stage8_bin <= compare_bin;
    end

    // STAGES 9 AND 10, TRANSPORT
    reg       stage10_hit;
    reg [7:0] stage9_bin;
    reg [7:0] stage10_bin;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage9_hit <= 1'b0;
            stage10_hit <= 1'b0;
        end else begin
            stage9_hit <= stage8_hit;
            stage10_hit <= stage9_hit;
        end
    end

    always @(posedge hit_bin_clk) begin
        stage9_bin <= stage8_bin;
        stage10_bin <= stage9_bin;
    end

    // STAGE 11, TRIGGER OUTPUT
    wire fire = stage10_hit & ~bist_active;
    wire trigger_bin_clk;

    clock_gate u_trigger_bin_gate (
        .clk         (clk),
        .enable      (fire),
        .test_enable (scan_en),
        .gated_clk   (trigger_bin_clk)
    );

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            trig_hit <= 1'b0;
        end else begin
            trig_hit <= fire;
        end
    end

    always @(posedge trigger_bin_clk or negedge reset_n) begin
        if (!reset_n) begin
            trig_bin <= 8'd0;
        end else begin
            trig_bin <= stage10_bin;
        end
    end

    assign trigger_event = trig_hit;
    assign trigger_bin = trig_bin;

endmodule
