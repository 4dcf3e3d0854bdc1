// March C- memory BIST over the bitmap banks and the mask SRAM.
module memory_bist #(
    parameter NUM_BANKS = 13,
    parameter BANK_ROWS = 8
) (
    input  wire                 clk,
    input  wire                 reset_n,
    input  wire                 scan_en,

    // FRAME SCHEDULER
    input  wire                 bist_start,
    input  wire                 bist_take,
    output reg                  bist_active,
    output wire                 bist_slot_valid,
    output wire [$clog2(BANK_ROWS)+4:0] bist_slot_pair,
    output wire                 bist_slot_down,
    output wire                 bist_slot_write,
    output wire                 bist_slot_check,
    output wire                 bist_slot_expect,

    // MASK SRAM
    output reg                  bist_mask_enable,
    output reg                  bist_mask_write,
    output reg  [7:0]           bist_mask_address,
    output wire [31:0]          bist_mask_data,
    input  wire [31:0]          mask_read_data,

    // BANKS
    input  wire [NUM_BANKS-1:0] bank_fail,

    // CONTROL REGISTERS
    input  wire                 bist_inject_enable,
    input  wire [3:0]           bist_inject_select,
    output reg                  bist_done,
    output wire [NUM_BANKS:0]   bist_fail
);

    localparam [3:0] MASK_INDEX = NUM_BANKS[3:0];
    localparam PAIR_BITS = $clog2(BANK_ROWS) + 5;   // word pairs of a bank

    // CLOCK GATE
    wire gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (bist_start | bist_active | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // MARCH ELEMENTS
    // Element 0 is up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0
    // and 5 up r0. Every element that writes writes the inverse of the
    // background it expects, so one bit describes both.
    reg  [2:0] element;
    reg  [PAIR_BITS-1:0] pair;
    reg        issuing;
    reg  [1:0] drain;

    assign bist_slot_valid = issuing;
    assign bist_slot_down = (element == 3'd3) | (element == 3'd4);
    assign bist_slot_write = (element != 3'd5);
    assign bist_slot_check = (element != 3'd0);
    assign bist_slot_expect = ~element[0];
    assign bist_slot_pair = bist_slot_down ? ~pair : pair;

    // The last bank compare sets its fail flag four cycles after the last
    // frame is taken, so done waits for the drain.
    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            bist_active <= 1'b0;
            bist_done <= 1'b0;
            issuing <= 1'b0;
            element <= 3'd0;
            pair <= {PAIR_BITS{1'b0}};
            drain <= 2'd0;
        end else if (bist_start) begin
            bist_active <= 1'b1;
            bist_done <= 1'b0;
            issuing <= 1'b1;
            element <= 3'd0;
            pair <= {PAIR_BITS{1'b0}};
            drain <= 2'd0;
        end else if (bist_take) begin
            pair <= pair + 1'b1;
            if (pair == {PAIR_BITS{1'b1}}) begin
                element <= element + 3'd1;
                if (element == 3'd5) begin
                    issuing <= 1'b0;
                end
            end
        end else if (bist_active & ~issuing) begin
            drain <= drain + 2'd1;
            if (drain == 2'd3) begin
                bist_active <= 1'b0;
                bist_done <= 1'b1;
            end
        end
    end

    // MASK ACCESS
    // Each BIST frame reads one mask word and writes it in the next cycle.
    // The read data is compared two cycles after the read. Where a bank has
    // more pairs than the mask has words, only the frames of pairs 0 to 255
    // take a mask word, so that every element passes over the mask once.
    wire mask_take;

    generate
        if (PAIR_BITS > 8) begin : g_mask_take
            assign mask_take = bist_take & ~|bist_slot_pair[PAIR_BITS-1:8];
        end else begin : g_mask_take
            assign mask_take = bist_take;
        end
    endgenerate

    reg       mask_write_next;
    reg       mask_expect;
    reg       mask_value;
    reg [2:0] mask_compare;
    reg       mask_fail;

    assign bist_mask_data = {32{mask_value}};

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            bist_mask_enable <= 1'b0;
            bist_mask_write <= 1'b0;
            mask_write_next <= 1'b0;
            mask_compare <= 3'd0;
            mask_fail <= 1'b0;
        end else begin
            bist_mask_enable <= mask_take | mask_write_next;
            bist_mask_write <= mask_write_next;
            mask_write_next <= mask_take & bist_slot_write;
            mask_compare <= {mask_compare[1:0], mask_take & bist_slot_check};
            if (bist_start) begin
                mask_fail <= 1'b0;
            end else if (mask_compare[2] & (mask_read_data != {32{mask_expect}})) begin
                mask_fail <= 1'b1;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (mask_take) begin
            bist_mask_address <= bist_slot_pair[7:0];
            mask_value <= ~bist_slot_expect;
            mask_expect <= bist_slot_expect ^ (bist_inject_enable & (bist_inject_select == MASK_INDEX));
        end
    end

    assign bist_fail = {mask_fail, bank_fail};

endmodule
