// Density engine with 1024-word banks of 16 rows, 208 rows in all.
module density_engine_1k (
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

    density_engine #(
        .BANK_ROWS (16)
    ) u_engine (
        .clk       (clk),
        .rst_n     (rst_n),
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .fft_valid (fft_valid),
        .fft_last  (fft_last),
        .fft_i     (fft_i),
        .fft_q     (fft_q),
        .fft_ready (fft_ready),
        .bmp_valid (bmp_valid),
        .bmp_last  (bmp_last),
        .bmp_data  (bmp_data),
        .bmp_ready (bmp_ready),
        .trig_hit  (trig_hit),
        .trig_bin  (trig_bin),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

endmodule
