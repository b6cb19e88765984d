`timescale 1ns/1ps

module commit_tb;

  reg core_clk = 1'b0;
  reg core_reset_n = 1'b0;

  always #3.75 core_clk = ~core_clk;

  reg         bm_trigger = 1'b0;
  reg         request = 1'b0;
  reg  [12:0] request_address = 13'd0;
  reg         request_write = 1'b0;
  reg  [17:0] request_wdata = 18'd0;
  wire        access_done;
  wire        access_idle;
  wire [31:0] response_data;
  wire        response_error;
  wire        lane_req;
  wire        lane_write;
  wire [2:0]  lane_index;
  wire [7:0]  lane_word;
  wire [17:0] lane_wdata;
  wire        hist_req;
  wire        hist_select;
  wire [7:0]  hist_word;
  wire        outer_active;
  wire        observer_active;
  wire        freeze_active;
  wire [17:0] ref_arrival;
  wire [17:0] ref_compress;
  wire [17:0] m11;
  wire [17:0] m12;
  wire [17:0] m21;
  wire [17:0] m22;
  wire [17:0] kp_amplitude;
  wire [17:0] ki_amplitude;
  wire [17:0] kp_phase;
  wire [17:0] ki_phase;
  wire [16:0] limit_amplitude;
  wire [16:0] limit_phase;
  wire [16:0] ilimit_amplitude;
  wire [16:0] ilimit_phase;
  wire [16*18-1:0] ref_i;
  wire [16*18-1:0] ref_q;

  bbf_regs u_regs (
    .core_clk (core_clk), .core_reset_n (core_reset_n), .gate_test (1'b0), .bm_trigger (bm_trigger),
    .request (request), .request_address (request_address), .request_write (request_write),
    .request_wdata (request_wdata), .access_done (access_done), .access_idle (access_idle),
    .response_data (response_data), .response_error (response_error),
    .pass_busy (1'b0), .bank (1'b0), .overrun_event (1'b0), .recip_bad_event (1'b0),
    .newest_valid (1'b0), .newest_bunch (14'd0), .next_bunch (14'd0),
    .lane_req (lane_req), .lane_write (lane_write), .lane_index (lane_index),
    .lane_word (lane_word), .lane_wdata (lane_wdata), .lane_ack (1'b0), .lane_rdata (18'd0),
    .hist_req (hist_req), .hist_select (hist_select), .hist_word (hist_word),
    .hist_ack (1'b0), .hist_rdata (32'd0),
    .outer_active (outer_active), .observer_active (observer_active), .freeze_active (freeze_active),
    .ref_arrival (ref_arrival), .ref_compress (ref_compress),
    .m11 (m11), .m12 (m12), .m21 (m21), .m22 (m22),
    .kp_amplitude (kp_amplitude), .ki_amplitude (ki_amplitude),
    .kp_phase (kp_phase), .ki_phase (ki_phase),
    .limit_amplitude (limit_amplitude), .limit_phase (limit_phase),
    .ilimit_amplitude (ilimit_amplitude), .ilimit_phase (ilimit_phase),
    .ref_i (ref_i), .ref_q (ref_q)
  );

  localparam [12:0] ENABLE      = 13'h040;
  localparam [12:0] COMMIT      = 13'h041;
  localparam [12:0] REF_ARRIVAL = 13'h080;
  localparam [12:0] M22         = 13'h085;
  localparam [12:0] REF_Q7      = 13'h0cf;

  integer errors = 0;
  integer checks = 0;

  task automatic check(input [8*40-1:0] what, input [31:0] seen, input [31:0] wanted);
    begin
      checks = checks + 1;
      if (seen !== wanted) begin
        errors = errors + 1;
        $display("FAIL %0t: %0s is 0x%0h, expected 0x%0h", $time, what, seen, wanted);
      end
    end
  endtask

  // One access, with the trigger at the execute edge plus delta. The request
  // is raised after edge N, so the access executes at edge N+5.
  reg     last_error;
  reg [31:0] last_data;

  task automatic access(input [12:0] address, input write, input [17:0] data, input integer delta);
    integer edge_index;
    integer done_edge;
    begin
      @(posedge core_clk);
      #0.5;
      request_address = address;
      request_write = write;
      request_wdata = data;
      request = 1'b1;
      done_edge = -1;
      for (edge_index = 1; edge_index <= 12; edge_index = edge_index + 1) begin
        bm_trigger = (edge_index == 5 + delta);
        @(posedge core_clk);
        #0.5;
        if (access_done && done_edge < 0)
          done_edge = edge_index;
      end
      bm_trigger = 1'b0;
      if (done_edge != 5)
        $display("FAIL: access executed at edge %0d, not 5", done_edge);
      if (done_edge != 5)
        errors = errors + 1;
      last_error = response_error;
      last_data = response_data;
      request = 1'b0;
      while (!access_idle)
        @(posedge core_clk);
    end
  endtask

  task automatic write_ok(input [12:0] address, input [17:0] data);
    begin
      access(address, 1'b1, data, 100);
      check("write response", last_error, 0);
    end
  endtask

  task automatic trigger_once;
    begin
      @(posedge core_clk);
      #0.5 bm_trigger = 1'b1;
      @(posedge core_clk);
      #0.5 bm_trigger = 1'b0;
    end
  endtask

  integer delta;
  reg [17:0] old_value;
  reg [17:0] new_value;
  reg [17:0] new_q;

  // active values change at the trigger edge itself
  reg [17:0] value_before;
  always @(posedge core_clk) begin
    value_before <= ref_arrival;
  end

  initial begin
    repeat (3) @(posedge core_clk);
    #0.5 core_reset_n = 1'b1;
    repeat (3) @(posedge core_clk);

    for (delta = -3; delta <= 3; delta = delta + 1) begin
      // commit against trigger
      old_value = ref_arrival;
      new_value = 18'h10000 + delta * 18'h123;
      write_ok(REF_ARRIVAL, new_value);
      new_q = ~new_value;
      write_ok(REF_Q7, new_q);
      access(COMMIT, 1'b1, 18'd0, delta);
      check("commit response", last_error, 0);
      if (delta > 0) begin
        check("REF_ARRIVAL active", ref_arrival, new_value);
        check("REF_Q7 active", ref_q[7*18 +: 18], new_q);
        access(COMMIT, 1'b0, 18'd0, 100);
        check("COMMIT pending", last_data, 0);
      end else begin
        check("REF_ARRIVAL active", ref_arrival, old_value);
        access(COMMIT, 1'b0, 18'd0, 100);
        check("COMMIT pending", last_data, 1);
        trigger_once;
        check("REF_ARRIVAL active", ref_arrival, new_value);
        check("REF_Q7 active", ref_q[7*18 +: 18], new_q);
      end

      // staged write against trigger while a commit is pending
      write_ok(M22, 18'h00111);
      write_ok(COMMIT, 18'd0);
      access(M22, 1'b1, 18'h2abcd + delta, delta);
      check("staged write response", last_error, delta < 0 ? 0 : 1);
      access(M22, 1'b0, 18'd0, 100);
      check("M22 staging", last_data, delta < 0 ? 32'hfffeabcd + delta : 32'h111);
      check("M22 active", m22, 18'h00111);
      access(COMMIT, 1'b0, 18'd0, 100);
      check("COMMIT pending", last_data, 0);
      write_ok(M22, 18'h00111);

      // enable against trigger
      write_ok(ENABLE, 18'd0);
      trigger_once;
      access(ENABLE, 1'b1, 18'd3, delta);
      check("outer_active", outer_active, delta > 0);
      check("observer_active", observer_active, delta > 0);
      trigger_once;
      check("outer_active", outer_active, 1);
      access(ENABLE, 1'b0, 18'd0, 100);
      check("ENABLE", last_data, 32'h303);
    end

    // a commit request while one is pending changes nothing
    write_ok(REF_ARRIVAL, 18'h00aaa);
    write_ok(COMMIT, 18'd0);
    write_ok(COMMIT, 18'd0);
    trigger_once;
    check("REF_ARRIVAL active", ref_arrival, 18'h00aaa);
    access(COMMIT, 1'b0, 18'd0, 100);
    check("COMMIT pending", last_data, 0);

    // the active copy is valid in the cycle after the trigger edge
    write_ok(REF_ARRIVAL, 18'h01555);
    write_ok(COMMIT, 18'd0);
    @(posedge core_clk);
    #0.5 bm_trigger = 1'b1;
    @(posedge core_clk);
    #0.5 bm_trigger = 1'b0;
    check("REF_ARRIVAL before the edge", value_before, 18'h00aaa);
    check("REF_ARRIVAL after the edge", ref_arrival, 18'h01555);

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
