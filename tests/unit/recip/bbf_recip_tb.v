`timescale 1ns/1ps

module bbf_recip_tb;

  localparam DEPTH = 1 << 19;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         enable = 1'b0;
  reg         in_valid = 1'b0;
  reg  [17:0] in_variance = 18'd0;
  wire        out_valid;
  wire [17:0] out_mantissa;
  wire [3:0]  out_exponent;
  wire        out_bad;

  bbf_recip dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable),
    .in_valid     (in_valid),
    .in_variance  (in_variance),
    .out_valid    (out_valid),
    .out_mantissa (out_mantissa),
    .out_exponent (out_exponent),
    .out_bad      (out_bad)
  );

  always #5 clk = ~clk;

  reg [19:0]      stimulus [0:DEPTH-1];
  reg [23:0]      expected [0:DEPTH-1];
  reg [8*256-1:0] directory;
  integer         cycles;
  integer         cycle;
  integer         errors;
  integer         results;
  integer         count_file;
  integer         scanned;
  reg [23:0]      want;

  initial begin
    if (!$value$plusargs("data=%s", directory)) begin
      $display("FAIL no +data directory");
      $fatal(1);
    end
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/expected.hex"}, expected);
    count_file = $fopen({directory, "/cycles.txt"}, "r");
    scanned = $fscanf(count_file, "%d", cycles);
    if (scanned != 1 || cycles <= 0 || cycles > DEPTH) begin
      $display("FAIL no cycle count");
      $fatal(1);
    end

    errors = 0;
    results = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      enable = stimulus[cycle][19];
      in_valid = stimulus[cycle][18];
      in_variance = stimulus[cycle][17:0];

      @(posedge clk);
      #1;

      want = expected[cycle];
      if (out_valid !== want[23]
          || (want[23] && {out_bad, out_exponent, out_mantissa} !== want[22:0])) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("cycle %0d: valid %b bad %b exponent %0d mantissa %0d, expected %b %b %0d %0d",
                   cycle, out_valid, out_bad, out_exponent, out_mantissa,
                   want[23], want[22], want[21:18], want[17:0]);
      end
      if (want[23] && enable)
        results = results + 1;
    end

    if (errors != 0) begin
      $display("FAIL bbf_recip: %0d mismatching cycles of %0d", errors, cycles);
      $fatal(1);
    end
    $display("PASS bbf_recip: %0d cycles, %0d results", cycles, results);
    $finish;
  end

endmodule
