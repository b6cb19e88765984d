`timescale 1ns/1ps

module bbf_observer_tb;

  parameter LANES = 4;

  reg core_clk = 1'b0;
  reg core_reset_n = 1'b0;

  always #3.75 core_clk = !core_clk;

  reg          trigger = 1'b0;
  reg          observer_active = 1'b0;
  reg          freeze_active = 1'b0;
  reg  [15:0]  field_valid = 16'd0;
  reg  [287:0] field_i = 288'd0;
  reg  [287:0] field_q = 288'd0;
  reg          lane_req = 1'b0;
  reg          lane_write = 1'b0;
  reg  [2:0]   lane_index = 3'd0;
  reg  [7:0]   lane_word = 8'd0;
  reg  [17:0]  lane_wdata = 18'd0;
  reg          hist_req = 1'b0;
  reg          hist_select = 1'b0;
  reg  [7:0]   hist_word = 8'd0;

  wire         est_valid;
  wire [3:0]   est_cavity;
  wire [17:0]  est_detuning;
  wire [17:0]  est_beamload;
  wire         pass_busy;
  wire         bank;
  wire         overrun_event;
  wire         recip_bad_event;
  wire         newest_valid;
  wire [13:0]  newest_bunch;
  wire [13:0]  next_bunch;
  wire         lane_ack;
  wire [17:0]  lane_rdata;
  wire         hist_ack;
  wire [31:0]  hist_rdata;

  bbf_observer #(
    .LANES (LANES)
  ) dut (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .gate_test       (1'b0),
    .trigger         (trigger),
    .observer_active (observer_active),
    .freeze_active   (freeze_active),
    .field_valid     (field_valid),
    .field_i         (field_i),
    .field_q         (field_q),
    .est_valid       (est_valid),
    .est_cavity      (est_cavity),
    .est_detuning    (est_detuning),
    .est_beamload    (est_beamload),
    .pass_busy       (pass_busy),
    .bank            (bank),
    .overrun_event   (overrun_event),
    .recip_bad_event (recip_bad_event),
    .newest_valid    (newest_valid),
    .newest_bunch    (newest_bunch),
    .next_bunch      (next_bunch),
    .lane_req        (lane_req),
    .lane_write      (lane_write),
    .lane_index      (lane_index),
    .lane_word       (lane_word),
    .lane_wdata      (lane_wdata),
    .lane_ack        (lane_ack),
    .lane_rdata      (lane_rdata),
    .hist_req        (hist_req),
    .hist_select     (hist_select),
    .hist_word       (hist_word),
    .hist_ack        (hist_ack),
    .hist_rdata      (hist_rdata)
  );

  // scenario
  localparam MAX_BUNCHES = 16;

  string  data;
  integer bunches;
  string  name [0:MAX_BUNCHES-1];
  integer spacing [0:MAX_BUNCHES-1];
  integer words [0:MAX_BUNCHES-1];
  integer freeze [0:MAX_BUNCHES-1];
  integer complete [0:MAX_BUNCHES-1];
  integer bank_after [0:MAX_BUNCHES-1];
  integer bad_expected [0:MAX_BUNCHES-1];
  integer arrival [0:MAX_BUNCHES-1][0:15];
  integer error_i [0:MAX_BUNCHES-1][0:15];
  integer error_q [0:MAX_BUNCHES-1][0:15];
  integer expect_d [0:MAX_BUNCHES-1][0:15];
  integer expect_b [0:MAX_BUNCHES-1][0:15];
  integer newest_expected_valid;
  integer newest_expected;
  integer next_expected;
  integer history_count;
  integer history_entry [0:255][0:3];
  reg [17:0] initial_image [0:LANES*256-1];
  reg [17:0] expected_image [0:LANES*256-1];

  task automatic load_scenario;
    integer file;
    integer count;
    integer lanes_in_file;
    integer bunch;
    integer cavity;
    integer field;
    file = $fopen({data, "/scenario.txt"}, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s/scenario.txt", data);
      $finish;
    end
    count = $fscanf(file, "%d %d", lanes_in_file, bunches);
    if (count != 2 || lanes_in_file != LANES || bunches > MAX_BUNCHES) begin
      $display("FAIL scenario is for %0d lanes, bench has %0d", lanes_in_file, LANES);
      $finish;
    end
    for (bunch = 0; bunch < bunches; bunch = bunch + 1) begin
      count = $fscanf(file, "%s %d %d %d %d %d %d", name[bunch], spacing[bunch], words[bunch],
                      freeze[bunch], complete[bunch], bank_after[bunch], bad_expected[bunch]);
      for (cavity = 0; cavity < 16; cavity = cavity + 1)
        count = $fscanf(file, "%d %d %d %d %d", arrival[bunch][cavity], error_i[bunch][cavity],
                        error_q[bunch][cavity], expect_d[bunch][cavity], expect_b[bunch][cavity]);
    end
    count = $fscanf(file, "%d %d %d %d", newest_expected_valid, newest_expected, next_expected,
                    history_count);
    for (bunch = 0; bunch < history_count; bunch = bunch + 1)
      for (field = 0; field < 4; field = field + 1)
        count = $fscanf(file, "%d", history_entry[bunch][field]);
    $fclose(file);
    $readmemh({data, "/lanes.hex"}, initial_image);
    $readmemh({data, "/expected.hex"}, expected_image);
  endtask

  // edge counter, read by the driver one step after each edge
  integer edges = 0;

  always @(posedge core_clk)
    edges <= edges + 1;

  integer failures = 0;

  task automatic fail(input string message);
    failures = failures + 1;
    if (failures <= 20)
      $display("FAIL %s", message);
  endtask

  // monitor
  integer current = -1;
  integer trigger_edge = 0;
  integer seen [0:MAX_BUNCHES-1][0:15];
  integer last_estimate [0:MAX_BUNCHES-1];
  integer bad_seen [0:MAX_BUNCHES-1];
  integer frozen_cycles [0:MAX_BUNCHES-1];
  integer overruns = 0;
  integer index;

  initial begin
    for (index = 0; index < MAX_BUNCHES; index = index + 1) begin
      last_estimate[index] = 0;
      bad_seen[index] = 0;
      frozen_cycles[index] = 0;
    end
  end

  always @(posedge core_clk) begin
    if (current >= 0 && dut.stall && edges + 1 > trigger_edge + 1)
      frozen_cycles[current] = frozen_cycles[current] + 1;
    if (est_valid) begin
      if (current < 0)
        fail("est_valid before the first trigger");
      else begin
        if (dut.stall)
          fail($sformatf("bunch %0d: est_valid in a frozen cycle", current));
        if (seen[current][est_cavity] != 0)
          fail($sformatf("bunch %0d: cavity %0d sent twice", current, est_cavity));
        seen[current][est_cavity] = seen[current][est_cavity] + 1;
        if ($signed(est_detuning) != expect_d[current][est_cavity]
            || $signed(est_beamload) != expect_b[current][est_cavity])
          fail($sformatf("bunch %0d cavity %0d: estimate %0d %0d, expected %0d %0d", current,
                         est_cavity, $signed(est_detuning), $signed(est_beamload),
                         expect_d[current][est_cavity], expect_b[current][est_cavity]));
        last_estimate[current] = edges + 1 - trigger_edge;
      end
    end
    if (recip_bad_event && current >= 0)
      bad_seen[current] = bad_seen[current] + 1;
    if (overrun_event)
      overruns = overruns + 1;
  end

  // host port
  task automatic lane_access(input integer lane, input integer word, input integer write,
                             input integer wdata, output integer rdata);
    integer wait_cycles;
    lane_req = 1'b1;
    lane_write = write != 0;
    lane_index = lane[2:0];
    lane_word = word[7:0];
    lane_wdata = wdata[17:0];
    @(posedge core_clk);
    #1;
    lane_req = 1'b0;
    wait_cycles = 0;
    while (!lane_ack && wait_cycles < 20) begin
      @(posedge core_clk);
      #1;
      wait_cycles = wait_cycles + 1;
    end
    if (!lane_ack)
      fail("lane_ack missing");
    rdata = lane_rdata;
    @(posedge core_clk);
    #1;
  endtask

  task automatic history_read(input integer select, input integer word, output reg [31:0] rdata);
    integer wait_cycles;
    hist_req = 1'b1;
    hist_select = select != 0;
    hist_word = word[7:0];
    @(posedge core_clk);
    #1;
    hist_req = 1'b0;
    wait_cycles = 0;
    while (!hist_ack && wait_cycles < 20) begin
      @(posedge core_clk);
      #1;
      wait_cycles = wait_cycles + 1;
    end
    if (!hist_ack)
      fail("hist_ack missing");
    rdata = hist_rdata;
  endtask

  // one bunch: trigger, then the field words as the front end would present them
  task automatic run_bunch(input integer bunch);
    integer time_step;
    integer cavity;
    @(posedge core_clk);
    #1;
    current = bunch;
    trigger_edge = edges;
    for (cavity = 0; cavity < 16; cavity = cavity + 1)
      seen[bunch][cavity] = 0;
    trigger = 1'b1;
    freeze_active = freeze[bunch] != 0;
    field_valid = 16'd0;
    for (time_step = 1; time_step < spacing[bunch]; time_step = time_step + 1) begin
      @(posedge core_clk);
      #1;
      trigger = 1'b0;
      for (cavity = 0; cavity < 16; cavity = cavity + 1) begin
        if (arrival[bunch][cavity] == time_step) begin
          field_valid[cavity] = 1'b1;
          field_i[cavity*18 +: 18] = error_i[bunch][cavity][17:0];
          field_q[cavity*18 +: 18] = error_q[bunch][cavity][17:0];
        end
      end
    end
  endtask

  task automatic check_bunch(input integer bunch);
    integer cavity;
    integer sent;
    sent = 0;
    for (cavity = 0; cavity < 16; cavity = cavity + 1)
      sent = sent + seen[bunch][cavity];
    if (complete[bunch] != 0 && sent != 16)
      fail($sformatf("bunch %0d: %0d estimates, expected 16", bunch, sent));
    if (complete[bunch] != 0 && pass_busy)
      fail($sformatf("bunch %0d: pass still busy at the next trigger", bunch));
    if (bank != bank_after[bunch][0])
      fail($sformatf("bunch %0d: bank %0d, expected %0d", bunch, bank, bank_after[bunch]));
    if (bad_seen[bunch] != bad_expected[bunch])
      fail($sformatf("bunch %0d: %0d bad variances, expected %0d", bunch, bad_seen[bunch],
                     bad_expected[bunch]));
    $display("bunch %0d %-8s words %0d  estimates %0d  last estimate at edge %0d  frozen cycles %0d",
             bunch, name[bunch], words[bunch], sent, last_estimate[bunch], frozen_cycles[bunch]);
  endtask

  integer bunch;
  integer lane;
  integer word;
  integer rdata;
  integer expected_overruns;
  integer worst_nominal;
  integer entry;
  reg [31:0] history_word;

  initial begin
    if (!$value$plusargs("data=%s", data)) begin
      $display("FAIL no +data=");
      $finish;
    end
    load_scenario();

    repeat (3) @(posedge core_clk);
    #1;
    core_reset_n = 1'b1;
    repeat (2) @(posedge core_clk);
    #1;

    // load every lane memory through the host port
    for (lane = 0; lane < LANES; lane = lane + 1)
      for (word = 0; word < 256; word = word + 1)
        lane_access(lane, word, 1, {14'd0, initial_image[lane*256 + word]}, rdata);

    observer_active = 1'b1;
    expected_overruns = 0;
    worst_nominal = 0;
    for (bunch = 0; bunch < bunches; bunch = bunch + 1) begin
      run_bunch(bunch);
      // the next trigger, or the end of the run, closes the bunch
      if (bunch + 1 < bunches && complete[bunch] == 0)
        expected_overruns = expected_overruns + 1;
      if (complete[bunch] != 0 || bunch + 1 == bunches)
        check_bunch(bunch);
      else begin
        @(posedge core_clk);
        #1;
        check_bunch(bunch);
      end
      if (name[bunch] == "nominal" && last_estimate[bunch] > worst_nominal)
        worst_nominal = last_estimate[bunch];
    end
    @(posedge core_clk);
    #1;
    observer_active = 1'b0;
    current = -1;
    repeat (5) @(posedge core_clk);
    #1;

    if (overruns != expected_overruns)
      fail($sformatf("%0d overrun events, expected %0d", overruns, expected_overruns));

    // state words and untouched words
    for (lane = 0; lane < LANES; lane = lane + 1)
      for (word = 0; word < 256; word = word + 1) begin
        lane_access(lane, word, 0, 0, rdata);
        if (rdata[17:0] != expected_image[lane*256 + word])
          fail($sformatf("lane %0d word %0d: %05x, expected %05x", lane, word, rdata[17:0],
                         expected_image[lane*256 + word]));
      end

    // history of the passes that completed with writes on
    for (entry = 0; entry < history_count; entry = entry + 1) begin
      word = 16 * (history_entry[entry][0] % 16) + history_entry[entry][1];
      history_read(0, word, history_word);
      if (history_word != {history_entry[entry][0][13:0], history_entry[entry][2][17:0]})
        fail($sformatf("detuning history word %0d: %08x", word, history_word));
      history_read(1, word, history_word);
      if (history_word != {history_entry[entry][0][13:0], history_entry[entry][3][17:0]})
        fail($sformatf("beam-loading history word %0d: %08x", word, history_word));
    end
    for (bunch = 0; bunch < bunches; bunch = bunch + 1) begin
      if (freeze[bunch] != 0) begin
        history_read(0, 16 * (bunch % 16), history_word);
        if (history_word[31:18] == bunch[13:0])
          fail($sformatf("bunch %0d wrote history while frozen", bunch));
      end
    end

    if (newest_valid != (newest_expected_valid != 0) || newest_bunch != newest_expected[13:0])
      fail($sformatf("newest %0d %0d, expected %0d %0d", newest_valid, newest_bunch,
                     newest_expected_valid, newest_expected));
    if (next_bunch != next_expected[13:0])
      fail($sformatf("next bunch %0d, expected %0d", next_bunch, next_expected));

    $display("observer pass cycles %0d (words from edge 6, trigger edge to the last est_valid)",
             worst_nominal);
    if (failures == 0)
      $display("TEST PASS lanes %0d", LANES);
    else
      $display("TEST FAIL lanes %0d: %0d failures", LANES, failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("TEST FAIL timeout");
    $finish;
  end

endmodule
