// Row buffer and trace segment split into bank passes.
module rasterizer #(
    parameter NUM_BANKS = 13,
    parameter BANK_ROWS = 8
) (
    input  wire                             clk,
    input  wire                             reset_n,
    input  wire                             scan_en,

    // ROWS FROM MAGNITUDE
    input  wire                             row_valid,
    input  wire [$clog2(NUM_BANKS * BANK_ROWS)-1:0] row,
    input  wire [7:0]                       row_column,
    input  wire                             row_first,
    input  wire                             row_last,
    output reg  [4:0]                       row_fifo_free,

    // PASSES TO FRAME SCHEDULER
    output reg                              pass_valid,
    output reg  [$clog2(BANK_ROWS)-1:0]     pass_low_bank_row,
    output reg  [3:0]                       pass_low_bank,
    output reg  [$clog2(BANK_ROWS)-1:0]     pass_high_bank_row,
    output reg  [3:0]                       pass_high_bank,
    output reg  [7:0]                       pass_column,
    output reg                              pass_last,
    input  wire                             pass_take
);

    localparam ROW_BITS = $clog2(NUM_BANKS * BANK_ROWS);
    localparam BANK_ROW_BITS = $clog2(BANK_ROWS);
    localparam PLACE_BITS = BANK_ROW_BITS + 4;   // {row in bank, bank}
    localparam ENTRY_BITS = PLACE_BITS + 10;

    // ROW TO BANK AND ROW IN BANK
    // at_least[m] is row >= m x NUM_BANKS, a thermometer code of the row in
    // bank. The bank is below 16, so four bits of the difference suffice.
    wire [BANK_ROWS-1:1] at_least;

    genvar multiple;
    generate
        for (multiple = 1; multiple < BANK_ROWS; multiple = multiple + 1) begin : g_multiple
            assign at_least[multiple] = ({{(32-ROW_BITS){1'b0}}, row} >= multiple * NUM_BANKS);
        end
    endgenerate

    // Bit b of the row in bank is set over each run of 2^b values that starts
    // at an odd multiple s of 2^b, which the thermometer code shows as
    // at_least[s] without at_least[s + 2^b].
    reg [BANK_ROW_BITS-1:0] in_bank_row;
    integer bit_index;
    integer run;

    always @(*) begin
        for (bit_index = 0; bit_index < BANK_ROW_BITS; bit_index = bit_index + 1) begin
            in_bank_row[bit_index] = 1'b0;
            for (run = 1 << bit_index; run < BANK_ROWS; run = run + (2 << bit_index)) begin
                if (run + (1 << bit_index) < BANK_ROWS) begin
                    in_bank_row[bit_index] = in_bank_row[bit_index] | (at_least[run] & ~at_least[run + (1 << bit_index)]);
                end else begin
                    in_bank_row[bit_index] = in_bank_row[bit_index] | at_least[run];
                end
            end
        end
    end

    wire [3:0] in_bank_base = in_bank_row * NUM_BANKS[3:0];
    wire [3:0] in_bank = row[3:0] - in_bank_base;

    // ROW FIFO
    // An entry holds {last, first, column, row in bank, bank}. Each entry has
    // its own clock gate, open for the row written into it.
    wire [ENTRY_BITS-1:0] fifo_entry [0:15];
    reg  [3:0]  write_pointer;
    reg  [3:0]  read_pointer;
    wire        fifo_empty = row_fifo_free[4];
    wire        fifo_pop;

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
            localparam [3:0] INDEX = entry;

            reg  [ENTRY_BITS-1:0] stored;
            wire        entry_clk;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (row_valid & (write_pointer == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                stored <= {row_last, row_first, row_column, in_bank_row, in_bank};
            end

            assign fifo_entry[entry] = stored;
        end
    endgenerate

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            row_fifo_free <= 5'd16;
        end else begin
            if (row_valid) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (fifo_pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
            row_fifo_free <= row_fifo_free + {4'd0, fifo_pop} - {4'd0, row_valid};
        end
    end

    // SEGMENT OF THE HEAD ENTRY
    wire [ENTRY_BITS-1:0] head = fifo_entry[read_pointer];
    wire                  head_last = head[ENTRY_BITS-1];
    wire                  head_first = head[ENTRY_BITS-2];
    wire [7:0]            head_column = head[PLACE_BITS+7:PLACE_BITS];
    wire [PLACE_BITS-1:0] head_row = head[PLACE_BITS-1:0];

    // Rows are kept as {row in bank, bank}, which orders like the row.
    reg  [PLACE_BITS-1:0] previous_row;
    wire                  head_above = head_row < previous_row;
    wire [PLACE_BITS-1:0] head_low = (head_first | head_above) ? head_row : previous_row;
    wire [PLACE_BITS-1:0] head_high = (head_first | ~head_above) ? head_row : previous_row;

    // PASS REGISTER
    // A pass covers NUM_BANKS rows from its low row. The next pass of the
    // same segment starts one row in bank further on.
    reg                     pass_more;
    reg                     pass_bin_last;
    wire                    advance = pass_take & pass_more;
    wire                    load = ~fifo_empty & (~pass_valid | (pass_take & ~pass_more));
    wire [BANK_ROW_BITS-1:0] next_low_bank_row = advance ? pass_low_bank_row + 1'b1 : head_low[PLACE_BITS-1:4];
    wire [3:0]              next_low_bank = advance ? pass_low_bank : head_low[3:0];
    wire [PLACE_BITS-1:0]   next_high = advance ? {pass_high_bank_row, pass_high_bank} : head_high;
    wire                    next_bin_last = advance ? pass_bin_last : head_last;
    wire [BANK_ROW_BITS:0]  next_after_row = {1'b0, next_low_bank_row} + 1'b1;
    wire                    next_more = ({next_after_row, next_low_bank} <= {1'b0, next_high});

    assign fifo_pop = load;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pass_valid <= 1'b0;
        end else if (advance | load) begin
            pass_valid <= 1'b1;
        end else if (pass_take) begin
            pass_valid <= 1'b0;
        end
    end

    // PASS AND HEAD GATES
    wire pass_clk;
    wire head_clk;

    clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (advance | load),
        .test_enable (scan_en),
        .gated_clk   (pass_clk)
    );

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge pass_clk) begin
        pass_low_bank_row <= next_low_bank_row;
        pass_low_bank <= next_low_bank;
        pass_high_bank_row <= next_high[PLACE_BITS-1:4];
        pass_high_bank <= next_high[3:0];
        pass_more <= next_more;
        pass_bin_last <= next_bin_last;
        pass_last <= next_bin_last & ~next_more;
    end

    always @(posedge head_clk) begin
        pass_column <= head_column;
        previous_row <= head_row;
    end

endmodule
