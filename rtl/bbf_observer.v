module bbf_observer #(
  parameter LANES = 4
) (
  input          core_clk,
  input          core_reset_n,
  input          gate_test,

  input          trigger,
  input          observer_active,
  input          freeze_active,

  input  [15:0]  field_valid,
  input  [287:0] field_i,
  input  [287:0] field_q,

  output         est_valid,
  output [3:0]   est_cavity,
  output [17:0]  est_detuning,
  output [17:0]  est_beamload,

  output         pass_busy,
  output         bank,
  output         overrun_event,
  output reg     recip_bad_event,
  output         newest_valid,
  output [13:0]  newest_bunch,
  output [13:0]  next_bunch,

  input          lane_req,
  input          lane_write,
  input  [2:0]   lane_index,
  input  [7:0]   lane_word,
  input  [17:0]  lane_wdata,
  output reg     lane_ack,
  output reg [17:0] lane_rdata,

  input          hist_req,
  input          hist_select,
  input  [7:0]   hist_word,
  output         hist_ack,
  output [31:0]  hist_rdata
);

  // sequencer
  wire        stall_next;
  wire        busy_next;
  wire        pass_done;
  wire [13:0] pass_bunch;
  wire        history_on;
  wire        read_enable;
  wire [7:0]  read_address;
  wire        load_enable;
  wire        load_file;
  wire [3:0]  load_index;
  wire        issue;
  wire [2:0]  a_select;
  wire [3:0]  b_select;
  wire        subtract;
  wire        first;
  wire        last;
  wire        gain;
  wire        addend_enable;
  wire [3:0]  addend_index;
  wire        writeback_enable;
  wire        writeback_file;
  wire [3:0]  writeback_index;
  wire        detuning_load;
  wire        write_enable;
  wire [7:0]  write_address;
  wire        field_load;
  wire        recip_request;
  wire        recip_capture;
  wire        estimate;
  wire [2:0]  head_slot;
  wire [2:0]  tail_slot;

  bbf_sequencer #(
    .LANES (LANES)
  ) sequencer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .trigger          (trigger),
    .observer_active  (observer_active),
    .freeze_active    (freeze_active),
    .field_valid      (field_valid),
    .stall_next       (stall_next),
    .busy_next        (busy_next),
    .busy             (pass_busy),
    .bank             (bank),
    .pass_done        (pass_done),
    .overrun_event    (overrun_event),
    .next_bunch       (next_bunch),
    .pass_bunch       (pass_bunch),
    .history_on       (history_on),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .load_enable      (load_enable),
    .load_file        (load_file),
    .load_index       (load_index),
    .issue            (issue),
    .a_select         (a_select),
    .b_select         (b_select),
    .subtract         (subtract),
    .first            (first),
    .last             (last),
    .gain             (gain),
    .addend_enable    (addend_enable),
    .addend_index     (addend_index),
    .writeback_enable (writeback_enable),
    .writeback_file   (writeback_file),
    .writeback_index  (writeback_index),
    .detuning_load    (detuning_load),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .field_load       (field_load),
    .recip_request    (recip_request),
    .recip_capture    (recip_capture),
    .estimate         (estimate),
    .head_slot        (head_slot),
    .tail_slot        (tail_slot)
  );

  // central copies of stall and run for the reciprocal and the history
  reg stall;
  reg run;

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stall <= 1'b0;
      run <= 1'b0;
    end else begin
      stall <= stall_next;
      run <= busy_next;
    end
  end

  // host access to the lane memories, served while no pass runs
  reg        host_pending;
  reg        host_write;
  reg [2:0]  host_index;
  reg [7:0]  host_word;
  reg [17:0] host_wdata;
  reg        host_wait;
  reg        host_capture;

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      host_pending <= 1'b0;
      host_wait <= 1'b0;
      host_capture <= 1'b0;
      lane_ack <= 1'b0;
    end else begin
      host_pending <= lane_req;
      host_wait <= host_pending;
      host_capture <= host_wait;
      lane_ack <= host_capture;
    end
  end

  always @(posedge core_clk) begin
    if (lane_req) begin
      host_write <= lane_write;
      host_index <= lane_index;
      host_word <= lane_word;
      host_wdata <= lane_wdata;
    end
  end

  // lanes
  wire [17:0] recip_mantissa;
  wire [3:0]  recip_exponent;
  wire [LANES-1:0] request_valid;
  wire [LANES*18-1:0] request_variance;
  wire [LANES-1:0] estimate_valid;
  wire [LANES*4-1:0] estimate_cavity;
  wire [LANES*18-1:0] estimate_detuning;
  wire [LANES*18-1:0] estimate_beamload;
  wire [LANES*18-1:0] memory_q;

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      bbf_lane #(
        .LANES (LANES),
        .LANE  (lane)
      ) observer_lane (
        .core_clk          (core_clk),
        .rst_n             (core_reset_n),
        .gate_test         (gate_test),
        .stall_next        (stall_next),
        .run_next          (busy_next),
        .flush_next        (trigger),
        .read_enable       (read_enable),
        .read_address      (read_address),
        .load_enable       (load_enable),
        .load_file         (load_file),
        .load_index        (load_index),
        .issue             (issue),
        .a_select          (a_select),
        .b_select          (b_select),
        .subtract          (subtract),
        .first             (first),
        .last              (last),
        .gain              (gain),
        .addend_enable     (addend_enable),
        .addend_index      (addend_index),
        .writeback_enable  (writeback_enable),
        .writeback_file    (writeback_file),
        .writeback_index   (writeback_index),
        .detuning_load     (detuning_load),
        .write_enable      (write_enable),
        .write_address     (write_address),
        .field_load        (field_load),
        .recip_request     (recip_request),
        .recip_capture     (recip_capture),
        .estimate          (estimate),
        .head_slot         (head_slot),
        .tail_slot         (tail_slot),
        .field_i           (field_i),
        .field_q           (field_q),
        .recip_mantissa    (recip_mantissa),
        .recip_exponent    (recip_exponent),
        .request_valid     (request_valid[lane]),
        .request_variance  (request_variance[lane*18 +: 18]),
        .estimate_valid    (estimate_valid[lane]),
        .estimate_cavity   (estimate_cavity[lane*4 +: 4]),
        .estimate_detuning (estimate_detuning[lane*18 +: 18]),
        .estimate_beamload (estimate_beamload[lane*18 +: 18]),
        .host_enable       (host_pending && !pass_busy && host_index == 3'(lane)),
        .host_active       (host_pending || host_wait),
        .host_write        (host_write),
        .host_word         (host_word),
        .host_wdata        (host_wdata),
        .memory_q          (memory_q[lane*18 +: 18])
      );
    end
  endgenerate

  // lanes are staggered by one cycle, so at most one drives each wired-or
  reg        any_request;
  reg [17:0] variance;
  reg        send;
  reg [3:0]  send_cavity;
  reg [17:0] send_detuning;
  reg [17:0] send_beamload;
  reg [17:0] host_q;
  integer    index;

  always @(*) begin
    any_request = 1'b0;
    variance = 18'd0;
    send = 1'b0;
    send_cavity = 4'd0;
    send_detuning = 18'd0;
    send_beamload = 18'd0;
    host_q = 18'd0;
    for (index = 0; index < LANES; index = index + 1) begin
      any_request = any_request | request_valid[index];
      variance = variance | request_variance[index*18 +: 18];
      send = send | estimate_valid[index];
      send_cavity = send_cavity | estimate_cavity[index*4 +: 4];
      send_detuning = send_detuning | estimate_detuning[index*18 +: 18];
      send_beamload = send_beamload | estimate_beamload[index*18 +: 18];
      if (host_index == index[2:0])
        host_q = memory_q[index*18 +: 18];
    end
  end

  always @(posedge core_clk) begin
    if (host_capture)
      lane_rdata <= host_q;
  end

  // reciprocal
  wire recip_clk;
  wire recip_valid;
  wire recip_bad;

  bbf_clock_gate recip_gate (
    .clk         (core_clk),
    .enable      (run && !stall),
    .test_enable (gate_test),
    .gated_clk   (recip_clk)
  );

  bbf_recip recip (
    .clk          (recip_clk),
    .rst_n        (core_reset_n),
    .enable       (!stall),
    .in_valid     (any_request),
    .in_variance  (variance),
    .out_valid    (recip_valid),
    .out_mantissa (recip_mantissa),
    .out_exponent (recip_exponent),
    .out_bad      (recip_bad)
  );

  // out_valid holds through frozen cycles, so count only where the unit advances
  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      recip_bad_event <= 1'b0;
    else
      recip_bad_event <= recip_valid && recip_bad && run && !stall;
  end

  // history and estimate link
  bbf_history history (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .stall         (stall),
    .stall_next    (stall_next),
    .trigger       (trigger),
    .pass_bunch    (pass_bunch),
    .history_on    (history_on),
    .pass_done     (pass_done),
    .send          (send),
    .send_cavity   (send_cavity),
    .send_detuning (send_detuning),
    .send_beamload (send_beamload),
    .est_valid     (est_valid),
    .est_cavity    (est_cavity),
    .est_detuning  (est_detuning),
    .est_beamload  (est_beamload),
    .newest_valid  (newest_valid),
    .newest_bunch  (newest_bunch),
    .hist_req      (hist_req),
    .hist_select   (hist_select),
    .hist_word     (hist_word),
    .hist_ack      (hist_ack),
    .hist_rdata    (hist_rdata)
  );

endmodule
