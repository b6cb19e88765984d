module bbf_compressor_tree #(
  parameter ROWS  = 10,
  parameter WIDTH = 36
) (
  input  [ROWS*WIDTH-1:0] rows,
  output [WIDTH-1:0]      sum,
  output [WIDTH-1:0]      carry
);

  function integer rows_after;
    input integer levels;
    integer count;
    integer step;
    begin
      count = ROWS;
      for (step = 0; step < levels; step = step + 1)
        count = 2 * (count / 3) + count % 3;
      rows_after = count;
    end
  endfunction

  function integer level_total;
    input integer start;
    integer count;
    integer levels;
    begin
      count = start;
      levels = 0;
      while (count > 2) begin
        count = 2 * (count / 3) + count % 3;
        levels = levels + 1;
      end
      level_total = levels;
    end
  endfunction

  localparam LEVELS = level_total(ROWS);

  // wallace reduction by rows of 3:2 counters
  // carries out of the top column are dropped. The callers feed only
  // non-negative rows whose total is below 2^WIDTH, so nothing is lost.
  genvar level;
  genvar group;
  genvar rest;
  generate
    for (level = 0; level <= LEVELS; level = level + 1) begin : reduce
      localparam COUNT = rows_after(level);
      wire [COUNT*WIDTH-1:0] bus;

      if (level == 0) begin : load
        assign bus = rows;
      end else begin : compress
        localparam ABOVE = rows_after(level - 1);
        localparam GROUPS = ABOVE / 3;

        for (group = 0; group < GROUPS; group = group + 1) begin : counter
          wire [WIDTH-1:0] x = reduce[level-1].bus[(3*group)*WIDTH +: WIDTH];
          wire [WIDTH-1:0] y = reduce[level-1].bus[(3*group+1)*WIDTH +: WIDTH];
          wire [WIDTH-1:0] z = reduce[level-1].bus[(3*group+2)*WIDTH +: WIDTH];
          assign bus[(2*group)*WIDTH +: WIDTH] = x ^ y ^ z;
          assign bus[(2*group+1)*WIDTH +: WIDTH] = ((x & y) | (x & z) | (y & z)) << 1;
        end

        for (rest = 0; rest < ABOVE % 3; rest = rest + 1) begin : pass
          assign bus[(2*GROUPS+rest)*WIDTH +: WIDTH] = reduce[level-1].bus[(3*GROUPS+rest)*WIDTH +: WIDTH];
        end
      end
    end
  endgenerate

  assign sum = reduce[LEVELS].bus[WIDTH-1:0];
  assign carry = reduce[LEVELS].bus[2*WIDTH-1:WIDTH];

endmodule
