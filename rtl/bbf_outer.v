module bbf_outer (
  input         clk,
  input         rst_n,
  input         gate_test,
  input         trigger,
  input         outer_active,
  input  [17:0] arrival,
  input  [17:0] compress,
  input  [17:0] ref_arrival,
  input  [17:0] ref_compress,
  input  [17:0] m11,
  input  [17:0] m12,
  input  [17:0] m21,
  input  [17:0] m22,
  input  [17:0] kp_amplitude,
  input  [17:0] ki_amplitude,
  input  [17:0] kp_phase,
  input  [17:0] ki_phase,
  input  [16:0] limit_amplitude,
  input  [16:0] limit_phase,
  input  [16:0] ilimit_amplitude,
  input  [16:0] ilimit_phase,
  output        sp_valid,
  output [17:0] sp_amplitude,
  output [17:0] sp_phase
);

  function [17:0] saturate;
    input [18:0] value;
    begin
      if (value[18] != value[17])
        saturate = value[18] ? 18'h20000 : 18'h1ffff;
      else
        saturate = value[17:0];
    end
  endfunction

  function [47:0] clamp;
    input [47:0] value;
    input [16:0] limit;
    reg   [47:0] bound;
    begin
      bound = {15'd0, limit, 16'd0};
      if ($signed(value) > $signed(bound))
        clamp = bound;
      else if ($signed(value) < -$signed(bound))
        clamp = -bound;
      else
        clamp = value;
    end
  endfunction

  function [17:0] limit_output;
    input [17:0] value;
    input [16:0] limit;
    reg   [17:0] bound;
    begin
      bound = {1'b0, limit};
      if ($signed(value) > $signed(bound))
        limit_output = bound;
      else if ($signed(value) < -$signed(bound))
        limit_output = -bound;
      else
        limit_output = value;
    end
  endfunction

  // schedule, counted in cycles after the trigger edge
  reg [3:0] step;
  reg       valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd0;
      valid <= 1'b0;
    end else begin
      if (trigger && outer_active)
        step <= 4'd1;
      else if (step == 4'd12)
        step <= 4'd0;
      else if (step != 4'd0)
        step <= step + 4'd1;
      valid <= step == 4'd12;
    end
  end

  // the gate opens for the edge after every trigger, so the integrators
  // clear at once when a trigger leaves the loop inactive.
  wire gated_clk;

  bbf_clock_gate u_gate (
    .clk         (clk),
    .enable      (trigger || step != 4'd0),
    .test_enable (gate_test),
    .gated_clk   (gated_clk)
  );

  // errors
  reg [17:0] error_arrival;
  reg [17:0] error_compress;

  always @(posedge gated_clk) begin
    if (trigger) begin
      error_arrival <= saturate({arrival[17], arrival} - {ref_arrival[17], ref_arrival});
      error_compress <= saturate({compress[17], compress} - {ref_compress[17], ref_compress});
    end
  end

  // products issued in cycles 1, 2, 6 and 8
  wire issue = step == 4'd1 || step == 4'd2 || step == 4'd6 || step == 4'd8;
  wire first = step != 4'd2;
  wire last = step == 4'd2 || step == 4'd8;

  reg  [47:0] integrator_amplitude;
  reg  [47:0] integrator_phase;
  wire [17:0] window_amplitude;
  wire [17:0] window_phase;
  wire [47:0] accumulator_amplitude;
  wire [47:0] accumulator_phase;

  reg [17:0] coefficient_amplitude;
  reg [17:0] coefficient_phase;
  reg [17:0] operand_amplitude;
  reg [17:0] operand_phase;

  always @(*) begin
    case (step)
      4'd1: begin
        coefficient_amplitude = m11;
        coefficient_phase = m21;
        operand_amplitude = error_arrival;
        operand_phase = error_arrival;
      end
      4'd2: begin
        coefficient_amplitude = m12;
        coefficient_phase = m22;
        operand_amplitude = error_compress;
        operand_phase = error_compress;
      end
      4'd6: begin
        coefficient_amplitude = ki_amplitude;
        coefficient_phase = ki_phase;
        operand_amplitude = window_amplitude;
        operand_phase = window_phase;
      end
      default: begin
        coefficient_amplitude = kp_amplitude;
        coefficient_phase = kp_phase;
        operand_amplitude = window_amplitude;
        operand_phase = window_phase;
      end
    endcase
  end

  // the decoupling sum starts from zero in cycle 3, and both controller
  // sums start from the integrator in cycles 8 and 10.
  wire        start_zero = step == 4'd3;
  wire [47:0] addend_amplitude = start_zero ? 48'd0 : integrator_amplitude;
  wire [47:0] addend_phase = start_zero ? 48'd0 : integrator_phase;

  // verilator lint_off PINCONNECTEMPTY
  bbf_mac u_mac_amplitude (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .enable       (1'b1),
    .issue        (issue),
    .a            (coefficient_amplitude),
    .b            (operand_amplitude),
    .subtract     (1'b0),
    .first        (first),
    .last         (last),
    .shift        (5'd16),
    .addend       (addend_amplitude),
    .result       (window_amplitude),
    .result_valid (),
    .accumulator  (accumulator_amplitude)
  );

  bbf_mac u_mac_phase (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .enable       (1'b1),
    .issue        (issue),
    .a            (coefficient_phase),
    .b            (operand_phase),
    .subtract     (1'b0),
    .first        (first),
    .last         (last),
    .shift        (5'd16),
    .addend       (addend_phase),
    .result       (window_phase),
    .result_valid (),
    .accumulator  (accumulator_phase)
  );
  // verilator lint_on PINCONNECTEMPTY

  // integrators, clamped at edge 10
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator_amplitude <= 48'd0;
      integrator_phase <= 48'd0;
    end else if (!outer_active) begin
      integrator_amplitude <= 48'd0;
      integrator_phase <= 48'd0;
    end else if (step == 4'd9) begin
      integrator_amplitude <= clamp(accumulator_amplitude, ilimit_amplitude);
      integrator_phase <= clamp(accumulator_phase, ilimit_phase);
    end
  end

  // output limit at edge 13
  reg [17:0] setpoint_amplitude;
  reg [17:0] setpoint_phase;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      setpoint_amplitude <= 18'd0;
      setpoint_phase <= 18'd0;
    end else if (step == 4'd12) begin
      setpoint_amplitude <= limit_output(window_amplitude, limit_amplitude);
      setpoint_phase <= limit_output(window_phase, limit_phase);
    end
  end

  assign sp_valid = valid;
  assign sp_amplitude = setpoint_amplitude;
  assign sp_phase = setpoint_phase;

endmodule
