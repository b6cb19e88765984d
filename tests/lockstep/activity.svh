  // activity counts
  // Index 0 is release 3.0 and index 1 release 3.1. Enables are sampled at each
  // core_clk edge, so a count is the number of cycles that end with it high.
  localparam integer LANE_GATES = 19;

  bit     reset_seen = 1'b0;
  integer cycles = 0;
  integer port_a [0:1][0:LANES-1];
  integer host [0:1][0:LANES-1];
  integer reads [0:1][0:LANES-1];
  integer loaded_reads [0:1][0:LANES-1];
  integer loads [0:1][0:LANES-1];
  integer port_b [0:1][0:LANES-1];
  integer lane_gate [0:1][0:LANES-1];
  integer recip_gate [0:1];
  integer outer_gate [0:1];
  integer staged_gate [0:1];
  integer detuning_memory [0:1];
  integer beamload_memory [0:1];
  integer field_gates [0:15];
  integer entry_gates [0:LANES-1][0:LANE_GATES-1];
  integer entry_edges [0:LANES-1][0:LANE_GATES-1];

  initial begin
    for (int side = 0; side < 2; side++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        port_a[side][lane] = 0;
        host[side][lane] = 0;
        reads[side][lane] = 0;
        loaded_reads[side][lane] = 0;
        loads[side][lane] = 0;
        port_b[side][lane] = 0;
        lane_gate[side][lane] = 0;
      end
      recip_gate[side] = 0;
      outer_gate[side] = 0;
      staged_gate[side] = 0;
      detuning_memory[side] = 0;
      beamload_memory[side] = 0;
    end
    for (int entry = 0; entry < 16; entry++)
      field_gates[entry] = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int gate = 0; gate < LANE_GATES; gate++) begin
        entry_gates[lane][gate] = 0;
        entry_edges[lane][gate] = 0;
      end
  end

  // window from the release of the compute reset
  wire counting = reset_seen && release_3_0.core_reset_n;

  always @(posedge core_clk) begin
    if (!release_3_0.core_reset_n)
      reset_seen <= 1'b1;
    if (counting)
      cycles <= cycles + 1;
  end

  // units of both releases
  wire [1:0] recip_enable = {release_3_1.u_observer.recip_gate.enable, release_3_0.u_observer.recip_gate.enable};
  wire [1:0] outer_enable = {release_3_1.u_outer.u_gate.enable, release_3_0.u_outer.u_gate.enable};
  wire [1:0] staged_enable = {release_3_1.u_regs.u_staged_gate.enable, release_3_0.u_regs.u_staged_gate.enable};
  wire [1:0] detuning_enable = {release_3_1.u_observer.history.detuning_memory.enable,
                                release_3_0.u_observer.history.detuning_memory.enable};
  wire [1:0] beamload_enable = {release_3_1.u_observer.history.beamload_memory.enable,
                                release_3_0.u_observer.history.beamload_memory.enable};

  always @(posedge core_clk) begin
    if (counting) begin
      for (int side = 0; side < 2; side++) begin
        recip_gate[side] += 32'(recip_enable[side]);
        outer_gate[side] += 32'(outer_enable[side]);
        staged_gate[side] += 32'(staged_enable[side]);
        detuning_memory[side] += 32'(detuning_enable[side]);
        beamload_memory[side] += 32'(beamload_enable[side]);
      end
    end
  end

  // lanes of both releases
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_activity
    `define LANE_3_0 release_3_0.u_observer.lanes[lane].observer_lane
    `define LANE_3_1 release_3_1.u_observer.lanes[lane].observer_lane

    wire [1:0] a_enable = {`LANE_3_1.memory.a_enable, `LANE_3_0.memory.a_enable};
    wire [1:0] host_enable = {`LANE_3_1.host_enable, `LANE_3_0.host_enable};
    wire [1:0] read = {`LANE_3_1.do_read && `LANE_3_1.advance && `LANE_3_1.live,
                       `LANE_3_0.do_read && `LANE_3_0.advance && `LANE_3_0.live};
    wire [1:0] advance = {`LANE_3_1.advance, `LANE_3_0.advance};
    wire [1:0] load = {`LANE_3_1.do_load && `LANE_3_1.advance, `LANE_3_0.do_load && `LANE_3_0.advance};
    wire [1:0] b_enable = {`LANE_3_1.memory.b_enable, `LANE_3_0.memory.b_enable};
    wire [1:0] gate_enable = {`LANE_3_1.lane_gate.enable, `LANE_3_0.lane_gate.enable};
    bit  [1:0] read_history [0:1];

    // A read's data is loaded two lane cycles later, after the memory_q register, so
    // the history shifts only on lane cycles. The action stage holds its last word
    // while the lane gate is shut, and do_load can stay high through an idle gap, so
    // a load counts only with the lane gate open.
    always @(posedge core_clk) begin
      for (int side = 0; side < 2; side++) begin
        if (counting) begin
          port_a[side][lane] += 32'(a_enable[side]);
          host[side][lane] += 32'(host_enable[side]);
          reads[side][lane] += 32'(read[side]);
          loads[side][lane] += 32'(load[side] && gate_enable[side]);
          loaded_reads[side][lane] += 32'(load[side] && gate_enable[side] && read_history[side][1]);
          port_b[side][lane] += 32'(b_enable[side]);
          lane_gate[side][lane] += 32'(gate_enable[side]);
        end
        if (advance[side] && gate_enable[side])
          read_history[side] = {read_history[side][0], read[side]};
      end
    end

    // gates of release 3.1: file a, file b, field error, reciprocal, detuning
    wire [LANE_GATES-1:0] entry_enable;

    for (genvar entry = 0; entry < 3; entry++) begin : file_a
      assign entry_enable[entry] = `LANE_3_1.file_a_entries[entry].entry_gate.enable;
    end
    for (genvar entry = 0; entry < 13; entry++) begin : file_b
      assign entry_enable[3 + entry] = `LANE_3_1.file_b_entries[entry].entry_gate.enable;
    end
    assign entry_enable[16] = `LANE_3_1.error_gate.enable;
    assign entry_enable[17] = `LANE_3_1.capture_gate.enable;
    assign entry_enable[18] = `LANE_3_1.detuning_gate.enable;

    always @(posedge core_clk)
      if (counting)
        for (int gate = 0; gate < LANE_GATES; gate++) begin
          entry_gates[lane][gate] += 32'(entry_enable[gate]);
          entry_edges[lane][gate] += 32'(entry_enable[gate] && gate_enable[1]);
        end

    `undef LANE_3_0
    `undef LANE_3_1
  end

  // field entries of release 3.1
  for (genvar entry = 0; entry < 16; entry++) begin : field_activity
    always @(posedge core_clk)
      if (counting)
        field_gates[entry] += 32'(release_3_1.u_frontend.field_entries[entry].entry_gate.enable);
  end

  // table
  function automatic string share(input integer count);
    return $sformatf("%6.2f%%", 100.0 * count / (cycles > 0 ? cycles : 1));
  endfunction

  function automatic string spread(input integer counts [$]);
    integer low = counts[0];
    integer high = counts[0];
    real    sum = 0.0;
    foreach (counts[index]) begin
      low = counts[index] < low ? counts[index] : low;
      high = counts[index] > high ? counts[index] : high;
      sum += counts[index];
    end
    return $sformatf("%s %s %s", share(low), share(integer'(sum / counts.size())), share(high));
  endfunction

  final begin
    integer row [$];

    $display("activity over %0d core_clk cycles, from the compute reset's release to the end of the run", cycles);
    $display("");
    $display("lane SRAM, cycles      port A             host   read  read loaded   load  port B");
    for (int lane = 0; lane < LANES; lane++)
      for (int side = 0; side < 2; side++)
        $display("lane %0d release 3.%0d  %6d %s  %6d %6d %12d %6d  %6d %s", lane, side,
                 port_a[side][lane], share(port_a[side][lane]), host[side][lane], reads[side][lane],
                 loaded_reads[side][lane], loads[side][lane], port_b[side][lane], share(port_b[side][lane]));
    $display("");
    $display("gates of release 3.0, share of cycles  release 3.0  release 3.1");
    for (int lane = 0; lane < LANES; lane++)
      $display("lane %0d gate                               %s      %s", lane,
               share(lane_gate[0][lane]), share(lane_gate[1][lane]));
    $display("reciprocal gate                           %s      %s", share(recip_gate[0]), share(recip_gate[1]));
    $display("outer loop gate                           %s      %s", share(outer_gate[0]), share(outer_gate[1]));
    $display("staged register gate                      %s      %s", share(staged_gate[0]), share(staged_gate[1]));
    $display("");
    $display("gates of release 3.1, share of cycles      min     mean      max");
    row.delete();
    foreach (field_gates[entry])
      row.push_back(field_gates[entry]);
    $display("front end field entries (16)          %s", spread(row));
    for (int lane = 0; lane < LANES; lane++) begin
      row.delete();
      for (int gate = 0; gate < LANE_GATES; gate++)
        row.push_back(entry_gates[lane][gate]);
      $display("lane %0d files and operands (19)        %s", lane, spread(row));
      row.delete();
      for (int gate = 0; gate < LANE_GATES; gate++)
        row.push_back(entry_edges[lane][gate]);
      $display("  with lane %0d gate open               %s", lane, spread(row));
    end
    $display("");
    $display("history SRAMs, cycles          release 3.0        release 3.1");
    $display("detuning memory            %6d %s    %6d %s", detuning_memory[0], share(detuning_memory[0]),
             detuning_memory[1], share(detuning_memory[1]));
    $display("beamload memory            %6d %s    %6d %s", beamload_memory[0], share(beamload_memory[0]),
             beamload_memory[1], share(beamload_memory[1]));
    $display("end of activity");
  end
