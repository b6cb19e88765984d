module bbf_prefix_adder #(
  parameter WIDTH = 48
) (
  input  [WIDTH-1:0] x,
  input  [WIDTH-1:0] y,
  output [WIDTH-1:0] sum
);

  // only the carries into bits 1 to WIDTH-1 are needed, so the tree spans
  // WIDTH-1 bits and the last level keeps no propagate term.
  localparam SPAN = WIDTH - 1;
  localparam LEVELS = $clog2(SPAN);

  wire [WIDTH-1:0]            half_sum = x ^ y;
  wire [(LEVELS+1)*SPAN-1:0]  generate_bits;
  wire [LEVELS*SPAN-1:0]      propagate_bits;

  assign generate_bits[SPAN-1:0] = x[SPAN-1:0] & y[SPAN-1:0];
  assign propagate_bits[SPAN-1:0] = half_sum[SPAN-1:0];

  // kogge-stone levels
  genvar level;
  genvar bit_index;
  generate
    for (level = 1; level <= LEVELS; level = level + 1) begin : tree
      localparam DISTANCE = 1 << (level - 1);
      localparam ABOVE = (level - 1) * SPAN;
      localparam HERE = level * SPAN;

      for (bit_index = 0; bit_index < SPAN; bit_index = bit_index + 1) begin : node
        if (bit_index < DISTANCE) begin : hold
          assign generate_bits[HERE+bit_index] = generate_bits[ABOVE+bit_index];
        end else begin : merge
          assign generate_bits[HERE+bit_index] = generate_bits[ABOVE+bit_index]
                                               | (propagate_bits[ABOVE+bit_index] & generate_bits[ABOVE+bit_index-DISTANCE]);
        end

        if (level < LEVELS) begin : pass
          if (bit_index < DISTANCE) begin : hold
            assign propagate_bits[HERE+bit_index] = propagate_bits[ABOVE+bit_index];
          end else begin : merge
            assign propagate_bits[HERE+bit_index] = propagate_bits[ABOVE+bit_index] & propagate_bits[ABOVE+bit_index-DISTANCE];
          end
        end
      end
    end
  endgenerate

  assign sum = half_sum ^ {generate_bits[LEVELS*SPAN +: SPAN], 1'b0};

endmodule
