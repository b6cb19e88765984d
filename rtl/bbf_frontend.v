module bbf_frontend (
  input                   core_clk,
  input                   core_reset_n,

  input                   bm_trigger,
  input      [17:0]       bm_arrival,
  input      [17:0]       bm_compress,

  input                   fe_valid,
  input      [35:0]       fe_data,
  output                  fe_ready,

  input      [16*18-1:0]  ref_i,
  input      [16*18-1:0]  ref_q,

  output reg              trigger,
  output reg [17:0]       arrival,
  output reg [17:0]       compress,
  output reg [15:0]       field_valid,
  output reg [16*18-1:0]  field_i,
  output reg [16*18-1:0]  field_q
);

  function [17:0] saturate;
    input [18:0] value;
    begin
      if (value[18] != value[17])
        saturate = value[18] ? 18'h20000 : 18'h1ffff;
      else
        saturate = value[17:0];
    end
  endfunction

  // monitor words
  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      trigger  <= 1'b0;
      arrival  <= 18'd0;
      compress <= 18'd0;
    end else begin
      trigger <= bm_trigger;
      if (bm_trigger) begin
        arrival  <= bm_arrival;
        compress <= bm_compress;
      end
    end
  end

  // link framing
  reg       armed;
  reg [1:0] guard;
  reg [4:0] word_count;

  // The pin register drives fe_ready at the east edge and a copy decides
  // acceptance here. The copy holds the inverse so that synthesis cannot
  // merge the two into one flip-flop with a net across the die.
  reg ready_pin;
  reg ready_copy_n;

  wire accept     = fe_valid & ~ready_copy_n;
  wire last_word  = accept & (word_count == 5'd15);
  wire ready_next = armed & ~bm_trigger & (guard == 2'd0) & ~word_count[4] & ~last_word;

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      armed      <= 1'b0;
      guard      <= 2'd0;
      word_count <= 5'd0;
      ready_pin    <= 1'b0;
      ready_copy_n <= 1'b1;
    end else begin
      ready_pin    <= ready_next;
      ready_copy_n <= ~ready_next;
      if (bm_trigger) begin
        armed      <= 1'b1;
        guard      <= 2'd2;
        word_count <= 5'd0;
      end else begin
        if (guard != 2'd0)
          guard <= guard - 2'd1;
        if (accept)
          word_count <= word_count + 5'd1;
      end
    end
  end

  assign fe_ready = ready_pin;

  // word register
  // A word taken at the trigger edge belongs to the previous bunch and is
  // dropped here.
  reg        word_valid;
  reg [3:0]  word_cavity;
  reg [17:0] word_i;
  reg [17:0] word_q;
  reg [17:0] reference_i;
  reg [17:0] reference_q;

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      word_valid <= 1'b0;
    else
      word_valid <= accept & ~bm_trigger;
  end

  // The cavity's references are selected by the word count and registered
  // with the word, so that the subtraction starts from registers.
  always @(posedge core_clk) begin
    if (accept) begin
      word_cavity <= word_count[3:0];
      word_i      <= fe_data[35:18];
      word_q      <= fe_data[17:0];
      reference_i <= ref_i[word_count[3:0]*18 +: 18];
      reference_q <= ref_q[word_count[3:0]*18 +: 18];
    end
  end

  // reference subtraction
  // a - b is formed as ~(~a + b) on the prefix adder, because the mapped
  // subtractor was a ripple chain on the slowest path of the front end.
  wire [18:0] inverse_sum_i;
  wire [18:0] inverse_sum_q;

  bbf_prefix_adder #(
    .WIDTH (19)
  ) u_subtract_i (
    .x   (~{word_i[17], word_i}),
    .y   ({reference_i[17], reference_i}),
    .sum (inverse_sum_i)
  );

  bbf_prefix_adder #(
    .WIDTH (19)
  ) u_subtract_q (
    .x   (~{word_q[17], word_q}),
    .y   ({reference_q[17], reference_q}),
    .sum (inverse_sum_q)
  );

  wire [18:0] error_i = ~inverse_sum_i;
  wire [18:0] error_q = ~inverse_sum_q;

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      field_valid <= 16'd0;
    else if (bm_trigger)
      field_valid <= 16'd0;
    else if (word_valid)
      field_valid <= field_valid | (16'd1 << word_cavity);
  end

  // each entry decoded with a constant index
  integer cavity;

  always @(posedge core_clk) begin
    for (cavity = 0; cavity < 16; cavity = cavity + 1) begin
      if (word_valid & (word_cavity == cavity)) begin
        field_i[cavity*18 +: 18] <= saturate(error_i);
        field_q[cavity*18 +: 18] <= saturate(error_q);
      end
    end
  end

endmodule
