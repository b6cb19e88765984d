module bbf_lane #(
  parameter LANES = 4,
  parameter LANE = 0
) (
  input              core_clk,
  input              rst_n,
  input              gate_test,

  input              stall_next,
  input              run_next,
  input              flush_next,

  input              read_enable,
  input      [7:0]   read_address,
  input              load_enable,
  input              load_file,
  input      [3:0]   load_index,
  input              issue,
  input      [2:0]   a_select,
  input      [3:0]   b_select,
  input              subtract,
  input              first,
  input              last,
  input              gain,
  input              addend_enable,
  input      [3:0]   addend_index,
  input              writeback_enable,
  input              writeback_file,
  input      [3:0]   writeback_index,
  input              detuning_load,
  input              write_enable,
  input      [7:0]   write_address,
  input              field_load,
  input              recip_request,
  input              recip_capture,
  input              estimate,
  input      [2:0]   head_slot,
  input      [2:0]   tail_slot,

  input      [287:0] field_i,
  input      [287:0] field_q,
  input      [17:0]  recip_mantissa,
  input      [3:0]   recip_exponent,

  output             request_valid,
  output     [17:0]  request_variance,
  output             estimate_valid,
  output     [3:0]   estimate_cavity,
  output     [17:0]  estimate_detuning,
  output     [17:0]  estimate_beamload,

  input              host_enable,
  input              host_active,
  input              host_write,
  input      [7:0]   host_word,
  input      [17:0]  host_wdata,
  output reg [17:0]  memory_q
);

  localparam SLOTS = (16 + LANES - 1) / LANES;
  localparam [2:0] LAST_SLOT = 3'(SLOTS - 1);
  localparam IN_LAST_SLOT = (SLOTS - 1) * LANES + LANE < 16;

  // register files, sized by scripts/bbf_schedule.py
  localparam A_ENTRIES = 3;
  localparam B_ENTRIES = 13;

  // local copies of the sequencer's stall, run and flush, one set beside each
  // lane: keep stops synthesis merging the lanes' equal copies into one flop
  (* keep *) reg stall;
  (* keep *) reg run;
  (* keep *) reg flush;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
      run <= 1'b0;
      flush <= 1'b0;
    end else begin
      stall <= stall_next;
      run <= run_next;
      flush <= flush_next;
    end
  end

  wire advance = !stall;
  wire live = run && !flush;
  wire lane_clk;

  bbf_clock_gate lane_gate (
    .clk         (core_clk),
    .enable      (((run || flush) && !stall) || host_active),
    .test_enable (gate_test),
    .gated_clk   (lane_clk)
  );

  // control delay, LANE + 1 stages
  localparam ACTIONS = 10;
  localparam DATA = 48;

  wire [ACTIONS-1:0] actions_in = {read_enable, load_enable, issue, writeback_enable, detuning_load,
                                   write_enable, field_load, recip_request, recip_capture, estimate};
  wire [DATA-1:0]    data_in = {read_address, load_file, load_index, a_select, b_select, subtract,
                                first, last, gain, addend_enable, addend_index, writeback_file,
                                writeback_index, write_address, head_slot, tail_slot};

  reg [ACTIONS-1:0] action_stage [0:LANE];
  reg [DATA-1:0]    data_stage [0:LANE];
  integer           stage;
  integer           data_index;

  always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (stage = 0; stage <= LANE; stage = stage + 1)
        action_stage[stage] <= {ACTIONS{1'b0}};
    end else if (flush) begin
      for (stage = 0; stage <= LANE; stage = stage + 1)
        action_stage[stage] <= {ACTIONS{1'b0}};
    end else if (advance) begin
      action_stage[0] <= actions_in;
      for (stage = 1; stage <= LANE; stage = stage + 1)
        action_stage[stage] <= action_stage[stage - 1];
    end
  end

  always @(posedge lane_clk) begin
    if (advance) begin
      data_stage[0] <= data_in;
      for (data_index = 1; data_index <= LANE; data_index = data_index + 1)
        data_stage[data_index] <= data_stage[data_index - 1];
    end
  end

  wire       do_read;
  wire       do_load;
  wire       do_issue;
  wire       do_writeback;
  wire       do_detuning;
  wire       do_write;
  wire       do_field;
  wire       do_request;
  wire       do_capture;
  wire       do_estimate;
  wire [7:0] word_read_address;
  wire       word_load_file;
  wire [3:0] word_load_index;
  wire [2:0] word_a_select;
  wire [3:0] word_b_select;
  wire       word_subtract;
  wire       word_first;
  wire       word_last;
  wire       word_gain;
  wire       word_addend_enable;
  wire [3:0] word_addend_index;
  wire       word_writeback_file;
  wire [3:0] word_writeback_index;
  wire [7:0] word_write_address;
  wire [2:0] word_head_slot;
  wire [2:0] word_tail_slot;

  assign {do_read, do_load, do_issue, do_writeback, do_detuning, do_write, do_field, do_request,
          do_capture, do_estimate} = action_stage[LANE];
  assign {word_read_address, word_load_file, word_load_index, word_a_select, word_b_select,
          word_subtract, word_first, word_last, word_gain, word_addend_enable, word_addend_index,
          word_writeback_file, word_writeback_index, word_write_address, word_head_slot,
          word_tail_slot} = data_stage[LANE];

  // a lane without a cavity in the last slot writes and sends nothing for it
  wire tail_present = IN_LAST_SLOT || word_tail_slot != LAST_SLOT;

  // lane memory
  wire [17:0] memory_rdata;
  wire [17:0] result;

  bbf_lane_ram memory (
    .clk       (core_clk),
    .a_enable  (host_enable || (do_read && advance && live)),
    .a_write   (host_enable && host_write),
    .a_address (host_enable ? host_word : word_read_address),
    .a_wdata   (host_wdata),
    .a_rdata   (memory_rdata),
    .b_enable  (do_write && tail_present && advance && live),
    .b_address (word_write_address),
    .b_wdata   (result)
  );

  // Read access is 5.3 to 5.5 ns at the slow corner, so this register has no
  // enable in front of it. It holds through frozen cycles on the gated clock,
  // while A_MEN low holds the macro output.
  always @(posedge lane_clk)
    memory_q <= memory_rdata;

  // register files
  reg [17:0] file_a [0:A_ENTRIES-1];
  reg [17:0] file_b [0:B_ENTRIES-1];
  reg [17:0] error_i;
  reg [17:0] error_q;
  reg [17:0] mantissa;
  reg [3:0]  exponent;
  reg [17:0] addend;
  reg [17:0] detuning;
  integer    entry;

  always @(posedge lane_clk) begin
    if (advance) begin
      for (entry = 0; entry < A_ENTRIES; entry = entry + 1) begin
        if (do_load && !word_load_file && word_load_index == entry[3:0])
          file_a[entry] <= memory_q;
        else if (do_writeback && !word_writeback_file && word_writeback_index == entry[3:0])
          file_a[entry] <= result;
      end
      for (entry = 0; entry < B_ENTRIES; entry = entry + 1) begin
        if (do_load && word_load_file && word_load_index == entry[3:0])
          file_b[entry] <= memory_q;
        else if (do_writeback && word_writeback_file && word_writeback_index == entry[3:0])
          file_b[entry] <= result;
      end
    end
  end

  // register file b read ports
  function [17:0] file_b_entry(input [3:0] index);
    case (index)
      4'd0: file_b_entry = file_b[0];
      4'd1: file_b_entry = file_b[1];
      4'd2: file_b_entry = file_b[2];
      4'd3: file_b_entry = file_b[3];
      4'd4: file_b_entry = file_b[4];
      4'd5: file_b_entry = file_b[5];
      4'd6: file_b_entry = file_b[6];
      4'd7: file_b_entry = file_b[7];
      4'd8: file_b_entry = file_b[8];
      4'd9: file_b_entry = file_b[9];
      4'd10: file_b_entry = file_b[10];
      4'd11: file_b_entry = file_b[11];
      4'd12: file_b_entry = file_b[12];
      default: file_b_entry = 18'd0;
    endcase
  endfunction

  wire [17:0] addend_entry = file_b_entry(word_addend_index);
  wire [17:0] b_entry = file_b_entry(word_b_select);

  // field error of the head cavity
  wire [575:0] padded_i = {288'd0, field_i};
  wire [575:0] padded_q = {288'd0, field_q};
  reg  [17:0]  slot_i;
  reg  [17:0]  slot_q;
  integer      slot;

  always @(*) begin
    slot_i = 18'd0;
    slot_q = 18'd0;
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      if (word_head_slot == slot[2:0]) begin
        slot_i = padded_i[(slot * LANES + LANE) * 18 +: 18];
        slot_q = padded_q[(slot * LANES + LANE) * 18 +: 18];
      end
    end
  end

  always @(posedge lane_clk) begin
    if (advance && do_field) begin
      error_i <= slot_i;
      error_q <= slot_q;
    end
    if (advance && do_capture) begin
      mantissa <= recip_mantissa;
      exponent <= recip_exponent;
    end
    if (advance && do_detuning)
      detuning <= result;
    if (advance)
      addend <= word_addend_enable ? addend_entry : 18'd0;
  end

  // operands
  reg [17:0] operand_a;
  reg [17:0] operand_b;

  always @(*) begin
    case (word_a_select)
      3'd0: operand_a = file_a[0];
      3'd1: operand_a = file_a[1];
      3'd2: operand_a = file_a[2];
      3'd3: operand_a = mantissa;
      3'd4: operand_a = result;
      default: operand_a = 18'd0;
    endcase
  end

  always @(*) begin
    case (word_b_select)
      4'd13: operand_b = error_i;
      4'd14: operand_b = error_q;
      4'd15: operand_b = result;
      default: operand_b = b_entry;
    endcase
  end

  // gain steps take the window 17 - n
  wire [4:0] shift = word_gain ? 5'd17 - {1'b0, exponent} : 5'd16;

  /* verilator lint_off PINCONNECTEMPTY */
  bbf_mac mac (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .enable       (advance),
    .issue        (do_issue),
    .a            (operand_a),
    .b            (operand_b),
    .subtract     (word_subtract),
    .first        (word_first),
    .last         (word_last),
    .shift        (shift),
    .addend       ({{14{addend[17]}}, addend, 16'd0}),
    .result       (result),
    .result_valid (),
    .accumulator  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // reciprocal request and estimate, zero when idle for the wired-or in bbf_observer
  reg [3:0] tail_cavity;
  integer   tail_index;

  always @(*) begin
    tail_cavity = 4'd0;
    for (tail_index = 0; tail_index < SLOTS; tail_index = tail_index + 1) begin
      if (word_tail_slot == tail_index[2:0])
        tail_cavity = 4'((tail_index * LANES + LANE) % 16);
    end
  end

  assign request_valid = do_request && tail_present && live;
  assign request_variance = request_valid ? result : 18'd0;
  assign estimate_valid = do_estimate && tail_present && live;
  assign estimate_cavity = estimate_valid ? tail_cavity : 4'd0;
  assign estimate_detuning = estimate_valid ? detuning : 18'd0;
  assign estimate_beamload = estimate_valid ? result : 18'd0;

endmodule
