module bbf_regs (
  input                  core_clk,
  input                  core_reset_n,
  input                  gate_test,
  input                  bm_trigger,

  input                  request,
  input      [12:0]      request_address,
  input                  request_write,
  input      [17:0]      request_wdata,
  output reg             access_done,
  output reg             access_idle,
  output reg [31:0]      response_data,
  output reg             response_error,

  input                  pass_busy,
  input                  bank,
  input                  overrun_event,
  input                  recip_bad_event,
  input                  newest_valid,
  input      [13:0]      newest_bunch,
  input      [13:0]      next_bunch,

  output reg             lane_req,
  output                 lane_write,
  output     [2:0]       lane_index,
  output     [7:0]       lane_word,
  output     [17:0]      lane_wdata,
  input                  lane_ack,
  input      [17:0]      lane_rdata,
  output reg             hist_req,
  output                 hist_select,
  output     [7:0]       hist_word,
  input                  hist_ack,
  input      [31:0]      hist_rdata,

  output                 outer_active,
  output                 observer_active,
  output reg             freeze_active,
  output     [17:0]      ref_arrival,
  output     [17:0]      ref_compress,
  output     [17:0]      m11,
  output     [17:0]      m12,
  output     [17:0]      m21,
  output     [17:0]      m22,
  output     [17:0]      kp_amplitude,
  output     [17:0]      ki_amplitude,
  output     [17:0]      kp_phase,
  output     [17:0]      ki_phase,
  output     [16:0]      limit_amplitude,
  output     [16:0]      limit_phase,
  output     [16:0]      ilimit_amplitude,
  output     [16:0]      ilimit_phase,
  output     [16*18-1:0] ref_i,
  output     [16*18-1:0] ref_q
);

  localparam [2:0] STATE_IDLE    = 3'd0;
  localparam [2:0] STATE_EXECUTE = 3'd1;
  localparam [2:0] STATE_LANE    = 3'd2;
  localparam [2:0] STATE_HISTORY = 3'd3;
  localparam [2:0] STATE_RELEASE = 3'd4;
  localparam [2:0] STATE_DECODE  = 3'd5;

  // request from the fabric side
  wire request_seen;

  bbf_sync u_request_sync (
    .clk      (core_clk),
    .reset_n  (core_reset_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  reg [2:0]  state;
  reg [12:0] command_address;
  reg        command_write;
  reg [17:0] command_wdata;

  always @(posedge core_clk) begin
    if (state == STATE_IDLE & request_seen) begin
      command_address <= request_address;
      command_write   <= request_write;
      command_wdata   <= request_wdata;
    end
  end

  // address decode
  wire       execute       = (state == STATE_EXECUTE);
  wire       control_space = (command_address[12:3] == 10'h008);
  wire       outer_space   = (command_address[12:4] == 9'h008);
  wire       ref_space     = (command_address[12:5] == 8'h06);
  wire       history_space = command_address[12];
  wire       lane_space    = ~command_address[12] & (command_address[11:10] != 2'b00);
  wire [2:0] control_index = command_address[2:0];
  wire [3:0] outer_index   = command_address[3:0];
  wire [3:0] ref_cavity    = command_address[4:1];
  wire       ref_is_q      = command_address[0];

  assign lane_write  = command_write;
  assign lane_index  = command_address[10:8] - 3'd4;
  assign lane_word   = command_address[7:0];
  assign lane_wdata  = command_wdata;
  assign hist_select = command_address[8];
  assign hist_word   = command_address[7:0];

  wire control_write = execute & command_write & control_space;

  // configuration and status
  reg [1:0]  enable_request;
  reg [1:0]  enable_active;
  reg        commit_pending;
  reg        reset_seen;
  reg        overrun_seen;
  reg [15:0] recip_count;
  reg        freeze_request;

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      enable_request <= 2'd0;
      enable_active  <= 2'd0;
      commit_pending <= 1'b0;
      reset_seen     <= 1'b1;
      overrun_seen   <= 1'b0;
      recip_count    <= 16'd0;
      freeze_request <= 1'b0;
      freeze_active  <= 1'b0;
    end else begin
      if (bm_trigger) begin
        enable_active <= enable_request;
        freeze_active <= freeze_request;
      end

      if (control_write & (control_index == 3'd0))
        enable_request <= command_wdata[1:0];

      if (control_write & (control_index == 3'd1))
        commit_pending <= 1'b1;
      else if (bm_trigger)
        commit_pending <= 1'b0;

      if (control_write & (control_index == 3'd2) & command_wdata[0])
        reset_seen <= 1'b0;

      if (overrun_event)
        overrun_seen <= 1'b1;
      else if (control_write & (control_index == 3'd2) & command_wdata[1])
        overrun_seen <= 1'b0;

      if (control_write & (control_index == 3'd3))
        recip_count <= {15'd0, recip_bad_event};
      else if (recip_bad_event & (recip_count != 16'hffff))
        recip_count <= recip_count + 16'd1;

      if (control_write & (control_index == 3'd4))
        freeze_request <= command_wdata[0];
    end
  end

  assign outer_active    = enable_active[0];
  assign observer_active = enable_active[1];

  // staged registers
  wire staged_write = execute & command_write & (outer_space | ref_space) & ~commit_pending;
  wire apply        = bm_trigger & commit_pending;
  wire staged_clk;

  bbf_clock_gate u_staged_gate (
    .clk         (core_clk),
    .enable      (staged_write | apply),
    .test_enable (gate_test),
    .gated_clk   (staged_clk)
  );

  reg [10*18-1:0] signed_staging;
  reg [10*18-1:0] signed_active;
  reg [4*17-1:0]  limit_staging;
  reg [4*17-1:0]  limit_active;
  reg [16*18-1:0] ref_i_staging;
  reg [16*18-1:0] ref_i_active;
  reg [16*18-1:0] ref_q_staging;
  reg [16*18-1:0] ref_q_active;

  // Writes decode each field with a constant index. A variable part-select on
  // the left-hand side was simulated wrongly once flattened by Yosys.
  integer field;

  always @(posedge staged_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      signed_staging <= {10*18{1'b0}};
      signed_active  <= {10*18{1'b0}};
      limit_staging  <= {4*17{1'b0}};
      limit_active   <= {4*17{1'b0}};
      ref_i_staging  <= {16*18{1'b0}};
      ref_i_active   <= {16*18{1'b0}};
      ref_q_staging  <= {16*18{1'b0}};
      ref_q_active   <= {16*18{1'b0}};
    end else if (apply) begin
      signed_active <= signed_staging;
      limit_active  <= limit_staging;
      ref_i_active  <= ref_i_staging;
      ref_q_active  <= ref_q_staging;
    end else if (staged_write) begin
      for (field = 0; field < 10; field = field + 1)
        if (outer_space & (outer_index == field))
          signed_staging[field*18 +: 18] <= command_wdata;
      for (field = 0; field < 4; field = field + 1)
        if (outer_space & (outer_index == field + 10))
          limit_staging[field*17 +: 17] <= command_wdata[16:0];
      for (field = 0; field < 16; field = field + 1) begin
        if (ref_space & ~ref_is_q & (ref_cavity == field))
          ref_i_staging[field*18 +: 18] <= command_wdata;
        if (ref_space & ref_is_q & (ref_cavity == field))
          ref_q_staging[field*18 +: 18] <= command_wdata;
      end
    end
  end

  assign ref_arrival      = signed_active[0*18 +: 18];
  assign ref_compress     = signed_active[1*18 +: 18];
  assign m11              = signed_active[2*18 +: 18];
  assign m12              = signed_active[3*18 +: 18];
  assign m21              = signed_active[4*18 +: 18];
  assign m22              = signed_active[5*18 +: 18];
  assign kp_amplitude     = signed_active[6*18 +: 18];
  assign ki_amplitude     = signed_active[7*18 +: 18];
  assign kp_phase         = signed_active[8*18 +: 18];
  assign ki_phase         = signed_active[9*18 +: 18];
  assign limit_amplitude  = limit_active[0*17 +: 17];
  assign limit_phase      = limit_active[1*17 +: 17];
  assign ilimit_amplitude = limit_active[2*17 +: 17];
  assign ilimit_phase     = limit_active[3*17 +: 17];
  assign ref_i            = ref_i_active;
  assign ref_q            = ref_q_active;

  // read data
  reg [31:0] register_data;
  wire [17:0] signed_value = signed_staging[outer_index*18 +: 18];
  wire [16:0] limit_value  = limit_staging[(outer_index-4'd10)*17 +: 17];
  wire [17:0] ref_value    = ref_is_q ? ref_q_staging[ref_cavity*18 +: 18] : ref_i_staging[ref_cavity*18 +: 18];

  always @(*) begin
    register_data = 32'd0;
    if (control_space) begin
      case (control_index)
        3'd0:    register_data = {22'd0, enable_active, 6'd0, enable_request};
        3'd1:    register_data = {31'd0, commit_pending};
        3'd2:    register_data = {28'd0, bank, pass_busy, overrun_seen, reset_seen};
        3'd3:    register_data = {16'd0, recip_count};
        3'd4:    register_data = {2'd0, newest_bunch, newest_valid, 13'd0, freeze_active, freeze_request};
        default: register_data = {18'd0, next_bunch};
      endcase
    end else if (outer_space & (outer_index < 4'd10)) begin
      register_data = {{14{signed_value[17]}}, signed_value};
    end else if (outer_space) begin
      register_data = {15'd0, limit_value};
    end else begin
      register_data = {{14{ref_value[17]}}, ref_value};
    end
  end

  // The read select over every staged register is registered in its own
  // cycle, one core cycle ahead of the execute state.
  reg [31:0] read_value;

  always @(posedge core_clk) begin
    if (state == STATE_DECODE)
      read_value <= register_data;
  end

  // access sequence
  // Lane memories are refused while the observer is requested or active, or a
  // pass is busy, so that a pass never starts under a host access.
  wire lane_refused   = enable_request[1] | enable_active[1] | pass_busy;
  wire staged_refused = command_write & (outer_space | ref_space) & commit_pending;
  wire execute_done   = execute & ~(lane_space & ~lane_refused) & ~history_space;

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      state       <= STATE_IDLE;
      access_done <= 1'b0;
      access_idle <= 1'b1;
      lane_req    <= 1'b0;
      hist_req    <= 1'b0;
    end else begin
      lane_req <= 1'b0;
      hist_req <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (request_seen) begin
            access_idle <= 1'b0;
            state       <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          state <= STATE_EXECUTE;
        end
        STATE_EXECUTE: begin
          if (execute_done) begin
            access_done <= 1'b1;
            state       <= STATE_RELEASE;
          end else if (history_space) begin
            hist_req <= 1'b1;
            state    <= STATE_HISTORY;
          end else begin
            lane_req <= 1'b1;
            state    <= STATE_LANE;
          end
        end
        STATE_LANE: begin
          if (lane_ack) begin
            access_done <= 1'b1;
            state       <= STATE_RELEASE;
          end
        end
        STATE_HISTORY: begin
          if (hist_ack) begin
            access_done <= 1'b1;
            state       <= STATE_RELEASE;
          end
        end
        default: begin
          if (~request_seen) begin
            access_done <= 1'b0;
            access_idle <= 1'b1;
            state       <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always @(posedge core_clk) begin
    if (execute_done) begin
      response_data  <= read_value;
      response_error <= (lane_space & lane_refused) | staged_refused;
    end else if (state == STATE_LANE & lane_ack) begin
      response_data  <= {{14{lane_rdata[17]}}, lane_rdata};
      response_error <= 1'b0;
    end else if (state == STATE_HISTORY & hist_ack) begin
      response_data  <= hist_rdata;
      response_error <= 1'b0;
    end
  end

endmodule
