module bbf_booth_multiplier #(
  parameter A_WIDTH = 18,
  parameter B_WIDTH = 18
) (
  input  [A_WIDTH-1:0]         multiplicand,
  input  [B_WIDTH-1:0]         multiplier,
  input                        negate,
  output [A_WIDTH+B_WIDTH-1:0] sum,
  output [A_WIDTH+B_WIDTH-1:0] carry
);

  localparam WIDTH = A_WIDTH + B_WIDTH;
  localparam DIGITS = B_WIDTH / 2;
  localparam ROWS = DIGITS + 1;

  // each partial product is kept as {~sign, low bits}, which is its value
  // plus 2^(A_WIDTH + 2i). The constant row takes those offsets back out
  // and adds 2^(WIDTH-1), so every row is non-negative and
  // sum + carry = product + 2^(WIDTH-1) exactly.
  function [WIDTH-1:0] offset_row;
    input integer unused;
    integer digit;
    reg [WIDTH-1:0] value;
    begin
      value = {1'b1, {(WIDTH-1){1'b0}}};
      for (digit = 0; digit < DIGITS; digit = digit + 1)
        value = value - ({{(WIDTH-1){1'b0}}, 1'b1} << (A_WIDTH + 2 * digit));
      offset_row = value;
    end
  endfunction

  localparam [WIDTH-1:0] OFFSET = offset_row(0);

  wire [B_WIDTH:0]      digit_bits = {multiplier, 1'b0};
  wire [DIGITS-1:0]     negative;
  wire [ROWS*WIDTH-1:0] rows;

  // encoders and selection
  genvar digit;
  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : partial
      wire             one;
      wire             two;
      wire [A_WIDTH:0] magnitude;
      wire [A_WIDTH:0] selected;
      wire [WIDTH-1:0] row;

      bbf_booth_encoder u_encoder (
        .bits     (digit_bits[2*digit+2:2*digit]),
        .invert   (negate),
        .one      (one),
        .two      (two),
        .negative (negative[digit])
      );

      assign magnitude = one ? {multiplicand[A_WIDTH-1], multiplicand} : two ? {multiplicand, 1'b0} : {(A_WIDTH+1){1'b0}};
      assign selected = magnitude ^ {(A_WIDTH+1){negative[digit]}};

      // sign extension by inverted sign bit, with the previous row's +1
      if (digit == 0) begin : head
        assign row = {{(B_WIDTH-1){1'b0}}, ~selected[A_WIDTH], selected[A_WIDTH-1:0]};
      end else begin : body
        assign row = ({{(B_WIDTH-1){1'b0}}, ~selected[A_WIDTH], selected[A_WIDTH-1:0]} << (2 * digit))
                   | ({{(WIDTH-1){1'b0}}, negative[digit-1]} << (2 * digit - 2));
      end

      assign rows[digit*WIDTH +: WIDTH] = row;
    end
  endgenerate

  // constant row, carrying the last digit's +1 in its empty low bits
  assign rows[DIGITS*WIDTH +: WIDTH] = OFFSET | ({{(WIDTH-1){1'b0}}, negative[DIGITS-1]} << (2 * DIGITS - 2));

  bbf_compressor_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
