module small (clk, rst_n, din, dout);
  input clk, rst_n, din;
  output dout;
  wire c1, c2, c3, d1, d2, d3, q, q2, o1, o2, o3, o4;
  sg13g2_buf_1 cb1 (.A(clk), .X(c1));
  sg13g2_buf_1 cb2 (.A(c1), .X(c2));
  sg13g2_buf_1 cb3 (.A(c2), .X(c3));
  sg13g2_buf_1 db1 (.A(din), .X(d1));
  sg13g2_buf_1 db2 (.A(d1), .X(d2));
  sg13g2_buf_1 db3 (.A(d2), .X(d3));
  sg13g2_dfrbp_1 r1 (.D(d3), .CLK(c3), .RESET_B(rst_n), .Q(q));
  sg13g2_dfrbp_1 r2 (.D(din), .CLK(c1), .RESET_B(rst_n), .Q(q2));
  sg13g2_buf_1 ob1 (.A(q), .X(o1));
  sg13g2_buf_1 ob2 (.A(o1), .X(o2));
  sg13g2_buf_1 ob3 (.A(o2), .X(o3));
  sg13g2_buf_1 ob4 (.A(o3), .X(o4));
  sg13g2_and2_1 oa (.A(o4), .B(q2), .X(dout));
endmodule
