module bbf_mac (
  input         clk,
  input         rst_n,
  input         enable,
  input         issue,
  input  [17:0] a,
  input  [17:0] b,
  input         subtract,
  input         first,
  input         last,
  input  [4:0]  shift,
  input  [47:0] addend,
  output [17:0] result,
  output        result_valid,
  output [47:0] accumulator
);

  // operand stage
  reg        operand_valid;
  reg [17:0] operand_a;
  reg [17:0] operand_b;
  reg        operand_subtract;
  reg        operand_first;
  reg        operand_last;
  reg [4:0]  operand_shift;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      operand_valid <= 1'b0;
    else if (enable)
      operand_valid <= issue;
  end

  always @(posedge clk) begin
    if (enable && issue) begin
      operand_a <= a;
      operand_b <= b;
      operand_subtract <= subtract;
      operand_first <= first;
      operand_last <= last;
      operand_shift <= shift;
    end
  end

  // booth rows, registered in M1
  wire [35:0] product_sum;
  wire [35:0] product_carry;

  bbf_booth_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (18)
  ) u_booth (
    .multiplicand (operand_a),
    .multiplier   (operand_b),
    .negate       (operand_subtract),
    .sum          (product_sum),
    .carry        (product_carry)
  );

  reg        m1_valid;
  reg [35:0] m1_sum;
  reg [35:0] m1_carry;
  reg        m1_first;
  reg        m1_last;
  reg [4:0]  m1_shift;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      m1_valid <= 1'b0;
    else if (enable)
      m1_valid <= operand_valid;
  end

  always @(posedge clk) begin
    if (enable && operand_valid) begin
      m1_sum <= product_sum;
      m1_carry <= product_carry;
      m1_first <= operand_first;
      m1_last <= operand_last;
      m1_shift <= operand_shift;
    end
  end

  // accumulator loop in M2
  // the rows carry a bias of 2^35. It is removed by extending the sum row
  // with its inverted top bit, which keeps the loop at one 3:2 level.
  reg  [47:0] accumulator_value;
  wire [47:0] base = m1_first ? addend : accumulator_value;
  wire [47:0] row_sum = {{13{~m1_sum[35]}}, m1_sum[34:0]};
  wire [47:0] row_carry = {12'd0, m1_carry};
  wire [47:0] merged_sum = base ^ row_sum ^ row_carry;
  wire [47:0] merged_carry = ((base & row_sum) | (base & row_carry) | (row_sum & row_carry)) << 1;
  wire [47:0] next_accumulator;

  bbf_prefix_adder #(
    .WIDTH (48)
  ) u_adder (
    .x   (merged_sum),
    .y   (merged_carry),
    .sum (next_accumulator)
  );

  reg       m2_last;
  reg [4:0] m2_shift;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      m2_last <= 1'b0;
    else if (enable)
      m2_last <= m1_valid && m1_last;
  end

  always @(posedge clk) begin
    if (enable && m1_valid) begin
      accumulator_value <= next_accumulator;
      m2_shift <= m1_shift;
    end
  end

  // rounding and saturation in M3
  // (acc + 2^(s-1)) >> s equals (acc >> s) plus bit s-1 of acc. The range is
  // judged before the rounding bit is added, so only the 18-bit window needs
  // an incrementer: a carry out of the window can only come from the largest
  // positive value, which then saturates to itself.
  wire [47:0] shifted = $signed(accumulator_value) >>> m2_shift;
  wire [5:0]  round_index = {1'b0, m2_shift} - 6'd1;
  wire        round_bit = (m2_shift != 5'd0) && accumulator_value[round_index];
  wire        in_range = (&shifted[47:17]) | ~(|shifted[47:17]);
  wire        window_full = (shifted[17:0] == 18'h1ffff);
  wire [17:0] rounded = shifted[17:0] + {17'd0, round_bit};
  reg  [17:0] saturated;

  always @(*) begin
    if (!in_range)
      saturated = shifted[47] ? 18'h20000 : 18'h1ffff;
    else if (window_full)
      saturated = 18'h1ffff;
    else
      saturated = rounded;
  end

  reg        result_value_valid;
  reg [17:0] result_value;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result_value_valid <= 1'b0;
    else if (enable)
      result_value_valid <= m2_last;
  end

  always @(posedge clk) begin
    if (enable && m2_last)
      result_value <= saturated;
  end

  assign result = result_value;
  assign result_valid = result_value_valid;
  assign accumulator = accumulator_value;

endmodule
