`timescale 1ns/1ps

module bbf_gates_tb;

  localparam integer EST_EXACT = 1;
  localparam integer WORD_SETTLE = 8;
  localparam integer FABRIC_SETTLE = 4;
  localparam integer HALF_SLOT = 18;

  bbf_tb bench ();

  integer taken_edge = -1;
  integer fabric_edges = 0;
  integer pass_pulses = 0;
  integer pulse_edge;
  integer offset;
  integer lane;
  bit     reported = 1'b0;
  bit     open_next = 1'b0;
  bit     open_now = 1'b0;

  // test_mode takes both reset synchronizers out of the path, so no pulse lands until a
  // fabric reset release has passed their two stages
  always @(posedge bench.fabric_clk)
    if (bench.fabric_rst_n !== 1'b1)
      fabric_edges = 0;
    else if (fabric_edges < FABRIC_SETTLE)
      fabric_edges = fabric_edges + 1;

  always @(posedge bench.core_clk) begin
    // sixteenth word of the bunch
    if (bench.bunch_taken < 16)
      taken_edge = -1;
    else if (taken_edge < 0)
      taken_edge = bench.core_edge;

    // A pulse lands only where a checked pass runs and can no longer stall, from WORD_SETTLE
    // edges after the sixteenth word to the sixteenth estimate. The lane and reciprocal gates
    // are open there anyway, so test_mode must change nothing (specification, Stall).
    // Lane k captures the reciprocal 17 + k edges into each slot and its gain steps read it
    // two and three edges later, so offset k modulo half a slot falls in between. Successive
    // passes take lanes 1, 2 and 0.
    pulse_edge = bench.core_edge + 2;
    offset = pulse_edge - bench.trigger_edge;
    lane = (bench.bunch_pass + 1) % bench.lanes;
    open_next = bench.started && bench.core_rst_n === 1'b1 && !bench.core_in_reset
                && fabric_edges == FABRIC_SETTLE
                && bench.bunch_open && !bench.bunch_interrupted && !bench.request_valid
                && bench.bunch_est_mode == EST_EXACT && bench.bunch_est_count < 16
                && taken_edge >= 0 && pulse_edge >= taken_edge + WORD_SETTLE
                && offset % HALF_SLOT == lane;

    // pulses of each checked pass
    if (bench.bunch_est_mode == EST_EXACT && bench.bunch_est_count == 16 && !reported) begin
      reported = 1'b1;
      $display("gates: case %s bunch %0d, test_mode high at %0d edges", bench.case_name, bench.bunch_case, pass_pulses);
      if (pass_pulses == 0)
        bench.fail($sformatf("case %s bunch %0d: no test_mode pulse in the pass", bench.case_name, bench.bunch_case));
    end else if (bench.bunch_est_count < 16) begin
      reported = 1'b0;
      if (bench.bunch_taken == 0)
        pass_pulses = 0;
    end
  end

  // one core cycle, negedge to negedge, as the bench drives its inputs
  always @(negedge bench.core_clk)
    if (open_next != open_now) begin
      bench.test_mode = open_next;
      open_now = open_next;
      if (open_next)
        pass_pulses = pass_pulses + 1;
    end

endmodule
