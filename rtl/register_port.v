// Request/acknowledge register port and its crossing into the core clock.
module register_port (
    // PORT SIDE
    input  wire        reg_clk,
    input  wire        port_reset_n,       // reg_rst_n on reg_clk
    input  wire        core_port_reset_n,  // rst_n on reg_clk
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    // CORE SIDE
    input  wire        clk,
    input  wire        reset_n,
    output reg         access_request,
    output reg         access_write,
    output reg  [11:0] access_address,
    output reg  [31:0] access_write_data,
    input  wire        access_done,
    input  wire [31:0] access_read_data,

    // TEST
    input  wire        scan_en
);

    // PORT SIDE HANDSHAKE
    reg  request_level;
    reg  served;
    reg  acknowledge;
    wire acknowledge_seen;

    // A new request waits until the core has dropped the acknowledge of the
    // previous one, which after a port reset may still be on its way.
    wire take = reg_req & ~request_level & ~served & ~acknowledge_seen & core_port_reset_n;
    wire finish = request_level & acknowledge_seen;

    // reg_ack stays high until the core has dropped its acknowledge as well, so
    // that the request that follows its fall is taken at the next edge.
    wire served_next = finish | (served & (reg_req | acknowledge_seen));

    always @(posedge reg_clk or negedge port_reset_n) begin
        if (!port_reset_n) begin
            request_level <= 1'b0;
            served <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            if (take) begin
                request_level <= 1'b1;
            end else if (finish) begin
                request_level <= 1'b0;
            end
            served <= served_next;
            reg_ack <= served_next & core_port_reset_n;
        end
    end

    // PORT READ DATA
    wire rdata_clk;

    clock_gate u_rdata_gate (
        .clk         (reg_clk),
        .enable      (finish),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk or negedge port_reset_n) begin
        if (!port_reset_n) begin
            reg_rdata <= 32'd0;
        end else begin
            reg_rdata <= access_read_data;
        end
    end

    // HELD REQUEST WORDS
    // These keep their load enable on the free port clock. A gate would need
    // a hold cell on every bit behind the port's inputs for little saving at
    // 50 MHz, and a gate open in reset would load the port's inputs while the
    // core may be capturing them.
    reg        held_write;
    reg [11:0] held_address;
    reg [31:0] held_wdata;

    always @(posedge reg_clk) begin
        if (take) begin
            held_write <= reg_we;
            held_address <= reg_addr;
            held_wdata <= reg_wdata;
        end
    end

    // The acknowledge synchronizer is cleared by the core reset alone, so that
    // after a port reset it still shows an acknowledge the core has not dropped.
    synchronizer u_acknowledge_sync (
        .clk      (reg_clk),
        .reset_n  (core_port_reset_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    // CORE SIDE HANDSHAKE
    wire request_seen;

    synchronizer u_request_sync (
        .clk      (clk),
        .reset_n  (reset_n),
        .data_in  (request_level),
        .data_out (request_seen)
    );

    reg busy;
    reg dropped;

    wire start = request_seen & ~busy & ~acknowledge;

    // A request that falls while its access runs was withdrawn by a port reset.
    // The access completes, but it is not acknowledged.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            access_request <= 1'b0;
            busy <= 1'b0;
            dropped <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            access_request <= start;
            if (start) begin
                busy <= 1'b1;
            end else if (access_done) begin
                busy <= 1'b0;
            end
            if (start) begin
                dropped <= 1'b0;
            end else if (busy & ~request_seen) begin
                dropped <= 1'b1;
            end
            if (busy & access_done & ~dropped & request_seen) begin
                acknowledge <= 1'b1;
            end else if (~request_seen) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // CAPTURE OF THE HELD WORDS
    wire access_clk;

    clock_gate u_access_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always @(posedge access_clk) begin
        access_write <= held_write;
        access_address <= held_address;
        access_write_data <= held_wdata;
    end

endmodule
