module wrapper (clk, rst_n, din, dout);
  input clk, rst_n, din;
  output dout;
  small u_small (.clk(clk), .rst_n(rst_n), .din(din), .dout(dout));
endmodule
