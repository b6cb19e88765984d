module bbf_recip (
  input         clk,
  input         rst_n,
  input         enable,
  input         in_valid,
  input  [17:0] in_variance,
  output        out_valid,
  output [17:0] out_mantissa,
  output [3:0]  out_exponent,
  output        out_bad
);

  // seed table, 2^33 / D rounded half-up at the middle of each interval
  // verilator lint_off UNUSEDSIGNAL
  function [16:0] seed_entry;
    input integer index;
    reg [35:0] divisor;
    reg [35:0] quotient;
    begin
      divisor = 36'd65792 + 36'd512 * index;
      quotient = ((36'd1 << 34) + divisor) / (divisor << 1);
      seed_entry = quotient[16:0];
    end
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  wire [128*17-1:0] seed_table;

  genvar entry;
  generate
    for (entry = 0; entry < 128; entry = entry + 1) begin : table_entry
      assign seed_table[entry*17 +: 17] = seed_entry(entry);
    end
  endgenerate

  reg [7:0] valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= 8'd0;
    else if (enable)
      valid <= {valid[6:0], in_valid};
  end

  // input register
  reg [17:0] variance;

  always @(posedge clk) begin
    if (enable && in_valid)
      variance <= in_variance;
  end

  // normalize
  // shifting by 8, 4, 2 and 1 in turn brings the leading one to bit 16.
  wire        too_small = variance[17] || (variance[16:1] == 16'd0);
  wire        shift_8 = variance[16:9] == 8'd0;
  wire [16:0] after_8 = shift_8 ? {variance[8:0], 8'd0} : variance[16:0];
  wire        shift_4 = after_8[16:13] == 4'd0;
  wire [16:0] after_4 = shift_4 ? {after_8[12:0], 4'd0} : after_8;
  wire        shift_2 = after_4[16:15] == 2'd0;
  wire [16:0] after_2 = shift_2 ? {after_4[14:0], 2'd0} : after_4;
  wire        shift_1 = !after_2[16];
  wire [16:0] after_1 = shift_1 ? {after_2[15:0], 1'b0} : after_2;

  reg [16:0] normal_2;
  reg [3:0]  exponent_2;
  reg        bad_2;

  always @(posedge clk) begin
    if (enable && valid[0]) begin
      normal_2 <= after_1;
      exponent_2 <= {shift_8, shift_4, shift_2, shift_1};
      bad_2 <= too_small;
    end
  end

  // seed lookup
  reg [16:0] normal_3;
  reg [16:0] seed_3;
  reg [3:0]  exponent_3;
  reg        bad_3;

  always @(posedge clk) begin
    if (enable && valid[1]) begin
      normal_3 <= normal_2;
      seed_3 <= seed_table[normal_2[15:9]*17 +: 17];
      exponent_3 <= exponent_2;
      bad_3 <= bad_2;
    end
  end

  // first multiplier tree, t = u * seed
  wire [35:0] first_sum;
  wire [35:0] first_carry;

  bbf_booth_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (18)
  ) u_first_multiplier (
    .multiplicand ({1'b0, normal_3}),
    .multiplier   ({1'b0, seed_3}),
    .negate       (1'b0),
    .sum          (first_sum),
    .carry        (first_carry)
  );

  reg [35:0] first_sum_4;
  reg [35:0] first_carry_4;
  reg [16:0] seed_4;
  reg [3:0]  exponent_4;
  reg        bad_4;

  always @(posedge clk) begin
    if (enable && valid[2]) begin
      first_sum_4 <= first_sum;
      first_carry_4 <= first_carry;
      seed_4 <= seed_3;
      exponent_4 <= exponent_3;
      bad_4 <= bad_3;
    end
  end

  // first adder and subtraction
  // the rows hold t + 2^35, so 2^34 - t = 3 * 2^34 + 2 + ~sum + ~carry
  // modulo 2^36, which needs one 3:2 level ahead of the adder.
  wire [35:0] bias = 36'hc_0000_0002;
  wire [35:0] inverted_sum = ~first_sum_4;
  wire [35:0] inverted_carry = ~first_carry_4;
  wire [35:0] difference_sum = bias ^ inverted_sum ^ inverted_carry;
  wire [35:0] difference_carry = ((bias & inverted_sum) | (bias & inverted_carry) | (inverted_sum & inverted_carry)) << 1;
  // verilator lint_off UNUSEDSIGNAL
  wire [35:0] difference;
  // verilator lint_on UNUSEDSIGNAL

  bbf_prefix_adder #(
    .WIDTH (36)
  ) u_first_adder (
    .x   (difference_sum),
    .y   (difference_carry),
    .sum (difference)
  );

  reg [17:0] error_5;
  reg [16:0] seed_5;
  reg [3:0]  exponent_5;
  reg        bad_5;

  always @(posedge clk) begin
    if (enable && valid[3]) begin
      error_5 <= difference[33:16];
      seed_5 <= seed_4;
      exponent_5 <= exponent_4;
      bad_5 <= bad_4;
    end
  end

  // second multiplier tree, y = seed * e
  // verilator lint_off UNUSEDSIGNAL
  wire [36:0] second_sum;
  wire [36:0] second_carry;
  // verilator lint_on UNUSEDSIGNAL

  bbf_booth_multiplier #(
    .A_WIDTH (19),
    .B_WIDTH (18)
  ) u_second_multiplier (
    .multiplicand ({1'b0, error_5}),
    .multiplier   ({1'b0, seed_5}),
    .negate       (1'b0),
    .sum          (second_sum),
    .carry        (second_carry)
  );

  reg [35:0] second_sum_6;
  reg [35:0] second_carry_6;
  reg [3:0]  exponent_6;
  reg        bad_6;

  always @(posedge clk) begin
    if (enable && valid[4]) begin
      second_sum_6 <= second_sum[35:0];
      second_carry_6 <= second_carry[35:0];
      exponent_6 <= exponent_5;
      bad_6 <= bad_5;
    end
  end

  // second adder
  // the rows hold y + 2^36 and y is below 2^36, so the low 36 bits of
  // the sum are y itself.
  // verilator lint_off UNUSEDSIGNAL
  wire [35:0] product;
  // verilator lint_on UNUSEDSIGNAL

  bbf_prefix_adder #(
    .WIDTH (36)
  ) u_second_adder (
    .x   (second_sum_6),
    .y   (second_carry_6),
    .sum (product)
  );

  reg [19:0] product_7;
  reg [3:0]  exponent_7;
  reg        bad_7;

  always @(posedge clk) begin
    if (enable && valid[5]) begin
      product_7 <= product[35:16];
      exponent_7 <= exponent_6;
      bad_7 <= bad_6;
    end
  end

  // rounding and saturation
  wire [18:0] rounded = product_7[19:1] + {18'd0, product_7[0]};
  wire        overflow = rounded[18] || rounded[17];

  reg [16:0] mantissa_8;
  reg [3:0]  exponent_8;
  reg        bad_8;

  always @(posedge clk) begin
    if (enable && valid[6]) begin
      mantissa_8 <= (bad_7 || overflow) ? 17'h1ffff : rounded[16:0];
      exponent_8 <= bad_7 ? 4'd15 : exponent_7;
      bad_8 <= bad_7;
    end
  end

  assign out_valid = valid[7];
  assign out_mantissa = {1'b0, mantissa_8};
  assign out_exponent = exponent_8;
  assign out_bad = bad_8;

endmodule
