module bbf_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input              reset_n,
  input  [WIDTH-1:0] async_in,
  output [WIDTH-1:0] sync_out
);

  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= {WIDTH{1'b0}};
      stage2 <= {WIDTH{1'b0}};
    end else begin
      stage1 <= async_in;
      stage2 <= stage1;
    end
  end

  assign sync_out = stage2;

endmodule
