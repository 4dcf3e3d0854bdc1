// Row-major bitmap readout with gather pipeline and output FIFO.
module bitmap_readout #(
    parameter NUM_BANKS = 13,
    parameter BANK_ROWS = 8
) (
    input  wire                    clk,
    input  wire                    reset_n,
    input  wire                    scan_en,

    // FRAME SCHEDULER
    input  wire                    readout_start,
    output wire                    readout_read,
    output reg  [$clog2(BANK_ROWS)-1:0] readout_bank_row,
    output reg  [3:0]              readout_bank,
    output reg  [5:0]              readout_word,
    output reg                     readout_done,

    // BANK TAPS
    input  wire [64*NUM_BANKS-1:0] bank_read_data,

    // STREAM
    output reg                     bmp_valid,
    output reg                     bmp_last,
    output reg  [63:0]             bmp_data,
    input  wire                    bmp_ready
);

    // Banks are gathered in groups of four, one per bank column of the
    // floorplan, and each group is registered at the foot of its spine.
    localparam GROUPS = (NUM_BANKS + 3) / 4;
    localparam [3:0] LAST_BANK = NUM_BANKS[3:0] - 4'd1;
    localparam BANK_ROW_BITS = $clog2(BANK_ROWS);
    localparam [BANK_ROW_BITS-1:0] LAST_BANK_ROW = {BANK_ROW_BITS{1'b1}};   // BANK_ROWS is a power of two

    // A read issued in cycle t is in the output register from cycle t + 6,
    // and its credit returns in the cycle after the word leaves. Seven
    // credits keep one word a cycle going: six FIFO entries and the output
    // register.
    localparam DEPTH = 6;
    localparam [2:0] CREDITS = DEPTH + 1;

    // CLOCK GATE
    reg        running;
    reg [4:0]  issue_valid;
    reg [2:0]  fifo_count;
    wire       gated_clk;
    wire       gate_enable = readout_start | running | (|issue_valid) | bmp_valid | readout_done;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // SEQUENCER
    // Rows in order, each row held in bank (row mod NUM_BANKS) at row in
    // bank (row div NUM_BANKS), words 0 to 63 within a row.
    reg        issued_all;
    reg [2:0]  credits;
    wire       transfer = bmp_valid & bmp_ready;
    wire       final_read = (readout_bank_row == LAST_BANK_ROW) & (readout_bank == LAST_BANK) & (readout_word == 6'd63);

    assign readout_read = running & ~issued_all & (credits != 3'd0);

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            running <= 1'b0;
            issued_all <= 1'b0;
            credits <= CREDITS;
            readout_bank_row <= {BANK_ROW_BITS{1'b0}};
            readout_bank <= 4'd0;
            readout_word <= 6'd0;
            readout_done <= 1'b0;
        end else begin
            readout_done <= transfer & bmp_last;
            if (readout_start) begin
                running <= 1'b1;
                issued_all <= 1'b0;
            end else if (transfer & bmp_last) begin
                running <= 1'b0;
            end
            credits <= credits - {2'd0, readout_read} + {2'd0, transfer};
            if (readout_read) begin
                readout_word <= readout_word + 6'd1;
                if (readout_word == 6'd63) begin
                    if (readout_bank == LAST_BANK) begin
                        readout_bank <= 4'd0;
                        readout_bank_row <= readout_bank_row + 1'b1;
                    end else begin
                        readout_bank <= readout_bank + 4'd1;
                    end
                end
                if (final_read) begin
                    issued_all <= 1'b1;
                end
            end
        end
    end

    // ISSUE PIPELINE
    // Stage 0 is the slot bus, 1 the bank request, 2 the SRAM read, 3 the
    // bank read-data register, 4 the group register.
    reg [3:0]  issue_bank [0:4];
    reg [4:0]  issue_last;
    integer    stage;

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            issue_valid <= 5'd0;
        end else begin
            issue_valid <= {issue_valid[3:0], readout_read};
        end
    end

    always @(posedge gated_clk) begin
        issue_bank[0] <= readout_bank;
        issue_last <= {issue_last[3:0], final_read};
        for (stage = 1; stage < 5; stage = stage + 1) begin
            issue_bank[stage] <= issue_bank[stage - 1];
        end
    end

    // GATHER
    reg [63:0] group_data [0:GROUPS-1];
    integer    group;
    integer    member;

    always @(posedge gated_clk) begin
        for (group = 0; group < GROUPS; group = group + 1) begin
            group_data[group] <= bank_read_data[64*(4*group) +: 64];
            for (member = 1; member < 4; member = member + 1) begin
                if ((4*group + member < NUM_BANKS) && (issue_bank[3][1:0] == member[1:0])) begin
                    group_data[group] <= bank_read_data[64*(4*group + member) +: 64];
                end
            end
        end
    end

    wire [63:0] gathered = group_data[issue_bank[4][3:2]];
    wire        arrive = issue_valid[4];
    wire        arrive_last = issue_last[4];

    // OUTPUT FIFO
    wire [64:0] fifo_entry [0:DEPTH-1];
    reg  [2:0]  write_pointer;
    reg  [2:0]  read_pointer;
    wire        fifo_empty = (fifo_count == 3'd0);
    wire        output_load = ~bmp_valid | bmp_ready;
    wire        from_fifo = output_load & ~fifo_empty;
    wire        to_fifo = arrive & ~(output_load & fifo_empty);
    wire [2:0]  write_next = (write_pointer == DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
    wire [2:0]  read_next = (read_pointer == DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;

    // FIFO HEAD
    // The pointer never passes DEPTH - 1, but its codes 6 and 7 are decoded to
    // entry 0 so that the read is defined for every pointer value.
    reg [64:0] fifo_head;

    always @(*) begin
        case (read_pointer)
            3'd1: fifo_head = fifo_entry[1];
            3'd2: fifo_head = fifo_entry[2];
            3'd3: fifo_head = fifo_entry[3];
            3'd4: fifo_head = fifo_entry[4];
            3'd5: fifo_head = fifo_entry[5];
            default: fifo_head = fifo_entry[0];
        endcase
    end

    // Every arriving word is written at the write pointer, which moves on
    // only when the word is not taken straight into the output register.
    // This keeps bmp_ready, which arrives late, off the entry gates.
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            localparam [2:0] INDEX = entry;

            reg  [64:0] stored;
            wire        entry_clk;

            clock_gate u_entry_gate (
                .clk         (gated_clk),
                .enable      (arrive & (write_pointer == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                stored <= {arrive_last, gathered};
            end

            assign fifo_entry[entry] = stored;
        end
    endgenerate

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            fifo_count <= 3'd0;
            bmp_valid <= 1'b0;
            bmp_last <= 1'b0;
        end else begin
            if (to_fifo) begin
                write_pointer <= write_next;
            end
            if (from_fifo) begin
                read_pointer <= read_next;
            end
            fifo_count <= fifo_count + {2'd0, to_fifo} - {2'd0, from_fifo};
            if (output_load) begin
                bmp_valid <= ~fifo_empty | arrive;
                bmp_last <= fifo_empty ? arrive_last : fifo_head[64];
            end
        end
    end

    // OUTPUT REGISTER
    always @(posedge gated_clk) begin
        if (output_load) begin
            bmp_data <= fifo_empty ? gathered : fifo_head[63:0];
        end
    end

endmodule
