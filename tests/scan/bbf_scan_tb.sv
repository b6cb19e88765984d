`timescale 1ns/1ps

module bbf_scan_tb;

  localparam integer CHAINS = 8;
  localparam integer MARKER = 16;
  localparam integer LONGEST = 4096;
  localparam real HALF_PERIOD = 20.0;

  reg         core_clk = 1'b0;
  reg         fabric_clk = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;

  wire        fe_ready;
  wire        sp_valid;
  wire [17:0] sp_amplitude;
  wire [17:0] sp_phase;
  wire        est_valid;
  wire [3:0]  est_cavity;
  wire [17:0] est_detuning;
  wire [17:0] est_beamload;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;

  // shift mode: function inputs idle, resets released
  bbf dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .bm_trigger   (1'b0),
    .bm_arrival   (18'd0),
    .bm_compress  (18'd0),
    .fe_valid     (1'b0),
    .fe_data      (36'd0),
    .fe_ready     (fe_ready),
    .sp_valid     (sp_valid),
    .sp_amplitude (sp_amplitude),
    .sp_phase     (sp_phase),
    .est_valid    (est_valid),
    .est_cavity   (est_cavity),
    .est_detuning (est_detuning),
    .est_beamload (est_beamload),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (1'b1),
    .hsel         (1'b0),
    .haddr        (16'd0),
    .htrans       (2'd0),
    .hwrite       (1'b0),
    .hsize        (3'd0),
    .hwdata       (32'd0),
    .hready       (1'b1),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  integer length [0:CHAINS-1];
  integer sent [0:CHAINS-1];
  reg     stream [0:CHAINS-1][0:LONGEST-1];
  reg     seen [0:CHAINS-1][0:2*LONGEST-1];

  integer chain;
  integer index;
  integer cycles;
  integer delay;
  integer found;
  integer match;
  integer first_difference;
  integer failures;
  reg [15:0] lfsr;

  // marker, then one pseudo-random bit for each flop
  task automatic make_stream(input integer chain_index);
    reg [15:0] marker;
    begin
      marker = 16'b1110_0100_1011_0001;
      lfsr = 16'hace1 ^ (chain_index * 16'h1357);
      for (index = 0; index < MARKER; index = index + 1) begin
        stream[chain_index][index] = marker[MARKER - 1 - index];
      end
      for (index = MARKER; index < sent[chain_index]; index = index + 1) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        stream[chain_index][index] = lfsr[0];
      end
    end
  endtask

  initial begin
    failures = 0;
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("chain %0d has no length (+length%0d=N)", chain, chain);
        $display("SCAN FAIL");
        $finish;
      end
      if (length[chain] < 1 || length[chain] + MARKER > LONGEST) begin
        $display("chain %0d length %0d is outside 1 to %0d", chain, length[chain], LONGEST - MARKER);
        $display("SCAN FAIL");
        $finish;
      end
      sent[chain] = length[chain] + MARKER;
      make_stream(chain);
      if (length[chain] + sent[chain] > cycles) begin
        cycles = length[chain] + sent[chain];
      end
    end
    cycles = cycles + MARKER;

    // scan_in changes and scan_out is read while the clocks are low
    for (index = 0; index < cycles; index = index + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = index < sent[chain] ? stream[chain][index] : 1'b0;
        seen[chain][index] = scan_out[chain];
      end
      #(HALF_PERIOD);
      core_clk = 1'b1;
      fabric_clk = 1'b1;
      #(HALF_PERIOD);
      core_clk = 1'b0;
      fabric_clk = 1'b0;
    end

    // the stream must come back after exactly the chain length in shifts
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found = -1;
      for (delay = 0; delay + sent[chain] <= cycles && found < 0; delay = delay + 1) begin
        match = 1;
        for (index = 0; index < sent[chain] && match; index = index + 1) begin
          if (seen[chain][delay + index] !== stream[chain][index]) begin
            match = 0;
          end
        end
        if (match) begin
          found = delay;
        end
      end
      if (found == length[chain]) begin
        $display("chain %0d  %5d flops  returned after %5d shifts  ok", chain, length[chain], found);
      end else if (found >= 0) begin
        $display("chain %0d  %5d flops  returned after %5d shifts  MISS", chain, length[chain], found);
        failures = failures + 1;
      end else begin
        first_difference = -1;
        for (index = 0; index < sent[chain] && first_difference < 0; index = index + 1) begin
          if (seen[chain][length[chain] + index] !== stream[chain][index]) begin
            first_difference = index;
          end
        end
        $display("chain %0d  %5d flops  not returned, bit %0d of %0d differs  MISS",
                 chain, length[chain], first_difference, sent[chain]);
        failures = failures + 1;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
