module bbf_reset_sync (
  input  clk,
  input  rst_n_port,
  input  test_mode,
  output reset_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n_port) begin
    if (!rst_n_port) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign reset_n = test_mode ? rst_n_port : stage2;

endmodule
