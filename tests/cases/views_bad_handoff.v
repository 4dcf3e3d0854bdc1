module views_case (clk,
    fft_valid,
    bmp_last,
    scan_out);
 input clk;
 input fft_valid;
 output bmp_last;
 output [0:0] scan_out;

 wire valid_buffered;
 wire valid_inverted;

 sg13g2_buf_2 u_input (.A(fft_valid),
    .X(valid_buffered));
 sg13g2_inv_1 u_invert (.A(valid_buffered),
    .Y(valid_inverted));
 sg13g2_sdfrbpq_1 u_capture (.CLK(clk),
    .D(valid_inverted),
    .Q(scan_out[0]),
    .RESET_B(1'b1),
    .SCD(1'b0),
    .SCE(1'b0));
 sg13g2_buf_2 u_output (.A(scan_out[0]),
    .X(bmp_last));
endmodule
