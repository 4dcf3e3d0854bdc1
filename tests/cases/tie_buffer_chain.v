module tie_buffer_chain (clk, data, state);
  input clk;
  input data;
  output state;
  wire tie_high;
  wire tie_buffered;
  wire reset_b;
  sg13g2_tiehi _1_ (.L_HI(tie_high));
  sg13g2_buf_1 _2_ (.A(tie_high), .X(tie_buffered));
  sg13g2_inv_1 _3_ (.A(tie_buffered), .Y(reset_b));
  sg13g2_dfrbpq_1 \u_unit.state$_DFF_P_  (.CLK(clk), .D(data), .RESET_B(reset_b), .Q(state));
endmodule
