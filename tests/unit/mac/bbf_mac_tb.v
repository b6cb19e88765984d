`timescale 1ns/1ps

module bbf_mac_tb;

  localparam DEPTH = 1 << 20;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          enable = 1'b0;
  reg          issue = 1'b0;
  reg  [17:0]  a = 18'd0;
  reg  [17:0]  b = 18'd0;
  reg          subtract = 1'b0;
  reg          first = 1'b0;
  reg          last = 1'b0;
  reg  [4:0]   shift = 5'd0;
  reg  [47:0]  addend = 48'd0;
  wire [17:0]  result;
  wire         result_valid;
  wire [47:0]  accumulator;

  bbf_mac dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable),
    .issue        (issue),
    .a            (a),
    .b            (b),
    .subtract     (subtract),
    .first        (first),
    .last         (last),
    .shift        (shift),
    .addend       (addend),
    .result       (result),
    .result_valid (result_valid),
    .accumulator  (accumulator)
  );

  always #5 clk = ~clk;

  reg [95:0]      stimulus [0:DEPTH-1];
  reg [67:0]      expected [0:DEPTH-1];
  reg [8*256-1:0] directory;
  integer         cycles;
  integer         cycle;
  integer         errors;
  integer         checked;
  integer         count_file;
  integer         scanned;
  reg [95:0]      word;
  reg [67:0]      want;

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
    checked = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      word = stimulus[cycle];
      enable = word[93];
      issue = word[92];
      a = word[91:74];
      b = word[73:56];
      subtract = word[55];
      first = word[54];
      last = word[53];
      shift = word[52:48];
      addend = word[47:0];

      @(posedge clk);
      #1;

      want = expected[cycle];
      if (result_valid !== want[67] || (want[67] && result !== want[66:49])
          || (want[48] && accumulator !== want[47:0])) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("cycle %0d: result_valid %b result %h accumulator %h, expected %b %h %h",
                   cycle, result_valid, result, accumulator, want[67], want[66:49], want[47:0]);
      end
      if (want[67])
        checked = checked + 1;
    end

    if (errors != 0) begin
      $display("FAIL bbf_mac: %0d mismatching cycles of %0d", errors, cycles);
      $fatal(1);
    end
    $display("PASS bbf_mac: %0d cycles, %0d results", cycles, checked);
    $finish;
  end

endmodule
