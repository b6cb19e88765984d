module bbf_sequencer #(
  parameter LANES = 4
) (
  input             clk,
  input             rst_n,

  input             trigger,
  input             observer_active,
  input             freeze_active,
  input      [15:0] field_valid,

  output            stall_next,
  output            busy_next,
  output reg        busy,
  output reg        bank,
  output reg        pass_done,
  output reg        overrun_event,
  output reg [13:0] next_bunch,
  output reg [13:0] pass_bunch,
  output reg        history_on,

  output reg        read_enable,
  output reg [7:0]  read_address,
  output reg        load_enable,
  output reg        load_file,
  output reg [3:0]  load_index,
  output reg        issue,
  output reg [2:0]  a_select,
  output reg [3:0]  b_select,
  output reg        subtract,
  output reg        first,
  output reg        last,
  output reg        gain,
  output reg        addend_enable,
  output reg [3:0]  addend_index,
  output reg        writeback_enable,
  output reg        writeback_file,
  output reg [3:0]  writeback_index,
  output reg        detuning_load,
  output reg        write_enable,
  output reg [7:0]  write_address,
  output reg        field_load,
  output reg        recip_request,
  output reg        recip_capture,
  output reg        estimate,
  output reg [2:0]  head_slot,
  output reg [2:0]  tail_slot
);

  localparam SLOTS = (16 + LANES - 1) / LANES;
  localparam [2:0] DRAIN = 3'(SLOTS);

  reg [5:0] step;
  reg [2:0] slot;
  reg       stall;

  wire        rom_read_enable;
  wire        rom_read_state;
  wire [3:0]  rom_read_index;
  wire        rom_load_enable;
  wire        rom_load_file;
  wire [3:0]  rom_load_index;
  wire        rom_issue;
  wire [2:0]  rom_a_select;
  wire [3:0]  rom_b_select;
  wire        rom_subtract;
  wire        rom_first;
  wire        rom_last;
  wire        rom_gain;
  wire        rom_addend_enable;
  wire [3:0]  rom_addend_index;
  wire        rom_writeback_enable;
  wire        rom_writeback_file;
  wire [3:0]  rom_writeback_index;
  wire        rom_detuning_load;
  wire        rom_write_enable;
  wire [2:0]  rom_write_index;
  wire        rom_field_load;
  wire        rom_recip_request;
  wire        rom_recip_capture;
  wire        rom_estimate;
  wire        drain_end;

  bbf_schedule #(
    .LANES (LANES)
  ) schedule (
    .step             (step),
    .read_enable      (rom_read_enable),
    .read_state       (rom_read_state),
    .read_index       (rom_read_index),
    .load_enable      (rom_load_enable),
    .load_file        (rom_load_file),
    .load_index       (rom_load_index),
    .issue            (rom_issue),
    .a_select         (rom_a_select),
    .b_select         (rom_b_select),
    .subtract         (rom_subtract),
    .first            (rom_first),
    .last             (rom_last),
    .gain             (rom_gain),
    .addend_enable    (rom_addend_enable),
    .addend_index     (rom_addend_index),
    .writeback_enable (rom_writeback_enable),
    .writeback_file   (rom_writeback_file),
    .writeback_index  (rom_writeback_index),
    .detuning_load    (rom_detuning_load),
    .write_enable     (rom_write_enable),
    .write_index      (rom_write_index),
    .field_load       (rom_field_load),
    .recip_request    (rom_recip_request),
    .recip_capture    (rom_recip_capture),
    .estimate         (rom_estimate),
    .drain_end        (drain_end)
  );

  // pass control
  wire start = trigger && observer_active;
  wire advance = busy && !stall;
  wire in_drain = slot == DRAIN;
  wire finish = advance && in_drain && drain_end;
  wire head_on = !in_drain;
  wire tail_on = slot != 3'd0;

  assign busy_next = trigger ? observer_active : busy && !finish;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 6'd0;
      slot <= 3'd0;
      bank <= 1'b0;
      pass_done <= 1'b0;
      overrun_event <= 1'b0;
      next_bunch <= 14'd0;
      pass_bunch <= 14'd0;
      history_on <= 1'b0;
    end else begin
      busy <= busy_next;
      pass_done <= finish;
      overrun_event <= trigger && busy && !finish;

      if (finish)
        bank <= !bank;

      if (start) begin
        step <= 6'd0;
        slot <= 3'd0;
        next_bunch <= next_bunch + 14'd1;
        pass_bunch <= next_bunch;
        history_on <= !freeze_active;
      end else if (advance) begin
        if (!in_drain && step == 6'd35) begin
          step <= 6'd0;
          slot <= slot + 3'd1;
        end else begin
          step <= step + 6'd1;
        end
      end
    end
  end

  // control word
  // Action bits clear at every trigger and while idle, so a flushed lane
  // chain only ever fills with empty words.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      load_enable <= 1'b0;
      issue <= 1'b0;
      writeback_enable <= 1'b0;
      detuning_load <= 1'b0;
      write_enable <= 1'b0;
      field_load <= 1'b0;
      recip_request <= 1'b0;
      recip_capture <= 1'b0;
      estimate <= 1'b0;
    end else if (trigger || !busy) begin
      read_enable <= 1'b0;
      load_enable <= 1'b0;
      issue <= 1'b0;
      writeback_enable <= 1'b0;
      detuning_load <= 1'b0;
      write_enable <= 1'b0;
      field_load <= 1'b0;
      recip_request <= 1'b0;
      recip_capture <= 1'b0;
      estimate <= 1'b0;
    end else if (!stall) begin
      read_enable <= rom_read_enable;
      load_enable <= rom_load_enable;
      issue <= rom_issue;
      writeback_enable <= rom_writeback_enable;
      detuning_load <= rom_detuning_load;
      write_enable <= rom_write_enable && tail_on;
      field_load <= rom_field_load && head_on;
      recip_request <= rom_recip_request && tail_on;
      recip_capture <= rom_recip_capture;
      estimate <= rom_estimate && tail_on;
    end
  end

  always @(posedge clk) begin
    if (!stall) begin
      read_address <= rom_read_state ? {slot, 1'b1, bank, rom_read_index[2:0]} : {slot, 1'b0, rom_read_index};
      load_file <= rom_load_file;
      load_index <= rom_load_index;
      a_select <= rom_a_select;
      b_select <= rom_b_select;
      subtract <= rom_subtract;
      first <= rom_first;
      last <= rom_last;
      gain <= rom_gain;
      addend_enable <= rom_addend_enable;
      addend_index <= rom_addend_index;
      writeback_file <= rom_writeback_file;
      writeback_index <= rom_writeback_index;
      write_address <= {slot - 3'd1, 1'b1, !bank, rom_write_index};
      head_slot <= slot;
      tail_slot <= slot - 3'd1;
    end
  end

  // stall decision
  // mirror[k] follows the field-load bit and slot of lane k's acting word,
  // so the sequencer sees one cycle ahead which cavity each lane will take.
  reg       mirror_field [0:LANES-1];
  reg [2:0] mirror_slot [0:LANES-1];
  reg       upcoming_field [0:LANES-1];
  reg [2:0] upcoming_slot [0:LANES-1];
  reg       missing;
  integer   lane;
  integer   index;
  integer   clear_lane;
  integer   slot_lane;

  // cavities 16 and up belong to masked lanes and never stall
  wire [31:0] field_ready = {16'hffff, field_valid};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (clear_lane = 0; clear_lane < LANES; clear_lane = clear_lane + 1)
        mirror_field[clear_lane] <= 1'b0;
    end else if (trigger) begin
      for (clear_lane = 0; clear_lane < LANES; clear_lane = clear_lane + 1)
        mirror_field[clear_lane] <= 1'b0;
    end else begin
      for (clear_lane = 0; clear_lane < LANES; clear_lane = clear_lane + 1)
        mirror_field[clear_lane] <= upcoming_field[clear_lane];
    end
  end

  always @(posedge clk) begin
    for (slot_lane = 0; slot_lane < LANES; slot_lane = slot_lane + 1)
      mirror_slot[slot_lane] <= upcoming_slot[slot_lane];
  end

  always @(*) begin
    missing = 1'b0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (stall) begin
        upcoming_field[lane] = mirror_field[lane];
        upcoming_slot[lane] = mirror_slot[lane];
      end else if (lane == 0) begin
        upcoming_field[lane] = field_load;
        upcoming_slot[lane] = head_slot;
      end else begin
        upcoming_field[lane] = mirror_field[lane - 1];
        upcoming_slot[lane] = mirror_slot[lane - 1];
      end
      for (index = 0; index < SLOTS; index = index + 1) begin
        if (upcoming_field[lane] && upcoming_slot[lane] == index[2:0] && !field_ready[index * LANES + lane])
          missing = 1'b1;
      end
    end
  end

  assign stall_next = busy && !trigger && missing;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stall <= 1'b0;
    else
      stall <= stall_next;
  end

endmodule
