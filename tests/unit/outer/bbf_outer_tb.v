`timescale 1ns/1ps

module bbf_outer_tb;

  localparam DEPTH = 1 << 16;
  localparam LATENCY = 14;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         gate_test = 1'b0;
  reg         trigger = 1'b0;
  reg         outer_active = 1'b0;
  reg  [17:0] arrival = 18'd0;
  reg  [17:0] compress = 18'd0;
  reg  [17:0] ref_arrival = 18'd0;
  reg  [17:0] ref_compress = 18'd0;
  reg  [17:0] m11 = 18'd0;
  reg  [17:0] m12 = 18'd0;
  reg  [17:0] m21 = 18'd0;
  reg  [17:0] m22 = 18'd0;
  reg  [17:0] kp_amplitude = 18'd0;
  reg  [17:0] ki_amplitude = 18'd0;
  reg  [17:0] kp_phase = 18'd0;
  reg  [17:0] ki_phase = 18'd0;
  reg  [16:0] limit_amplitude = 17'd0;
  reg  [16:0] limit_phase = 17'd0;
  reg  [16:0] ilimit_amplitude = 17'd0;
  reg  [16:0] ilimit_phase = 17'd0;
  wire        sp_valid;
  wire [17:0] sp_amplitude;
  wire [17:0] sp_phase;

  bbf_outer dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .gate_test        (gate_test),
    .trigger          (trigger),
    .outer_active     (outer_active),
    .arrival          (arrival),
    .compress         (compress),
    .ref_arrival      (ref_arrival),
    .ref_compress     (ref_compress),
    .m11              (m11),
    .m12              (m12),
    .m21              (m21),
    .m22              (m22),
    .kp_amplitude     (kp_amplitude),
    .ki_amplitude     (ki_amplitude),
    .kp_phase         (kp_phase),
    .ki_phase         (ki_phase),
    .limit_amplitude  (limit_amplitude),
    .limit_phase      (limit_phase),
    .ilimit_amplitude (ilimit_amplitude),
    .ilimit_phase     (ilimit_phase),
    .sp_valid         (sp_valid),
    .sp_amplitude     (sp_amplitude),
    .sp_phase         (sp_phase)
  );

  always #5 clk = ~clk;

  reg [351:0]     bunches [0:DEPTH-1];
  reg [8*256-1:0] directory;
  integer         total;
  integer         bunch;
  integer         cycle;
  integer         spacing;
  integer         errors;
  integer         updates;
  integer         worst;
  integer         count_file;
  integer         scanned;
  reg [351:0]     word;
  reg [17:0]      want_amplitude;
  reg [17:0]      want_phase;
  reg [17:0]      next_amplitude;
  reg [17:0]      next_phase;
  reg             want_valid;

  initial begin
    if (!$value$plusargs("data=%s", directory)) begin
      $display("FAIL no +data directory");
      $fatal(1);
    end
    $readmemh({directory, "/bunches.hex"}, bunches);
    count_file = $fopen({directory, "/bunches.txt"}, "r");
    scanned = $fscanf(count_file, "%d", total);
    if (scanned != 1 || total <= 0 || total > DEPTH) begin
      $display("FAIL no bunch count");
      $fatal(1);
    end

    errors = 0;
    updates = 0;
    worst = 0;
    want_amplitude = 18'd0;
    want_phase = 18'd0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (bunch = 0; bunch < total; bunch = bunch + 1) begin
      word = bunches[bunch];
      spacing = word[329:322];

      // trigger edge 0: active values and monitor words change with it
      #1;
      gate_test = word[321];
      outer_active = word[320];
      arrival = word[319:302];
      compress = word[301:284];
      ref_arrival = word[283:266];
      ref_compress = word[265:248];
      m11 = word[247:230];
      m12 = word[229:212];
      m21 = word[211:194];
      m22 = word[193:176];
      kp_amplitude = word[175:158];
      ki_amplitude = word[157:140];
      kp_phase = word[139:122];
      ki_phase = word[121:104];
      limit_amplitude = word[103:87];
      limit_phase = word[86:70];
      ilimit_amplitude = word[69:53];
      ilimit_phase = word[52:36];
      next_amplitude = word[35:18];
      next_phase = word[17:0];
      trigger = 1'b1;

      for (cycle = 0; cycle < spacing; cycle = cycle + 1) begin
        if (cycle > 0) begin
          @(posedge clk);
          #1;
          trigger = 1'b0;
        end

        // sp_valid high in cycle LATENCY-1 is sampled at edge LATENCY
        want_valid = word[320] && cycle == LATENCY - 1;
        if (want_valid) begin
          want_amplitude = next_amplitude;
          want_phase = next_phase;
          updates = updates + 1;
        end
        if (sp_valid && cycle + 1 > worst)
          worst = cycle + 1;
        if (sp_valid !== want_valid || sp_amplitude !== want_amplitude || sp_phase !== want_phase) begin
          errors = errors + 1;
          if (errors <= 10)
            $display("bunch %0d cycle %0d: sp_valid %b %h %h, expected %b %h %h",
                     bunch, cycle, sp_valid, sp_amplitude, sp_phase, want_valid, want_amplitude, want_phase);
        end
      end
      @(posedge clk);
    end

    if (errors != 0 || updates == 0) begin
      $display("FAIL bbf_outer: %0d mismatching cycles, %0d updates", errors, updates);
      $fatal(1);
    end
    $display("PASS bbf_outer: %0d bunches, %0d updates, sp_valid first sampled high at edge %0d", total, updates, worst);
    $finish;
  end

endmodule
