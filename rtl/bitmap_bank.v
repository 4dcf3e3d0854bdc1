// One bitmap bank with its read-modify-write update loop.
module bitmap_bank #(
    parameter BANK = 0,
    parameter BANK_ROWS = 8
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    // SLOT BUS
    input  wire        slot_valid,
    input  wire        slot_update,
    input  wire        slot_write,
    input  wire        slot_check,
    input  wire [$clog2(BANK_ROWS)-1:0] slot_low_bank_row,
    input  wire [3:0]  slot_low_bank,
    input  wire [$clog2(BANK_ROWS)-1:0] slot_high_bank_row,
    input  wire [3:0]  slot_high_bank,
    input  wire [5:0]  slot_word,
    input  wire [1:0]  slot_lane,
    input  wire        slot_decay,
    input  wire [3:0]  slot_shift,
    input  wire        slot_pattern,
    input  wire        slot_expect,

    // BIST
    input  wire        bist_inject_enable,
    input  wire [3:0]  bist_inject_select,
    output reg         bank_fail,

    // READOUT TAP
    output reg  [63:0] bank_read_data
);

    localparam [3:0] BANK_INDEX = BANK[3:0];
    localparam BANK_ROW_BITS = $clog2(BANK_ROWS);

    // SLOT DECODE
    // The slot names a row range of at most one row per bank, so this bank
    // takes the row of the range that falls in it, if any.
    wire                   below_low = BANK_INDEX < slot_low_bank;
    wire [BANK_ROW_BITS:0] bank_row = {1'b0, slot_low_bank_row} + {{BANK_ROW_BITS{1'b0}}, below_low};
    wire                   in_range = (bank_row < {1'b0, slot_high_bank_row})
                                    | ((bank_row == {1'b0, slot_high_bank_row}) & (BANK_INDEX <= slot_high_bank));
    wire                   selected = slot_valid & in_range;
    wire                   next_read = selected & ~slot_update;
    wire                   next_write = selected & slot_update & slot_write;
    wire                   next_check = selected & slot_update & slot_check;

    // REQUEST REGISTER
    reg        request_read;
    reg        request_write;
    reg        request_check;
    reg        read_pending;
    reg [BANK_ROW_BITS-1:0] request_bank_row;
    reg [5:0]  request_word;
    reg [3:0]  request_increment;
    reg        request_decay;
    reg        request_pattern;
    reg        request_expect;
    reg        request_forward;

    // Slot B of a frame follows slot A's write beat, so the forward select
    // is settled one cycle ahead, out of the update loop.
    wire next_forward = request_write & next_write
                      & (bank_row[BANK_ROW_BITS-1:0] == request_bank_row) & (slot_word == request_word);

    // CLOCK GATE
    wire gated_clk;
    wire gate_enable = selected | request_read | request_write | request_check | read_pending;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            request_read <= 1'b0;
            request_write <= 1'b0;
            request_check <= 1'b0;
            read_pending <= 1'b0;
        end else begin
            request_read <= next_read;
            request_write <= next_write;
            request_check <= next_check;
            read_pending <= request_read;
        end
    end

    always @(posedge gated_clk) begin
        request_bank_row <= bank_row[BANK_ROW_BITS-1:0];
        request_word <= slot_word;
        request_increment[0] <= ~slot_decay & (slot_lane == 2'd0);
        request_increment[1] <= ~slot_decay & (slot_lane == 2'd1);
        request_increment[2] <= ~slot_decay & (slot_lane == 2'd2);
        request_increment[3] <= ~slot_decay & (slot_lane == 2'd3);
        request_decay <= slot_decay;
        request_pattern <= slot_pattern;
        request_expect <= slot_expect;
        request_forward <= next_forward;
    end

    // SRAM
    wire [63:0] sram_read_data;
    wire [63:0] write_data;

    // A decay write-back of an all-zero word would write the same zeros, so
    // the access is dropped. The detect runs from the read-data register to
    // the SRAM pins, never between DOUT and that register.
    wire zero_word = ~|bank_read_data;
    wire write_back = request_write & ~(request_decay & zero_word);

    // Both depths name the block u_sram, as the bank's SRAM instance was named before the depth became a
    // parameter. Every name then sorts as it did, and the placer, which orders instances by name, gives the
    // base the layout of release 2.2.
    generate
        if (BANK_ROWS == 16) begin : u_sram
            sram_1024x64 u_wrapper (
                .clk        (gated_clk),
                .enable     (request_read | write_back),
                .write      (request_write),
                .address    ({request_bank_row, request_word}),
                .write_data (write_data),
                .read_data  (sram_read_data)
            );
        end else begin : u_sram
            sram_512x64 u_wrapper (
                .clk        (gated_clk),
                .enable     (request_read | write_back),
                .write      (request_write),
                .address    ({request_bank_row, request_word}),
                .write_data (write_data),
                .read_data  (sram_read_data)
            );
        end
    endgenerate

    // READ DATA REGISTER
    // Nothing may sit between DOUT and this register, because the bank read
    // sets the clock period.
    always @(posedge gated_clk) begin
        bank_read_data <= sram_read_data;
    end

    // FORWARD REGISTER
    // Only a hit write is ever forwarded, because the two slots of a decay or
    // BIST frame are different words. The gate sits behind the bank gate and
    // away from the SRAM and the read-data register, whose clocks the SRAM
    // lead is aimed at.
    reg [63:0] forward_data;
    wire       forward_clk;

    clock_gate u_forward_gate (
        .clk         (gated_clk),
        .enable      (request_write & ~request_decay & ~request_pattern),
        .test_enable (scan_en),
        .gated_clk   (forward_clk)
    );

    always @(posedge forward_clk) begin
        forward_data <= write_data;
    end

    // UPDATE LOOP
    // Forwarding only ever joins two hits: the two decay slots of a frame
    // are different words, so the decay takes the read data directly and
    // keeps the forward mux off its longer path.
    wire [63:0] update_data;

    // DECAY EXPONENT GATE
    // The exponent changes only when a sweep starts, so its copies load
    // through a gate that opens when the slot bus differs from lane 0's copy.
    // The copies have no reset and may power up unequal, which lane 0 alone
    // cannot see, so the gate is also open in reset to load all four alike.
    wire        shift_clk;
    wire [15:0] shift_copies;

    clock_gate u_shift_gate (
        .clk         (gated_clk),
        .enable      ((slot_shift != shift_copies[3:0]) | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            // Each lane loads its own copy of the decay exponent, so that its
            // shifter select is not buffered out to all four lanes. Synthesis
            // keeps equal registers apart, so the copies stay.
            reg [3:0] request_shift;

            always @(posedge shift_clk) begin
                request_shift <= slot_shift;
            end

            assign shift_copies[4*lane +: 4] = request_shift;

            // Hit
            wire [15:0] count = request_forward ? forward_data[16*lane +: 16] : bank_read_data[16*lane +: 16];
            wire        full = &count;
            wire [15:0] incremented = count + 16'd1;
            wire [15:0] hit_count = (request_increment[lane] & ~full) ? incremented : count;

            // Decay
            wire [15:0] stored = bank_read_data[16*lane +: 16];
            wire [15:0] shifted = stored >> request_shift;
            wire [15:0] low_mask = ~(16'hffff << request_shift);
            wire        remainder = |(stored & low_mask);
            wire [15:0] decayed = stored - shifted - {15'd0, remainder};

            assign update_data[16*lane +: 16] = request_decay ? decayed : hit_count;
        end
    endgenerate

    // A BIST write is the inverse of the background its slot expects.
    assign write_data = request_pattern ? {64{~request_expect}} : update_data;

    // BIST COMPARE
    wire invert = bist_inject_enable & (bist_inject_select == BANK_INDEX);
    wire mismatch = |(bank_read_data ^ {64{request_expect ^ invert}});

    // The first March element writes without a check, and clears the flag.
    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            bank_fail <= 1'b0;
        end else if (request_write & request_pattern & ~request_check) begin
            bank_fail <= 1'b0;
        end else if (request_check & mismatch) begin
            bank_fail <= 1'b1;
        end
    end

endmodule
