// Core register file with mask access, counters, status and commands.
module control_registers #(
    parameter NUM_BANKS = 13,
    parameter BANK_ROWS = 8
) (
    input  wire                 clk,
    input  wire                 reset_n,
    input  wire                 scan_en,

    // ACCESS FROM THE REGISTER PORT
    input  wire                 access_request,
    input  wire                 access_write,
    input  wire [11:0]          access_address,
    input  wire [31:0]          access_write_data,
    output reg                  access_done,
    output wire [31:0]          access_read_data,

    // SETTINGS
    output reg                  trigger_enable,
    output reg  [15:0]          ref_level,
    output reg  [15:0]          row_scale,
    output reg  [3:0]           decay_shift,
    output reg  [15:0]          decay_period,
    output reg                  decay_period_write,
    output reg                  bist_inject_enable,
    output reg  [3:0]           bist_inject_select,

    // MASK ACCESS
    output reg                  mask_request,
    output wire                 mask_write,
    output wire [7:0]           mask_address,
    output wire [31:0]          mask_write_data,
    input  wire                 mask_done,
    input  wire [31:0]          mask_read_data,

    // BANK WORK
    output reg                  decay_request,
    output reg                  readout_request,
    output reg                  bist_request,
    input  wire                 decay_busy,
    input  wire                 readout_busy,
    input  wire                 bist_busy,
    input  wire                 spectrum_done,

    // INPUT AND TRIGGER EVENTS
    input  wire                 framing_error,
    input  wire                 synced,
    input  wire                 trigger_event,
    input  wire [7:0]           trigger_bin,

    // MEMORY BIST
    input  wire                 bist_active,
    input  wire                 bist_done,
    input  wire [NUM_BANKS:0]   bist_fail
);

    localparam [1:0] DEPTH_CODE = (BANK_ROWS == 16) ? 2'd1 : 2'd0;
    localparam [5:0] BANK_COUNT = NUM_BANKS[5:0];
    localparam [7:0] REVISION = 8'h02;   // of the specification; 8'h01 in release 1.0

    // One row per dB at 8 rows a bank and two at 16, in 8.8 fixed point, so
    // that from reset both depths span 108 dB down to 4 or 5 dB.
    localparam [15:0] ROW_SCALE_RESET = BANK_ROWS * 32;

    // ADDRESS DECODE
    wire mask_access = (access_address[11:8] == 4'h1);
    wire register_access = access_request & ~mask_access;
    wire register_write = register_access & access_write;

    wire control_write = register_write & (access_address == 12'h001);
    wire command_write = register_write & (access_address == 12'h002);
    wire ref_level_write = register_write & (access_address == 12'h004);
    wire row_scale_write = register_write & (access_address == 12'h005);
    wire decay_shift_write = register_write & (access_address == 12'h006);
    wire period_write = register_write & (access_address == 12'h007);
    wire bist_inject_write = register_write & (access_address == 12'h00D);

    // CLOCK GATE
    wire register_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (~reset_n | access_request | mask_done),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
    );

    // WRITABLE REGISTERS
    // The 16-bit settings load through gates of their own behind the register
    // file's gate. The two with a reset value other than zero keep their gate
    // open in reset, because a two-state simulation that starts with the reset
    // already low sees no reset edge and takes the value only at a clock edge.
    always @(posedge register_clk or negedge reset_n) begin
        if (!reset_n) begin
            trigger_enable <= 1'b0;
            decay_shift <= 4'd4;
            bist_inject_enable <= 1'b0;
            bist_inject_select <= 4'd0;
        end else begin
            if (control_write) begin
                trigger_enable <= access_write_data[0];
            end
            if (decay_shift_write) begin
                decay_shift <= access_write_data[3:0];
            end
            if (bist_inject_write) begin
                bist_inject_enable <= access_write_data[8];
                bist_inject_select <= access_write_data[3:0];
            end
        end
    end

    wire ref_level_clk;
    wire row_scale_clk;
    wire decay_period_clk;

    clock_gate u_ref_level_gate (
        .clk         (register_clk),
        .enable      (ref_level_write | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (ref_level_clk)
    );

    clock_gate u_row_scale_gate (
        .clk         (register_clk),
        .enable      (row_scale_write | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (row_scale_clk)
    );

    clock_gate u_decay_period_gate (
        .clk         (register_clk),
        .enable      (period_write),
        .test_enable (scan_en),
        .gated_clk   (decay_period_clk)
    );

    always @(posedge ref_level_clk or negedge reset_n) begin
        if (!reset_n) begin
            ref_level <= 16'h6C00;
        end else begin
            ref_level <= access_write_data[15:0];
        end
    end

    always @(posedge row_scale_clk or negedge reset_n) begin
        if (!reset_n) begin
            row_scale <= ROW_SCALE_RESET;
        end else begin
            row_scale <= access_write_data[15:0];
        end
    end

    always @(posedge decay_period_clk or negedge reset_n) begin
        if (!reset_n) begin
            decay_period <= 16'd0;
        end else begin
            decay_period <= access_write_data[15:0];
        end
    end

    // COUNTERS
    // A clear from COMMAND wins over an event in the same cycle.
    reg [31:0] spectrum_count;
    reg [31:0] trigger_count;
    reg [15:0] framing_errors;
    reg [7:0]  last_trigger;

    wire clear_counters = command_write & access_write_data[3];

    // Each counter runs on a gate that opens for its event or the clear.
    wire spectrum_count_clk;
    wire trigger_count_clk;
    wire framing_errors_clk;
    wire framing_errors_full = &framing_errors;

    clock_gate u_spectrum_count_gate (
        .clk         (clk),
        .enable      (clear_counters | spectrum_done),
        .test_enable (scan_en),
        .gated_clk   (spectrum_count_clk)
    );

    clock_gate u_trigger_count_gate (
        .clk         (clk),
        .enable      (clear_counters | trigger_event),
        .test_enable (scan_en),
        .gated_clk   (trigger_count_clk)
    );

    clock_gate u_framing_errors_gate (
        .clk         (clk),
        .enable      (clear_counters | (framing_error & ~framing_errors_full)),
        .test_enable (scan_en),
        .gated_clk   (framing_errors_clk)
    );

    always @(posedge spectrum_count_clk or negedge reset_n) begin
        if (!reset_n) begin
            spectrum_count <= 32'd0;
        end else if (clear_counters) begin
            spectrum_count <= 32'd0;
        end else begin
            spectrum_count <= spectrum_count + 32'd1;
        end
    end

    always @(posedge trigger_count_clk or negedge reset_n) begin
        if (!reset_n) begin
            trigger_count <= 32'd0;
            last_trigger <= 8'd0;
        end else if (clear_counters) begin
            trigger_count <= 32'd0;
            last_trigger <= 8'd0;
        end else begin
            trigger_count <= trigger_count + 32'd1;
            last_trigger <= trigger_bin;
        end
    end

    // The error count sticks at its maximum.
    always @(posedge framing_errors_clk or negedge reset_n) begin
        if (!reset_n) begin
            framing_errors <= 16'd0;
        end else if (clear_counters) begin
            framing_errors <= 16'd0;
        end else begin
            framing_errors <= framing_errors + 16'd1;
        end
    end

    // COMMANDS
    // The frame scheduler counts the spectra of the periodic decay itself and
    // restarts its count on the DECAY_PERIOD write pulse. In revision 2 the
    // clear of the counters restarts it too, through the same pulse, which
    // keeps its revision 1 name.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            decay_request <= 1'b0;
            readout_request <= 1'b0;
            bist_request <= 1'b0;
            decay_period_write <= 1'b0;
        end else begin
            decay_request <= command_write & access_write_data[0];
            decay_period_write <= period_write | clear_counters;
            readout_request <= command_write & access_write_data[1];
            bist_request <= command_write & access_write_data[2];
        end
    end

    // MASK ACCESS
    // The request rises only while BIST is idle and then stays until mask_done.
    wire mask_start = access_request & mask_access;
    reg  mask_pending;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            mask_pending <= 1'b0;
            mask_request <= 1'b0;
        end else begin
            if (mask_start) begin
                mask_pending <= 1'b1;
            end else if (mask_done) begin
                mask_pending <= 1'b0;
            end
            if (mask_done) begin
                mask_request <= 1'b0;
            end else if ((mask_start | mask_pending) & ~bist_active) begin
                mask_request <= 1'b1;
            end
        end
    end

    assign mask_write = access_write;
    assign mask_address = access_address[7:0];
    assign mask_write_data = access_write_data;

    // READ MULTIPLEXER
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        case (access_address)
            12'h000: read_value = {16'h4445, DEPTH_CODE, BANK_COUNT, REVISION};
            12'h001: read_value[0] = trigger_enable;
            12'h003: read_value[3:0] = {synced, bist_busy, readout_busy, decay_busy};
            12'h004: read_value[15:0] = ref_level;
            12'h005: read_value[15:0] = row_scale;
            12'h006: read_value[3:0] = decay_shift;
            12'h007: read_value[15:0] = decay_period;
            12'h008: read_value = spectrum_count;
            12'h009: read_value = trigger_count;
            12'h00A: read_value[15:0] = framing_errors;
            12'h00B: read_value[7:0] = last_trigger;
            12'h00C: begin
                read_value[16] = bist_done;
                read_value[NUM_BANKS:0] = bist_fail;
            end
            12'h00D: begin
                read_value[8] = bist_inject_enable;
                read_value[3:0] = bist_inject_select;
            end
            default: read_value = 32'd0;
        endcase
    end

    // ACCESS COMPLETION
    // The read data stays until the next access, so the port side can take it
    // once it sees the acknowledge.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            access_done <= 1'b0;
        end else begin
            access_done <= register_access | mask_done;
        end
    end

    // The port side samples the held read data on its own clock, so the word
    // keeps its load enable and its gate opens only for a load, never in reset.
    reg [31:0] held_rdata;
    wire       held_rdata_clk;

    clock_gate u_held_rdata_gate (
        .clk         (register_clk),
        .enable      (register_access | mask_done),
        .test_enable (scan_en),
        .gated_clk   (held_rdata_clk)
    );

    always @(posedge held_rdata_clk) begin
        if (register_access) begin
            held_rdata <= read_value;
        end else if (mask_done) begin
            held_rdata <= mask_read_data;
        end
    end

    assign access_read_data = held_rdata;

endmodule
