`timescale 1ns/1ps

module bbf_tb;

  localparam integer MAX_BUNCHES = 160;
  localparam integer MAX_CONFIG = 4096;
  localparam integer MAX_PASSES = 256;
  localparam integer SPACING = 333;
  localparam integer OUTER_LATENCY_LIMIT = 17;
  localparam integer PASS_CYCLES_LIMIT = 332;
  localparam integer RELEASE_WINDOW = 4;
  localparam integer PASS_TAIL = 48;
  localparam integer MAX_ERRORS = 20;
  localparam real    FABRIC_PERIOD = 20.0;
  localparam real    WATCHDOG_NS = 3.0e6;

  // expectation modes of a bunch
  localparam integer SP_NONE = 0;
  localparam integer SP_EXACT = 1;
  localparam integer SP_ANY = 2;
  localparam integer SP_FREE = 3;
  localparam integer SP_EITHER = 4;

  localparam integer EST_NONE = 0;
  localparam integer EST_EXACT = 1;
  localparam integer EST_ANY = 2;
  localparam integer EST_PARTIAL = 3;
  localparam integer EST_FREE = 4;

  localparam integer OKAY = 0;
  localparam integer ERROR = 1;
  localparam integer LOST = 2;

  // register map
  localparam [15:0] REG_ID = 16'h0000;
  localparam [15:0] REG_SCRATCH = 16'h0004;
  localparam [15:0] REG_LINK = 16'h0008;
  localparam [15:0] REG_ENABLE = 16'h0100;
  localparam [15:0] REG_COMMIT = 16'h0104;
  localparam [15:0] REG_STATUS = 16'h0108;
  localparam [15:0] REG_RECIP_COUNT = 16'h010C;
  localparam [15:0] REG_HISTORY = 16'h0110;
  localparam [15:0] REG_BUNCH = 16'h0114;
  localparam [15:0] REG_REF_ARRIVAL = 16'h0200;
  localparam [15:0] REG_REF_COMPRESS = 16'h0204;
  localparam [15:0] REG_M11 = 16'h0208;
  localparam [15:0] REG_M12 = 16'h020C;
  localparam [15:0] REG_M21 = 16'h0210;
  localparam [15:0] REG_M22 = 16'h0214;
  localparam [15:0] REG_KP_AMPLITUDE = 16'h0218;
  localparam [15:0] REG_KI_AMPLITUDE = 16'h021C;
  localparam [15:0] REG_KP_PHASE = 16'h0220;
  localparam [15:0] REG_KI_PHASE = 16'h0224;
  localparam [15:0] REG_LIMIT_AMPLITUDE = 16'h0228;
  localparam [15:0] REG_LIMIT_PHASE = 16'h022C;
  localparam [15:0] REG_ILIMIT_AMPLITUDE = 16'h0230;
  localparam [15:0] REG_ILIMIT_PHASE = 16'h0234;
  localparam [15:0] REG_REF_I = 16'h0300;
  localparam [15:0] REG_REF_Q = 16'h0304;
  localparam [15:0] LANE_BASE = 16'h1000;
  localparam [15:0] HISTORY_DETUNING = 16'h4000;
  localparam [15:0] HISTORY_BEAMLOAD = 16'h4400;
  localparam [31:0] ID_VALUE = 32'h42424601;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  real  core_period = 7.5;
  real  fabric_phase = 1.3;

  // design ports
  logic        bm_trigger = 1'b0;
  logic [17:0] bm_arrival = '0;
  logic [17:0] bm_compress = '0;
  logic        fe_valid = 1'b0;
  logic [35:0] fe_data = '0;
  wire         fe_ready;
  wire         sp_valid;
  wire  [17:0] sp_amplitude;
  wire  [17:0] sp_phase;
  wire         est_valid;
  wire  [3:0]  est_cavity;
  wire  [17:0] est_detuning;
  wire  [17:0] est_beamload;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  wire         hready;
  logic [31:0] hwdata = '0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  assign hready = hreadyout;

  bbf dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .bm_trigger   (bm_trigger),
    .bm_arrival   (bm_arrival),
    .bm_compress  (bm_compress),
    .fe_valid     (fe_valid),
    .fe_data      (fe_data),
    .fe_ready     (fe_ready),
    .sp_valid     (sp_valid),
    .sp_amplitude (sp_amplitude),
    .sp_phase     (sp_phase),
    .est_valid    (est_valid),
    .est_cavity   (est_cavity),
    .est_detuning (est_detuning),
    .est_beamload (est_beamload),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hready       (hready),
    .hwdata       (hwdata),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  string  test_name;
  integer seed;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.5;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // the fabric clock starts at a seed-dependent phase so that the two domains meet at different offsets
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    fabric_phase = 1.3 + 0.77 * (seed % 11);
    #(fabric_phase);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  integer core_edge = 0;

  always @(posedge core_clk)
    core_edge <= core_edge + 1;

  // error reporting
  integer error_count = 0;
  string  first_error = "";

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_edge);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%s: %0d mismatches, first: %s", test_name, error_count, first_error);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    error_count = error_count + 1;
    if (error_count == 1)
      first_error = message;
    if (error_count <= MAX_ERRORS)
      $display("[%0t] MISMATCH %s", $time, message);
  endtask

  initial begin
    wait (error_count >= MAX_ERRORS);
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // random streams
  logic [31:0] core_random_state = 32'h1;
  logic [31:0] bus_random_state = 32'h1;
  logic [31:0] test_random_state = 32'h1;

  function automatic [31:0] xorshift(input [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic [31:0] core_bits();
    core_random_state = xorshift(core_random_state);
    return core_random_state;
  endfunction

  function automatic integer core_random(input integer limit);
    core_random_state = xorshift(core_random_state);
    return integer'(core_random_state % limit);
  endfunction

  function automatic [31:0] bus_bits();
    bus_random_state = xorshift(bus_random_state);
    return bus_random_state;
  endfunction

  function automatic integer bus_random(input integer limit);
    bus_random_state = xorshift(bus_random_state);
    return integer'(bus_random_state % limit);
  endfunction

  function automatic integer test_random(input integer limit);
    test_random_state = xorshift(test_random_state);
    return integer'(test_random_state % limit);
  endfunction

  function automatic [31:0] sext18(input [31:0] value);
    return {{14{value[17]}}, value[17:0]};
  endfunction

  function automatic bit is_lane_address(input [15:0] address);
    return address >= 16'h1000 && address < 16'h2000;
  endfunction

  function automatic bit is_staged(input [15:0] address);
    return (address >= 16'h0200 && address <= 16'h0234) || (address >= 16'h0300 && address <= 16'h037C);
  endfunction

  function automatic [31:0] staged_readback(input [15:0] address, input [31:0] value);
    if (address >= 16'h0228 && address <= 16'h0234)
      return {15'b0, value[16:0]};
    return sext18(value);
  endfunction

  integer lanes = 3;

  function automatic [15:0] lane_word(input integer lane, input integer word);
    return 16'(32'h1000 + 32'h400 * lane + 4 * word);
  endfunction

  function automatic [15:0] cavity_word(input integer cavity, input integer offset);
    return lane_word(cavity % lanes, 32 * (cavity / lanes) + offset);
  endfunction

  function automatic string sp_text(input [35:0] value);
    return $sformatf("amplitude %0d phase %0d", $signed(value[35:18]), $signed(value[17:0]));
  endfunction

  function automatic integer max_of(input integer a, input integer b);
    return a > b ? a : b;
  endfunction

  // case files
  logic [63:0] case_meta [0:15];
  logic [63:0] case_config [0:MAX_CONFIG-1];
  logic [63:0] case_bunch [0:17*MAX_BUNCHES-1];
  logic [63:0] case_sp [0:MAX_BUNCHES-1];
  logic [63:0] case_est [0:16*MAX_BUNCHES-1];
  logic [63:0] case_state [0:79];
  integer      case_bunches = 0;
  integer      case_entries = 0;
  string       case_name = "";

  task automatic load_case(input string name);
    string folder;
    integer i;
    bit broken;

    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (i = 0; i < 16; i++)
      case_meta[i] = '1;
    for (i = 0; i < MAX_CONFIG; i++)
      case_config[i] = '1;
    for (i = 0; i < 17 * MAX_BUNCHES; i++)
      case_bunch[i] = '1;
    for (i = 0; i < MAX_BUNCHES; i++)
      case_sp[i] = '1;
    for (i = 0; i < 16 * MAX_BUNCHES; i++)
      case_est[i] = '1;
    for (i = 0; i < 80; i++)
      case_state[i] = '1;

    $readmemh({folder, "meta.hex"}, case_meta);
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "bunch.hex"}, case_bunch);
    $readmemh({folder, "sp.hex"}, case_sp);
    $readmemh({folder, "est.hex"}, case_est);
    $readmemh({folder, "state.hex"}, case_state);

    // an absent or short file leaves the fill pattern in place
    broken = case_meta[0] === '1 || case_meta[1] === '1 || case_meta[2] === '1 || case_meta[3] === '1;
    if (!broken) begin
      case_bunches = integer'(case_meta[0]);
      case_entries = integer'(case_meta[1]);
      lanes = integer'(case_meta[2]);
      broken = case_bunches < 1 || case_bunches > MAX_BUNCHES || case_entries < 1 || case_entries > MAX_CONFIG
               || (lanes != 3 && lanes != 4 && lanes != 6);
    end
    if (!broken)
      broken = case_bunch[17 * case_bunches - 1] === '1 || case_sp[case_bunches - 1] === '1
               || case_est[16 * case_bunches - 1] === '1 || case_state[79] === '1
               || case_config[case_entries - 1] === '1;
    if (broken) begin
      fail($sformatf("case %s is missing or malformed in %s", name, folder));
      finish_run();
    end
    $display("case %s: %0d bunches, %0d config entries, %0d lanes", name, case_bunches, case_entries, lanes);
  endtask

  // trigger request, filled by the test sequence and taken by the core process
  bit          request_valid = 1'b0;
  integer      request_edge = 0;
  integer      request_case = -1;
  integer      request_sp_mode = SP_NONE;
  logic [35:0] request_sp_value = '0;
  logic [35:0] request_sp_other = '0;
  integer      request_est_mode = EST_NONE;
  logic [17:0] request_arrival = '0;
  logic [17:0] request_compress = '0;
  integer      request_words = 0;
  logic [35:0] request_data [0:15];
  bit          request_extra = 1'b0;
  integer      request_first_delay = 1;
  integer      request_gap_percent = 0;
  integer      request_gap_max = 1;
  integer      request_gap_before [0:15];

  // compute reset tracking
  bit     started = 1'b0;
  bit     core_in_reset = 1'b0;
  bit     core_was_reset = 1'b1;
  integer core_release_edge = -1000;

  // current bunch
  bit          bunch_open = 1'b0;
  integer      trigger_edge = -1000;
  integer      bunch_case = -1;
  integer      bunch_sp_mode = SP_NONE;
  logic [35:0] bunch_sp_value = '0;
  logic [35:0] bunch_sp_other = '0;
  integer      bunch_est_mode = EST_NONE;
  integer      bunch_taken = 0;
  integer      bunch_est_count = 0;
  logic [15:0] bunch_est_mask = '0;
  integer      bunch_sp_count = 0;
  logic [35:0] bunch_sp_seen = '0;
  bit          bunch_interrupted = 1'b0;
  integer      bunch_pass = -1;
  bit          bunch_history_on = 1'b0;

  // bunch before the last trigger
  integer      last_case = -1;
  integer      last_est_mode = EST_NONE;
  logic [15:0] last_est_mask = '0;
  integer      last_pass = -1;

  // figures and mirrored state
  integer worst_outer_latency = 0;
  integer worst_pass_cycles = 0;
  integer pass_count = 0;
  bit     overrun_expected = 1'b0;
  bit     freeze_requested = 1'b0;
  bit     newest_valid = 1'b0;
  integer newest_pass = 0;

  // estimates seen on the link, by pass number
  logic [15:0] pass_sent [0:MAX_PASSES-1];
  bit          pass_history_on [0:MAX_PASSES-1];
  logic [17:0] pass_detuning [0:16*MAX_PASSES-1];
  logic [17:0] pass_beamload [0:16*MAX_PASSES-1];

  // setpoint hold tracking
  bit          sp_hold_valid = 1'b0;
  bit          sp_valid_before = 1'b0;
  logic [35:0] sp_before = '0;

  // field-error sender
  integer      send_total = 0;
  integer      send_index = 0;
  bit          send_offering = 1'b0;
  bit          send_leftover = 1'b0;
  bit          send_is_extra = 1'b0;
  bit          send_extra = 1'b0;
  bit          send_extra_offered = 1'b0;
  logic [35:0] send_word = '0;
  integer      send_next_edge = 0;
  integer      send_withdraw_edge = 0;
  integer      send_gap_percent = 0;
  integer      send_gap_max = 1;
  integer      send_gap_before [0:15];
  logic [35:0] send_data [0:15];
  bit          switch_pending = 1'b0;
  integer      switch_first_edge = 0;
  integer      switch_total = 0;
  bit          switch_extra = 1'b0;
  integer      switch_gap_percent = 0;
  integer      switch_gap_max = 1;
  integer      switch_gap_before [0:15];
  logic [35:0] switch_data [0:15];

  task automatic close_bunch();
    integer cavity;
    string missing;

    if (!bunch_open)
      return;
    if (!bunch_interrupted) begin
      if ((bunch_sp_mode == SP_EXACT || bunch_sp_mode == SP_ANY || bunch_sp_mode == SP_EITHER) && bunch_sp_count == 0)
        fail($sformatf("trigger at edge %0d (case bunch %0d) gave no sp_valid", trigger_edge, bunch_case));
      if ((bunch_est_mode == EST_EXACT || bunch_est_mode == EST_ANY) && bunch_est_count != 16) begin
        missing = "";
        for (cavity = 0; cavity < 16; cavity++)
          if (!bunch_est_mask[cavity])
            missing = {missing, $sformatf(" %0d", cavity)};
        fail($sformatf("trigger at edge %0d (case bunch %0d): no estimate for cavities%s", trigger_edge, bunch_case, missing));
      end
    end
    bunch_open = 1'b0;
  endtask

  task automatic open_bunch(input integer edge_now);
    if (bunch_open && !bunch_interrupted && bunch_est_mode != EST_NONE && bunch_est_count < 16)
      overrun_expected = 1'b1;
    last_case = bunch_case;
    last_est_mode = bunch_open && !bunch_interrupted ? bunch_est_mode : EST_NONE;
    last_est_mask = bunch_est_mask;
    last_pass = bunch_pass;
    close_bunch();
    bunch_open = 1'b1;
    trigger_edge = edge_now;
    bunch_case = request_case;
    bunch_sp_mode = request_sp_mode;
    bunch_sp_value = request_sp_value;
    bunch_sp_other = request_sp_other;
    bunch_est_mode = request_est_mode;
    bunch_taken = 0;
    bunch_est_count = 0;
    bunch_est_mask = '0;
    bunch_sp_count = 0;
    bunch_interrupted = 1'b0;
    bunch_history_on = !freeze_requested;
    bunch_pass = -1;
    if (request_est_mode != EST_NONE) begin
      bunch_pass = pass_count;
      pass_count = pass_count + 1;
      if (bunch_pass < MAX_PASSES) begin
        pass_sent[bunch_pass] = '0;
        pass_history_on[bunch_pass] = bunch_history_on;
      end
    end
  endtask

  task automatic sender_switch(input integer edge_now);
    integer index;

    switch_pending = 1'b1;
    switch_first_edge = edge_now + request_first_delay;
    switch_total = request_words;
    switch_extra = request_extra;
    switch_gap_percent = request_gap_percent;
    switch_gap_max = request_gap_max;
    for (index = 0; index < 16; index++) begin
      switch_data[index] = request_data[index];
      switch_gap_before[index] = request_gap_before[index];
    end

    // the sender keeps an untaken word up to two edges after the trigger, the latest the link allows
    if (send_offering) begin
      send_leftover = 1'b1;
      send_withdraw_edge = edge_now + core_random(3);
    end
  endtask

  task automatic fire_trigger(input integer edge_now);
    bit early;

    // with test_mode high core_rst_n is the compute reset itself, so no release window applies
    early = edge_now < core_release_edge + RELEASE_WINDOW && test_mode !== 1'b1;
    sender_switch(edge_now);
    if (!core_in_reset && early)
      fail($sformatf("bench timing: trigger at edge %0d too close to the compute reset release", edge_now));
    if (core_in_reset || early)
      return;
    open_bunch(edge_now);
    core_was_reset = 1'b0;
  endtask

  function automatic integer next_gap(input integer index);
    integer gap;
    gap = index < 16 ? send_gap_before[index] : 0;
    if (send_gap_percent > 0 && core_random(100) < send_gap_percent)
      gap = gap + 1 + core_random(send_gap_max);
    return gap;
  endfunction

  // a word taken after 14 + 36 (c div LANES) + (c mod LANES) edges, plus the stalls so far, stalls the pass
  integer stall_cycles = 0;
  integer stall_count = 0;
  integer stall_longest = 0;
  logic [15:0] stall_cavities = '0;
  integer stall_short [0:3];

  task automatic note_stall(input integer edge_now, input integer cavity);
    integer deadline;
    if (cavity == 0)
      stall_cycles = 0;
    deadline = trigger_edge + 14 + 36 * (cavity / lanes) + cavity % lanes + stall_cycles;
    if (edge_now > deadline && bunch_est_mode != EST_NONE) begin
      stall_count = stall_count + 1;
      stall_cavities[cavity] = 1'b1;
      stall_cycles = stall_cycles + edge_now - deadline;
      if (edge_now - deadline > stall_longest)
        stall_longest = edge_now - deadline;
      if (edge_now - deadline <= 3)
        stall_short[edge_now - deadline] = stall_short[edge_now - deadline] + 1;
    end
  endtask

  task automatic sender_step(input integer edge_now, input bit trigger_now);
    bit ready;
    integer index;

    ready = fe_ready === 1'b1;

    if (send_leftover && edge_now > send_withdraw_edge) begin
      send_offering = 1'b0;
      send_leftover = 1'b0;
    end

    if (switch_pending && !send_offering) begin
      switch_pending = 1'b0;
      send_total = switch_total;
      send_index = 0;
      send_next_edge = switch_first_edge;
      send_extra = switch_extra;
      send_extra_offered = 1'b0;
      send_gap_percent = switch_gap_percent;
      send_gap_max = switch_gap_max;
      for (index = 0; index < 16; index++) begin
        send_data[index] = switch_data[index];
        send_gap_before[index] = switch_gap_before[index];
      end
    end

    if (!send_offering && !switch_pending && edge_now >= send_next_edge) begin
      if (send_index < send_total) begin
        send_offering = 1'b1;
        send_is_extra = 1'b0;
        send_word = send_data[send_index];
      end else if (send_index == 16 && send_extra && !send_extra_offered) begin
        send_offering = 1'b1;
        send_is_extra = 1'b1;
        send_extra_offered = 1'b1;
        send_word = {core_bits(), core_bits()};
      end
    end

    fe_valid = send_offering;
    fe_data = send_offering ? send_word : {core_bits(), core_bits()};

    if (send_offering && ready) begin
      if (trigger_now)
        fail($sformatf("bench timing: field word taken at trigger edge %0d", edge_now));
      if (send_leftover)
        fail($sformatf("edge %0d: a word of the previous bunch was taken %0d edges after the trigger", edge_now, edge_now - trigger_edge));
      else if (send_is_extra)
        fail($sformatf("edge %0d: a seventeenth word was taken", edge_now));
      else if (bunch_taken != send_index)
        fail($sformatf("edge %0d: word %0d of the sender taken as word %0d of the bunch", edge_now, send_index, bunch_taken));
      if (!send_leftover && !send_is_extra) begin
        note_stall(edge_now, send_index);
        send_index = send_index + 1;
        send_next_edge = edge_now + 1 + next_gap(send_index);
      end
      bunch_taken = bunch_taken + 1;
      send_offering = 1'b0;
      send_leftover = 1'b0;
    end
  endtask

  task automatic estimate_at_trigger(input integer edge_now, input integer cavity);
    logic [63:0] expected;

    if (last_est_mode == EST_NONE)
      fail($sformatf("edge %0d: estimate of cavity %0d loaded at the trigger edge after no pass", edge_now, cavity));
    else if (last_est_mask[cavity])
      fail($sformatf("edge %0d: second estimate of cavity %0d for the trigger before edge %0d", edge_now, cavity, trigger_edge));
    else begin
      last_est_mask[cavity] = 1'b1;
      if (last_est_mode == EST_EXACT || last_est_mode == EST_PARTIAL) begin
        expected = case_est[16 * last_case + cavity];
        if ({est_detuning, est_beamload} !== expected[35:0])
          fail($sformatf("case %s bunch %0d cavity %0d: estimate d %0d b %0d at the next trigger, expected d %0d b %0d", case_name,
                         last_case, cavity, $signed(est_detuning), $signed(est_beamload), $signed(expected[35:18]), $signed(expected[17:0])));
      end
      if (last_pass >= 0 && last_pass < MAX_PASSES) begin
        pass_sent[last_pass][cavity] = 1'b1;
        pass_detuning[16 * last_pass + cavity] = est_detuning;
        pass_beamload[16 * last_pass + cavity] = est_beamload;
      end
    end
  endtask

  task automatic check_core_outputs(input integer edge_now);
    logic [35:0] sp_now;
    logic [63:0] expected;
    integer latency;
    integer cavity;
    bit blocked;

    if (^{fe_ready, sp_valid, sp_amplitude, sp_phase, est_valid} === 1'bx || (est_valid && ^{est_cavity, est_detuning, est_beamload} === 1'bx))
      fail($sformatf("edge %0d: a core_clk output is unknown", edge_now));
    blocked = core_in_reset || core_was_reset;

    // field-error link
    if (fe_ready === 1'b1) begin
      if (blocked)
        fail($sformatf("edge %0d: fe_ready high in compute reset or before the first trigger after it", edge_now));
      else if (edge_now > trigger_edge && edge_now <= trigger_edge + 3)
        fail($sformatf("edge %0d: fe_ready high %0d edges after the trigger", edge_now, edge_now - trigger_edge));
      else if (bunch_taken >= 16)
        fail($sformatf("edge %0d: fe_ready high after the sixteenth word", edge_now));
    end

    // setpoint link
    sp_now = {sp_amplitude, sp_phase};
    if (sp_valid === 1'b1) begin
      if (blocked)
        fail($sformatf("edge %0d: sp_valid high in compute reset or before the first trigger after it", edge_now));
      else begin
        latency = edge_now - trigger_edge;
        if (sp_valid_before)
          fail($sformatf("edge %0d: sp_valid high for more than one cycle", edge_now));
        if (bunch_sp_mode == SP_NONE)
          fail($sformatf("edge %0d: sp_valid for a trigger with the outer loop inactive (case bunch %0d)", edge_now, bunch_case));
        else if (bunch_sp_count > 0)
          fail($sformatf("edge %0d: second sp_valid for the trigger at edge %0d", edge_now, trigger_edge));
        else begin
          if (latency > OUTER_LATENCY_LIMIT)
            fail($sformatf("edge %0d: sp_valid %0d edges after the trigger, limit %0d", edge_now, latency, OUTER_LATENCY_LIMIT));
          if (latency > worst_outer_latency)
            worst_outer_latency = latency;
          if (bunch_sp_mode == SP_EXACT && sp_now !== bunch_sp_value)
            fail($sformatf("case %s bunch %0d: setpoint %s, expected %s", case_name, bunch_case, sp_text(sp_now), sp_text(bunch_sp_value)));
          if (bunch_sp_mode == SP_EITHER && sp_now !== bunch_sp_value && sp_now !== bunch_sp_other)
            fail($sformatf("edge %0d: setpoint %s, expected %s or %s", edge_now, sp_text(sp_now), sp_text(bunch_sp_value), sp_text(bunch_sp_other)));
        end
        bunch_sp_count = bunch_sp_count + 1;
        bunch_sp_seen = sp_now;
      end
    end else if (sp_hold_valid && sp_now !== sp_before)
      fail($sformatf("edge %0d: setpoint changed to %s without sp_valid", edge_now, sp_text(sp_now)));
    sp_valid_before = sp_valid === 1'b1;
    sp_before = sp_now;
    sp_hold_valid = !core_in_reset;

    // estimate link
    if (est_valid === 1'b1) begin
      cavity = est_cavity;
      if (blocked)
        fail($sformatf("edge %0d: est_valid high in compute reset or before the first trigger after it", edge_now));
      else if (edge_now == trigger_edge + 1)
        estimate_at_trigger(edge_now, cavity);
      else if (edge_now <= trigger_edge + 3)
        fail($sformatf("edge %0d: estimate of cavity %0d loaded %0d edges after the trigger", edge_now, cavity, edge_now - 1 - trigger_edge));
      else if (bunch_est_mode == EST_NONE)
        fail($sformatf("edge %0d: est_valid for cavity %0d with the observer inactive (case bunch %0d)", edge_now, cavity, bunch_case));
      else if (bunch_est_mask[cavity])
        fail($sformatf("edge %0d: second estimate of cavity %0d for the trigger at edge %0d", edge_now, cavity, trigger_edge));
      else begin
        bunch_est_mask[cavity] = 1'b1;
        bunch_est_count = bunch_est_count + 1;
        if (bunch_est_mode == EST_EXACT || bunch_est_mode == EST_PARTIAL) begin
          expected = case_est[16 * bunch_case + cavity];
          if ({est_detuning, est_beamload} !== expected[35:0])
            fail($sformatf("case %s bunch %0d cavity %0d: estimate d %0d b %0d, expected d %0d b %0d", case_name, bunch_case, cavity,
                           $signed(est_detuning), $signed(est_beamload), $signed(expected[35:18]), $signed(expected[17:0])));
        end
        if (bunch_pass >= 0 && bunch_pass < MAX_PASSES) begin
          pass_sent[bunch_pass][cavity] = 1'b1;
          pass_detuning[16 * bunch_pass + cavity] = est_detuning;
          pass_beamload[16 * bunch_pass + cavity] = est_beamload;
        end
        if (bunch_est_count == 16) begin
          if (edge_now - trigger_edge > worst_pass_cycles)
            worst_pass_cycles = edge_now - trigger_edge;
          if (bunch_history_on) begin
            newest_valid = 1'b1;
            newest_pass = bunch_pass;
          end
        end
      end
    end
  endtask

  task automatic core_step();
    integer edge_now;
    bit trigger_now;

    edge_now = core_edge + 1;

    if (core_rst_n !== 1'b1) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_was_reset = 1'b1;
        if (bunch_open)
          bunch_interrupted = 1'b1;
        sp_hold_valid = 1'b0;
        pass_count = 0;
        overrun_expected = 1'b0;
        freeze_requested = 1'b0;
        newest_valid = 1'b0;
        newest_pass = 0;
      end
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_release_edge = edge_now;
    end

    trigger_now = request_valid && edge_now >= request_edge;
    bm_trigger = trigger_now;
    if (trigger_now) begin
      bm_arrival = request_arrival;
      bm_compress = request_compress;
    end else begin
      bm_arrival = core_bits();
      bm_compress = core_bits();
    end

    if (started)
      check_core_outputs(edge_now);
    sender_step(edge_now, trigger_now);
    if (trigger_now) begin
      fire_trigger(edge_now);
      request_valid = 1'b0;
    end
  endtask

  always @(negedge core_clk)
    core_step();

  // AHB-Lite protocol checker
  bit     check_in_data = 1'b0;
  integer check_cycles = 0;
  bit     check_error_first = 1'b0;
  bit     check_write = 1'b0;
  logic [15:0] check_address = '0;
  logic [31:0] check_rdata = '0;

  // evaluated just after the master has driven its negedge values
  always @(negedge fabric_clk) begin
    #0.5;
    if (fabric_rst_n !== 1'b1) begin
      if (started && hreadyout !== 1'b1)
        fail("hreadyout low during fabric reset");
      if (started && hrdata !== 32'h0)
        fail($sformatf("hrdata %h during fabric reset", hrdata));
      check_in_data = 1'b0;
      check_error_first = 1'b0;
    end else if (started) begin
      // hrdata held between reads
      if (hrdata !== check_rdata && !(check_in_data && !check_write && hreadyout === 1'b1 && hresp === 1'b0))
        fail($sformatf("hrdata changed from %h to %h outside the end of a read", check_rdata, hrdata));
      if (check_in_data) begin
        check_cycles = check_cycles + 1;
        if (check_cycles == 1 && hreadyout === 1'b1)
          fail($sformatf("transfer to %h ended without a wait state", check_address));
        if (check_error_first && !(hresp === 1'b1 && hreadyout === 1'b1))
          fail("ERROR response without its second cycle");
        if (!check_error_first && hresp === 1'b1 && hreadyout === 1'b1)
          fail("ERROR response without its first cycle");
        check_error_first = hresp === 1'b1 && hreadyout !== 1'b1;
        if (check_cycles > 400)
          fail("data phase longer than 400 fabric cycles");
        if (hreadyout === 1'b1)
          check_in_data = 1'b0;
      end else if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b outside a data phase", hreadyout, hresp));
      if (hsel && htrans[1] && hreadyout === 1'b1) begin
        check_address = haddr;
        check_write = hwrite;
        check_in_data = 1'b1;
        check_cycles = 0;
        check_error_first = 1'b0;
      end
    end
    check_rdata = hrdata;
  end

  // AHB-Lite master, with the next address phase overlapping the data phase
  bit          bus_write [0:15];
  logic [15:0] bus_addr [0:15];
  logic [31:0] bus_wdata [0:15];
  logic [2:0]  bus_size [0:15];
  integer      bus_idle [0:15];
  logic [31:0] bus_rdata [0:15];
  integer      bus_resp [0:15];
  integer      bus_waits [0:15];
  bit          bus_read_ones [0:15];
  bit          bus_start_now = 1'b0;
  bit          bus_ones = 1'b0;
  integer      bus_idle_max = 2;

  task automatic bus_drive_idle();
    integer choice;

    choice = bus_random(8);
    hsel = choice < 3;
    htrans = 2'b00;
    hwrite = bus_random(2) == 1;
    haddr = 16'(bus_bits());
    hsize = 3'd2;

    // a transfer to another slave on the same bus
    if (choice == 7) begin
      hsel = 1'b0;
      htrans = 2'b10;
    end
  endtask

  task automatic bus_run(input integer count);
    integer present;
    integer active;
    integer done;
    integer idle_left;
    integer index;
    integer stuck;
    bit driving;
    bit first;

    present = 0;
    active = -1;
    done = 0;
    first = 1'b1;
    stuck = 0;
    idle_left = bus_idle[0];
    for (index = 0; index < count; index++) begin
      bus_resp[index] = LOST;
      bus_waits[index] = 0;
      bus_rdata[index] = '0;
    end

    while (done < count) begin
      if (!(first && bus_start_now))
        @(negedge fabric_clk);
      first = 1'b0;
      bus_start_now = 1'b0;

      if (fabric_rst_n !== 1'b1) begin
        hsel = 1'b0;
        htrans = 2'b00;
        return;
      end

      // AHB-Lite leaves hwdata undefined in a read data phase, so it carries ones or fresh random bits there
      if (active >= 0 && bus_write[active])
        hwdata = bus_wdata[active];
      else if (active >= 0 && bus_read_ones[active])
        hwdata = '1;
      else
        hwdata = bus_bits();
      driving = present < count && idle_left == 0;
      if (driving) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = bus_addr[present];
        hwrite = bus_write[present];
        hsize = bus_size[present];
      end else
        bus_drive_idle();

      if (hreadyout === 1'b1) begin
        if (active >= 0) begin
          bus_rdata[active] = hrdata;
          bus_resp[active] = hresp === 1'b1 ? ERROR : OKAY;
          if (!bus_write[active] && hresp !== 1'b1 && ^hrdata === 1'bx)
            fail($sformatf("read of %h returned unknown bits", bus_addr[active]));
          done = done + 1;
          active = -1;
        end
        if (driving) begin
          active = present;
          present = present + 1;
          idle_left = present < count ? bus_idle[present] : 0;
          stuck = 0;
        end else if (idle_left > 0)
          idle_left = idle_left - 1;
      end else if (active >= 0) begin
        bus_waits[active] = bus_waits[active] + 1;
        stuck = stuck + 1;
        if (stuck > 400) begin
          fail($sformatf("transfer to %h did not end", bus_addr[active]));
          return;
        end
      end
    end
  endtask

  // one process runs the bus and judges the responses, so that its loop is not copied into every caller
  bit          bus_request = 1'b0;
  integer      bus_request_count = 1;
  integer      bus_expect_resp [0:15];
  bit          bus_check [0:15];
  logic [31:0] bus_expect [0:15];
  logic [31:0] bus_mask [0:15];
  string       bus_what = "";

  function automatic string resp_text(input integer resp);
    return resp == OKAY ? "OKAY" : resp == ERROR ? "ERROR" : "no response";
  endfunction

  task automatic bus_judge(input integer count);
    integer index;
    for (index = 0; index < count; index++) begin
      if (bus_expect_resp[index] >= 0 && bus_resp[index] != bus_expect_resp[index])
        fail($sformatf("%s: %s of %h ended with %s, expected %s", bus_what, bus_write[index] ? "write" : "read",
                       bus_addr[index], resp_text(bus_resp[index]), resp_text(bus_expect_resp[index])));
      else if (bus_check[index] && (bus_rdata[index] & bus_mask[index]) !== (bus_expect[index] & bus_mask[index]))
        fail($sformatf("%s: read %h from %h, expected %h under mask %h", bus_what, bus_rdata[index], bus_addr[index],
                       bus_expect[index], bus_mask[index]));
    end
  endtask

  initial
    forever begin
      wait (bus_request);
      bus_run(bus_request_count);
      bus_judge(bus_request_count);
      bus_request = 1'b0;
    end

  task automatic bus_transfers(input integer count);
    bus_request_count = count;
    bus_request = 1'b1;
    wait (bus_request == 1'b0);
  endtask

  task automatic bus_set(input integer index, input bit write, input [15:0] address, input [31:0] data, input [2:0] size,
                         input integer expect_resp, input bit check, input [31:0] expected, input [31:0] mask);
    bus_write[index] = write;
    bus_addr[index] = address;
    bus_wdata[index] = data;
    bus_size[index] = size;
    bus_idle[index] = bus_start_now ? 0 : bus_random(bus_idle_max + 1);
    bus_read_ones[index] = !write && (bus_ones || bus_random(2) == 1);
    bus_expect_resp[index] = expect_resp;
    bus_check[index] = check;
    bus_expect[index] = expected;
    bus_mask[index] = mask;
  endtask

  task automatic ahb_single(input bit write, input [15:0] address, input [31:0] data, input [2:0] size,
                            output [31:0] rdata, output integer resp);
    bus_set(0, write, address, data, size, -1, 1'b0, '0, '0);
    bus_transfers(1);
    rdata = bus_rdata[0];
    resp = bus_resp[0];
  endtask

  task automatic ahb_write(input [15:0] address, input [31:0] data);
    bus_set(0, 1'b1, address, data, 3'd2, OKAY, 1'b0, '0, '0);
    bus_what = "register write";
    bus_transfers(1);
  endtask

  task automatic ahb_read(input [15:0] address, output [31:0] data);
    bus_set(0, 1'b0, address, '0, 3'd2, OKAY, 1'b0, '0, '0);
    bus_what = "register read";
    bus_transfers(1);
    data = bus_rdata[0];
  endtask

  task automatic check_read_masked(input [15:0] address, input [31:0] mask, input [31:0] expected, input string what);
    bus_set(0, 1'b0, address, '0, 3'd2, OKAY, 1'b1, expected, mask);
    bus_what = what;
    bus_transfers(1);
  endtask

  task automatic check_read(input [15:0] address, input [31:0] expected, input string what);
    check_read_masked(address, '1, expected, what);
  endtask

  // a read of STATUS whose hwdata has bit 0 high must not clear the sticky bit
  task automatic check_reset_seen_kept(input string what);
    bus_ones = 1'b1;
    repeat (3)
      check_read_masked(REG_STATUS, 32'h1, 32'h1, what);
    bus_ones = 1'b0;
  endtask

  task automatic expect_error(input bit write, input [15:0] address, input [31:0] data, input [2:0] size, input string what);
    bus_set(0, write, address, data, size, ERROR, 1'b0, '0, '0);
    bus_what = what;
    bus_transfers(1);
  endtask

  // test sequence helpers
  localparam integer LATE_FIRST_WORD = 176;

  bit     word_extra = 1'b0;
  bit     word_stall = 1'b0;
  bit     word_late = 1'b0;
  integer late_bunches = 0;
  integer spacing = SPACING;
  integer saved_enable = 0;

  task automatic issue_trigger(input integer earliest_edge);
    request_edge = earliest_edge;
    request_valid = 1'b1;
    wait (request_valid == 1'b0);
    @(posedge core_clk);
  endtask

  function automatic integer next_trigger_edge();
    return max_of(trigger_edge + spacing, core_edge + 3);
  endfunction

  task automatic plain_words(input integer words);
    integer index;
    request_words = words;
    request_extra = 1'b0;
    request_first_delay = 1;
    request_gap_percent = 0;
    for (index = 0; index < 16; index++) begin
      request_data[index] = {core_bits(), core_bits()};
      request_gap_before[index] = 0;
    end
  endtask

  task automatic request_free(input integer sp_mode, input integer est_mode, input integer words);
    request_case = -1;
    request_sp_mode = sp_mode;
    request_est_mode = est_mode;
    request_arrival = 18'(core_bits());
    request_compress = 18'(core_bits());
    plain_words(words);
  endtask

  // the stall run sweeps the stalled cavity with the bunch number and adds a random second stall
  integer stall_lengths [0:5] = '{1, 2, 3, 7, 20, 60};

  task automatic choose_word_timing(input integer bunch);
    integer planned [0:15];
    integer target;
    integer second;
    integer length;
    integer delay;
    integer index;

    request_first_delay = 1;
    request_gap_percent = 0;
    request_gap_max = 1;
    for (index = 0; index < 16; index++)
      request_gap_before[index] = 0;
    if (!word_stall)
      return;

    if (bunch % 5 == 4) begin
      request_first_delay = 1 + test_random(40);
      request_gap_percent = 10 + test_random(50);
      request_gap_max = 1 + test_random(12);
      return;
    end

    target = bunch % 16;
    second = target + 1 + test_random(16);
    delay = 0;
    for (index = 0; index < 16; index++) begin
      planned[index] = index == 0 ? 4 : planned[index - 1] + 1;
      if (index == target || index == second) begin
        length = index == target ? stall_lengths[(bunch / 16) % 6] : stall_lengths[test_random(6)];
        delay = delay + length;
        planned[index] = 14 + 36 * (index / lanes) + index % lanes + delay;
      end
      request_gap_before[index] = index == 0 ? 0 : planned[index] - planned[index - 1] - 1;
    end
    request_first_delay = planned[0];
  endtask

  task automatic request_case_bunch(input integer bunch);
    logic [63:0] head;
    logic [63:0] word;
    integer cavity;
    bit expected;
    bit abandoned;

    head = case_bunch[17 * bunch];
    request_case = bunch;
    request_arrival = head[35:18];
    request_compress = head[17:0];
    request_words = integer'(head[40:36]);
    request_extra = request_words > 16 || (word_extra && request_words == 16);
    if (request_words > 16)
      request_words = 16;
    for (cavity = 0; cavity < 16; cavity++)
      request_data[cavity] = case_bunch[17 * bunch + 1 + cavity][35:0];

    request_sp_mode = case_sp[bunch][36] ? SP_EXACT : SP_NONE;
    request_sp_value = case_sp[bunch][35:0];

    expected = 1'b0;
    abandoned = 1'b0;
    for (cavity = 0; cavity < 16; cavity++) begin
      word = case_est[16 * bunch + cavity];
      expected = expected | word[36];
      abandoned = abandoned | word[37];
    end
    request_est_mode = abandoned ? EST_PARTIAL : expected ? EST_EXACT : EST_NONE;

    choose_word_timing(bunch);

    // The first word 176 cycles late keeps the pass running at the next trigger, with lane 0 on the
    // estimate step of slot 4. One and two cycles less put lanes 1 and 2 there, so that a lane which
    // acts in the cycle after the abandon sends an estimate.
    if (word_late && request_words == 15) begin
      request_first_delay = LATE_FIRST_WORD - late_bunches % 3;
      late_bunches = late_bunches + 1;
    end
  endtask

  task automatic wait_edges(input integer count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_pass_end();
    integer start;

    if (bunch_est_mode != EST_EXACT && bunch_est_mode != EST_ANY)
      return;
    start = core_edge;
    while (bunch_est_count < 16 && !bunch_interrupted) begin
      @(posedge core_clk);
      if (core_edge - start > 6000) begin
        fail($sformatf("pass of the trigger at edge %0d did not end: %0d estimates", trigger_edge, bunch_est_count));
        return;
      end
    end
    wait_edges(PASS_TAIL);
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    integer tries;

    for (tries = 0; tries < 200; tries++) begin
      ahb_read(REG_STATUS, value);
      if (!value[2])
        return;
    end
    fail("STATUS pass busy never cleared");
  endtask

  task automatic wait_link_up();
    logic [31:0] value;
    integer tries;

    for (tries = 0; tries < 100; tries++) begin
      ahb_read(REG_LINK, value);
      if (value[0])
        return;
    end
    fail("LINK never showed the compute domain out of reset");
  endtask

  task automatic apply_config(input integer bunch);
    integer index;
    logic [63:0] entry;
    logic [31:0] rdata;
    integer resp;

    for (index = 0; index < case_entries; index++) begin
      entry = case_config[index];
      if (integer'(entry[63:48]) == bunch) begin
        if (bunch > 0 && is_lane_address(entry[47:32]))
          wait_idle();
        ahb_single(1'b1, entry[47:32], entry[31:0], 3'd2, rdata, resp);
        if (resp != OKAY)
          fail($sformatf("case %s config entry %0d (%h = %h, bunch %0d) ended with %s", case_name, index,
                         entry[47:32], entry[31:0], bunch, resp_text(resp)));
        if (entry[47:32] == REG_HISTORY)
          freeze_requested = entry[0];
        if (entry[47:32] == REG_STATUS && entry[1])
          overrun_expected = 1'b0;
      end
    end
  endtask

  function automatic bit config_has(input integer bunch, input [15:0] address);
    integer index;
    for (index = 0; index < case_entries; index++)
      if (integer'(case_config[index][63:48]) == bunch && case_config[index][47:32] == address)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic play_case_now();
    integer bunch;

    for (bunch = 0; bunch < case_bunches; bunch++) begin
      if (bunch > 0)
        wait_pass_end();
      apply_config(bunch);
      hook_before_trigger(bunch);
      request_case_bunch(bunch);
      issue_trigger(next_trigger_edge());
      hook_after_trigger(bunch);
    end
    wait_pass_end();
  endtask

  // final state: bank and counters, then the lane memories once the observer is off
  task automatic check_final_state_now();
    logic [31:0] value;
    logic [31:0] expected;
    integer bank;
    integer cavity;
    integer index;

    ahb_read(REG_STATUS, value);
    bank = value[3];
    if (value[3] !== case_meta[3][0])
      fail($sformatf("case %s: STATUS bank %0d after the last bunch, expected %0d", case_name, value[3], case_meta[3][0]));
    if (value[1] !== overrun_expected)
      fail($sformatf("case %s: STATUS overrun %0d, expected %0d", case_name, value[1], overrun_expected));
    if (value[2] !== 1'b0)
      fail($sformatf("case %s: STATUS pass busy after the last pass", case_name));
    check_read_masked(REG_BUNCH, 32'hFFFF_FFFF, 32'(pass_count % 16384), "BUNCH after the last pass");

    ahb_read(REG_ENABLE, value);
    saved_enable = value[1:0];
    ahb_write(REG_ENABLE, 32'h0);
    request_free(SP_NONE, EST_NONE, 0);
    issue_trigger(next_trigger_edge());
    wait_edges(8);
    check_read(REG_ENABLE, 32'h0, "ENABLE after disabling at a trigger");

    for (cavity = 0; cavity < 16; cavity++)
      for (index = 0; index < 5; index++) begin
        ahb_read(cavity_word(cavity, (bank ? 24 : 16) + index), value);
        expected = case_state[5 * cavity + index][31:0];
        if (value !== expected)
          fail($sformatf("case %s final state cavity %0d word %0d: read %h, expected %h", case_name, cavity, index, value, expected));
      end
  endtask

  // the case player and the final check run in their own process for the same reason as the bus
  integer service = 0;

  initial
    forever begin
      wait (service != 0);
      if (service == 1)
        play_case_now();
      else
        check_final_state_now();
      service = 0;
    end

  task automatic play_case();
    service = 1;
    wait (service == 0);
  endtask

  task automatic check_final_state();
    service = 2;
    wait (service == 0);
  endtask

  task automatic core_reset_assert();
    @(negedge core_clk);
    #1 core_rst_n = 1'b0;
  endtask

  task automatic power_on(input bit release_core);
    bus_drive_idle();
    hsel = 1'b0;
    #1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    started = 1'b1;
    repeat (4) @(negedge fabric_clk);
    #1 fabric_rst_n = 1'b1;
    repeat (2) @(negedge fabric_clk);
    if (release_core) begin
      @(negedge core_clk);
      #1 core_rst_n = 1'b1;
      wait_link_up();
    end
  endtask

  // workload
  real workload_start_ns = 0.0;

  task automatic run_workload();
    load_case("workload");
    power_on(1'b1);
    play_case();
    $display("FIGURE workload_start_ns %0d", integer'(workload_start_ns));
    $display("FIGURE workload_end_ns %0d", integer'($realtime));
    $display("FIGURE outer_latency_cycles %0d", worst_outer_latency);
    $display("FIGURE pass_cycles %0d", worst_pass_cycles);
    if (worst_outer_latency == 0 || worst_pass_cycles == 0)
      fail("workload measured no setpoint or no complete pass");
    if (worst_pass_cycles > PASS_CYCLES_LIMIT)
      fail($sformatf("pass_cycles %0d over the limit of %0d", worst_pass_cycles, PASS_CYCLES_LIMIT));
    check_final_state();
  endtask

  // late and gapped field words
  task automatic run_stall();
    load_case("workload");
    power_on(1'b1);
    word_stall = 1'b1;
    play_case();
    check_final_state();
    $display("stall run: %0d stalls at cavities %b, %0d/%0d/%0d of 1/2/3 cycles, longest %0d, worst pass %0d edges",
             stall_count, stall_cavities, stall_short[1], stall_short[2], stall_short[3], stall_longest, worst_pass_cycles);
    if ($countones(stall_cavities) < 16 || stall_short[1] == 0 || stall_short[2] == 0)
      fail("stall run did not stall at every cavity with short and long stalls");
  endtask

  // lane clock gates under scan_en
  localparam integer OPEN_BUNCH = 2;
  localparam integer SCAN_BUNCH = 3;
  localparam integer SCAN_STALL = 10;
  localparam [15:0]  OPEN_CAVITIES = 16'h0888;

  bit          scan_watch = 1'b0;
  logic [15:0] scan_seen = '0;
  logic [35:0] scan_estimate [0:15];

  always @(negedge core_clk)
    if (scan_watch && est_valid === 1'b1 && ^est_cavity !== 1'bx) begin
      scan_seen[est_cavity] = 1'b1;
      scan_estimate[est_cavity] = {est_detuning, est_beamload};
    end

  task automatic run_scan_gates();
    integer planned [0:15];
    integer stalls;
    integer index;
    integer lane;
    integer cavity;
    integer differing;
    integer missing;
    logic [63:0] expected;

    load_case("short");
    power_on(1'b1);

    // configuration, then one checked pass
    apply_config(0);
    request_case_bunch(0);
    issue_trigger(next_trigger_edge());
    apply_config(1);
    request_case_bunch(1);
    issue_trigger(next_trigger_edge());
    wait_pass_end();

    // A freeze must hold with every clock gate open, except the port A output register of
    // the stalled cavity's lane, which has no enable. test_mode opens the gates for one cycle
    // in a stall at cavities 3, 7 and 11, and every other cavity must give the reference.
    request_case_bunch(OPEN_BUNCH);
    request_est_mode = EST_FREE;
    stalls = 0;
    for (index = 0; index < 16; index++) begin
      stalls = stalls + OPEN_CAVITIES[index];
      planned[index] = 14 + 36 * (index / lanes) + index % lanes + SCAN_STALL * stalls;
      request_gap_before[index] = index == 0 ? 0 : planned[index] - planned[index - 1] - 1;
    end
    request_first_delay = planned[0];
    scan_seen = '0;
    scan_watch = 1'b1;
    issue_trigger(next_trigger_edge());
    for (index = 0; index < 16; index++)
      if (OPEN_CAVITIES[index]) begin
        wait (core_edge >= trigger_edge + planned[index] - SCAN_STALL / 2 - 1);
        @(negedge core_clk);
        test_mode = 1'b1;
        @(negedge core_clk);
        test_mode = 1'b0;
      end
    while (scan_seen != 16'hFFFF && core_edge < trigger_edge + PASS_CYCLES_LIMIT + 3 * SCAN_STALL)
      @(posedge core_clk);
    scan_watch = 1'b0;
    for (cavity = 0; cavity < 16; cavity++) begin
      expected = case_est[16 * OPEN_BUNCH + cavity];
      if (!scan_seen[cavity])
        fail($sformatf("no estimate of cavity %0d with test_mode pulsed in frozen cycles", cavity));
      else if (!OPEN_CAVITIES[cavity] && scan_estimate[cavity] !== expected[35:0])
        fail($sformatf("cavity %0d off the reference with test_mode pulsed in the stalls of cavities 3, 7 and 11", cavity));
    end
    wait_edges(PASS_TAIL);

    // every word late by SCAN_STALL cycles
    request_case_bunch(SCAN_BUNCH);
    request_est_mode = EST_FREE;
    for (index = 0; index < 16; index++) begin
      planned[index] = 14 + 36 * (index / lanes) + index % lanes + SCAN_STALL * (index + 1);
      request_gap_before[index] = index == 0 ? 0 : planned[index] - planned[index - 1] - 1;
    end
    request_first_delay = planned[0];
    scan_seen = '0;
    scan_watch = 1'b1;
    issue_trigger(next_trigger_edge());

    // A stall at cavity c holds a read of c's lane in front of the port A output
    // register, so an edge of the lane clock in the freeze changes c's estimate.
    // The stitched netlist takes scan_en as its shift enable, where the pulse moves
    // every chain by one bit. The link checks therefore end at the first pulse.
    for (index = 0; index < 16; index++) begin
      wait (core_edge >= trigger_edge + planned[index] - SCAN_STALL / 2 - 1);
      @(negedge core_clk);
      started = 1'b0;
      scan_en = 1'b1;
      @(negedge core_clk);
      scan_en = 1'b0;
    end
    while (scan_seen != 16'hFFFF && core_edge < trigger_edge + PASS_CYCLES_LIMIT + 16 * SCAN_STALL)
      @(posedge core_clk);
    scan_watch = 1'b0;

    // a lane that still gives the reference kept its gate closed
    for (lane = 0; lane < lanes; lane++) begin
      differing = 0;
      missing = 0;
      for (cavity = lane; cavity < 16; cavity = cavity + lanes) begin
        expected = case_est[16 * SCAN_BUNCH + cavity];
        if (OPEN_CAVITIES[cavity])
          continue;
        if (!scan_seen[cavity])
          missing = missing + 1;
        else if (scan_estimate[cavity] !== expected[35:0])
          differing = differing + 1;
      end
      $display("scan_gates lane %0d: %0d estimates off the reference, %0d missing", lane, differing, missing);
      if (differing + missing == 0)
        fail($sformatf("lane %0d gave the reference estimates with scan_en pulsed in frozen cycles", lane));
    end
  endtask

  // framing of the field-error link
  task automatic run_framing();
    load_case("framing");
    power_on(1'b1);
    word_extra = 1'b1;
    word_late = 1'b1;
    play_case();
    check_final_state();

    ahb_write(REG_STATUS, 32'h2);
    check_read_masked(REG_STATUS, 32'h2, 32'h0, "STATUS overrun after a write of one");

    // compute reset after word 7, with word 8 still offered
    ahb_write(REG_ENABLE, saved_enable);
    request_free(SP_FREE, EST_FREE, 16);
    issue_trigger(next_trigger_edge());
    wait (bunch_taken >= 8);
    @(posedge core_clk);
    #1 core_rst_n = 1'b0;
    wait_edges(12);
    if (!send_offering)
      fail("bench timing: no word left on the link across the compute reset");
    #1 core_rst_n = 1'b1;
    wait_link_up();
    check_read_masked(REG_STATUS, 32'h1, 32'h1, "STATUS compute reset seen");

    play_case();
    check_final_state();
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    logic [31:0] rdata;
    integer resp;
    integer trial;

    load_case("short");
    power_on(1'b0);

    // compute side held in reset
    check_read(REG_LINK, 32'h0, "LINK with the compute domain in reset");
    check_read(REG_ID, ID_VALUE, "ID with the compute domain in reset");
    ahb_write(REG_SCRATCH, 32'h0BAD_F00D);
    check_read(REG_SCRATCH, 32'h0BAD_F00D, "SCRATCH with the compute domain in reset");
    expect_error(1'b0, REG_ENABLE, '0, 3'd2, "compute side in reset");
    expect_error(1'b1, REG_REF_ARRIVAL, 32'h155, 3'd2, "compute side in reset");
    expect_error(1'b0, lane_word(0, 0), '0, 3'd2, "compute side in reset");
    expect_error(1'b0, HISTORY_DETUNING, '0, 3'd2, "compute side in reset");
    for (trial = 0; trial < 2; trial++) begin
      request_free(SP_NONE, EST_NONE, 16);
      issue_trigger(next_trigger_edge());
    end

    // a write in the first fabric cycle after the release
    @(negedge fabric_clk);
    core_rst_n = 1'b1;
    bus_start_now = 1'b1;
    ahb_single(1'b1, REG_REF_ARRIVAL, 32'h155, 3'd2, rdata, resp);
    if (resp == LOST)
      fail("first write after the compute reset got no response");
    wait_link_up();
    check_read(REG_REF_ARRIVAL, resp == OKAY ? 32'h155 : 32'h0, $sformatf("REF_ARRIVAL after a first write with %s", resp_text(resp)));
    $display("first write after compute reset: %s", resp_text(resp));
    check_read_masked(REG_STATUS, 32'h1, 32'h1, "STATUS compute reset seen");
    check_reset_seen_kept("STATUS compute reset seen after reads with hwdata high");
    ahb_write(REG_STATUS, 32'h1);
    check_read_masked(REG_STATUS, 32'h1, 32'h0, "STATUS compute reset after a write of one");

    // loops disabled: triggers give nothing
    for (trial = 0; trial < 3; trial++) begin
      request_free(SP_NONE, EST_NONE, 16);
      issue_trigger(next_trigger_edge());
      wait_edges(40);
    end
    check_read(REG_BUNCH, 32'h0, "BUNCH with the observer disabled");
    check_read(REG_ENABLE, 32'h0, "ENABLE after reset");

    // compute reset during a compute-side write
    fork
      ahb_single(1'b1, REG_KP_AMPLITUDE, 32'h777, 3'd2, rdata, resp);
      begin
        repeat (3) @(negedge fabric_clk);
        #1 core_rst_n = 1'b0;
      end
    join
    if (resp == LOST)
      fail("write cut by a compute reset got no response");
    $display("write cut by compute reset: %s", resp_text(resp));
    request_free(SP_NONE, EST_NONE, 16);
    issue_trigger(next_trigger_edge());
    wait_edges(10);

    // a read in the first fabric cycle after the release
    @(negedge fabric_clk);
    core_rst_n = 1'b1;
    bus_start_now = 1'b1;
    ahb_single(1'b0, REG_ENABLE, '0, 3'd2, rdata, resp);
    if (resp == LOST)
      fail("first read after the compute reset got no response");
    if (resp == OKAY && rdata !== 32'h0)
      fail($sformatf("first read after the compute reset returned %h, expected 0", rdata));
    $display("first read after compute reset: %s", resp_text(resp));
    wait_link_up();
    ahb_read(REG_KP_AMPLITUDE, value);
    if (value !== 32'h0 && value !== 32'h777)
      fail($sformatf("KP_AMPLITUDE %h after a write cut by the compute reset", value));

    // reconfigure and enable at a trigger
    play_case();
    check_final_state();

    // compute reset in mid-traffic
    ahb_write(REG_ENABLE, saved_enable);
    request_free(SP_FREE, EST_FREE, 16);
    request_gap_percent = 20;
    request_gap_max = 4;
    issue_trigger(next_trigger_edge());
    wait_edges(60 + test_random(40));
    core_reset_assert();
    wait_edges(10);
    #1 core_rst_n = 1'b1;
    wait_link_up();
    check_read_masked(REG_STATUS, 32'hF, 32'h1, "STATUS after a compute reset in mid-traffic");
    check_reset_seen_kept("STATUS after a compute reset in mid-traffic and reads with hwdata high");
    check_read(REG_ENABLE, 32'h0, "ENABLE after a compute reset in mid-traffic");
    play_case();
    check_final_state();
    release_checks();
  endtask

  // access after a compute reset release
  task automatic release_access(input integer edges, input bit compute, output logic [31:0] rdata, output integer resp);
    core_reset_assert();
    wait_edges(10);
    @(negedge fabric_clk);
    core_rst_n = 1'b1;
    repeat (edges - 1) @(negedge fabric_clk);
    bus_start_now = 1'b1;
    ahb_single(1'b0, compute ? REG_ENABLE : REG_LINK, '0, 3'd2, rdata, resp);
  endtask

  // The fabric side sees the compute domain out of reset after two synchronizer
  // stages and the LINK register, so the third fabric edge after the release is
  // the first that takes a compute-side access.
  task automatic release_checks();
    logic [31:0] rdata;
    integer resp;
    integer edges;

    for (edges = 1; edges <= 3; edges++) begin
      release_access(edges, 1'b0, rdata, resp);
      if (resp != OKAY || rdata !== 32'(edges >= 3))
        fail($sformatf("LINK read taken %0d fabric edges after the compute reset: %s %h", edges, resp_text(resp), rdata));
      wait_link_up();
    end
    for (edges = 2; edges <= 3; edges++) begin
      release_access(edges, 1'b1, rdata, resp);
      if (resp != (edges >= 3 ? OKAY : ERROR))
        fail($sformatf("ENABLE read taken %0d fabric edges after the compute reset ended with %s", edges, resp_text(resp)));
      wait_link_up();
    end

    // release with test_mode high
    test_mode = 1'b1;
    release_access(1, 1'b0, rdata, resp);
    if (resp != OKAY || rdata !== 32'h1)
      fail($sformatf("LINK read in the first fabric cycle after the compute reset with test_mode high: %s %h", resp_text(resp), rdata));
    core_reset_assert();
    wait_edges(10);
    @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    request_free(SP_NONE, EST_NONE, 0);
    issue_trigger(core_edge + 1);
    wait_edges(6);
    if (fe_ready !== 1'b1)
      fail("trigger at the first edge after the compute reset with test_mode high was not taken");
    test_mode = 1'b0;
    wait_link_up();
  endtask

  // fabric resets while the compute domain runs the case
  task automatic fabric_reset_checks();
    logic [31:0] staged_kp;
    logic [31:0] staged_ref;
    logic [31:0] payload;
    logic [31:0] rdata;
    logic [31:0] first_data;
    integer resp;
    integer first_resp;
    integer trial;

    check_read(REG_COMMIT, 32'h0, "COMMIT before the fabric reset test");
    ahb_read(REG_KP_PHASE, staged_kp);
    ahb_read(REG_REF_ARRIVAL, staged_ref);
    payload = sext18(staged_kp ^ 32'h15A5A);
    ahb_write(REG_SCRATCH, 32'hA5A5_0001);

    // reset while a compute-side write is pending, then a read in the first cycle
    bus_idle_max = 0;
    fork
      ahb_single(1'b1, REG_KP_PHASE, payload, 3'd2, rdata, resp);
      begin
        repeat (4) @(negedge fabric_clk);
        #1 fabric_rst_n = 1'b0;
        repeat (2) @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
        bus_start_now = 1'b1;
        ahb_single(1'b0, REG_REF_ARRIVAL, '0, 3'd2, first_data, first_resp);
      end
    join
    bus_idle_max = 2;
    if (resp != LOST)
      fail($sformatf("write cut by the fabric reset ended with %s", resp_text(resp)));
    if (first_resp != OKAY || first_data !== staged_ref)
      fail($sformatf("first read after the fabric reset: %s %h, expected OKAY %h", resp_text(first_resp), first_data, staged_ref));
    check_read(REG_KP_PHASE, payload, "KP_PHASE written across the fabric reset");
    check_read(REG_SCRATCH, 32'h0, "SCRATCH after the fabric reset");
    check_read(REG_LINK, 32'h1, "LINK after the fabric reset");

    // reset while a compute-side read is pending, then a write in the first cycle
    bus_idle_max = 0;
    fork
      ahb_single(1'b0, REG_REF_ARRIVAL, '0, 3'd2, rdata, resp);
      begin
        repeat (5) @(negedge fabric_clk);
        #1 fabric_rst_n = 1'b0;
        @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
        bus_start_now = 1'b1;
        ahb_single(1'b1, REG_KP_PHASE, staged_kp, 3'd2, first_data, first_resp);
      end
    join
    bus_idle_max = 2;
    if (first_resp != OKAY)
      fail($sformatf("first write after the fabric reset ended with %s", resp_text(first_resp)));
    check_read(REG_KP_PHASE, staged_kp, "KP_PHASE restored in the first cycle after the fabric reset");
    check_read(REG_REF_ARRIVAL, staged_ref, "REF_ARRIVAL after a read cut by the fabric reset");

    // reset with the bus idle, then a fabric-side write in the first cycle
    @(negedge fabric_clk);
    #1 fabric_rst_n = 1'b0;
    repeat (3) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    bus_start_now = 1'b1;
    ahb_write(REG_SCRATCH, 32'h1234_5678);
    if (bus_waits[0] != 3)
      fail($sformatf("first fabric-side access after the fabric reset took %0d wait states, expected 3", bus_waits[0]));
    check_read(REG_SCRATCH, 32'h1234_5678, "SCRATCH written in the first cycle after the fabric reset");
    check_read(REG_ID, ID_VALUE, "ID after the fabric reset");

    // reset with the compute side idle, then a compute-side read in the first cycle, at three clock phases
    for (trial = 0; trial < 3; trial++) begin
      repeat (1 + trial) @(negedge fabric_clk);
      #1 fabric_rst_n = 1'b0;
      repeat (3) @(negedge fabric_clk);
      fabric_rst_n = 1'b1;
      bus_start_now = 1'b1;
      check_read(REG_REF_ARRIVAL, staged_ref, "REF_ARRIVAL read in the first cycle after the fabric reset");
      if (bus_waits[0] != 8)
        fail($sformatf("first compute-side access after the fabric reset took %0d wait states, expected 8", bus_waits[0]));
    end
  endtask

  task automatic run_fabric_reset();
    load_case("short");
    power_on(1'b1);
    play_case();
    check_final_state();
  endtask

  // lane memories against the observer
  logic [15:0] lane_probe_address = '0;
  logic [31:0] lane_probe_data = '0;
  bit          lane_probe_done = 1'b0;

  task automatic lane_busy_checks();
    integer index;

    // a model coefficient, which no pass rewrites
    for (index = 0; index < case_entries; index++)
      if (is_lane_address(case_config[index][47:32]) && case_config[index][38:34] < 5'd11) begin
        lane_probe_address = case_config[index][47:32];
        lane_probe_data = case_config[index][31:0];
      end
    wait_edges(20);
    expect_error(1'b0, lane_probe_address, '0, 3'd2, "lane memory read with the observer active");
    expect_error(1'b1, lane_probe_address, ~lane_probe_data, 3'd2, "lane memory write with the observer active");
    expect_error(1'b1, lane_word(lanes - 1, 200), 32'h2_AAAA, 3'd2, "lane memory write with the observer active");
    expect_error(1'b0, lane_word(1, 255), '0, 3'd2, "lane memory read with the observer active");
    lane_probe_done = 1'b1;
  endtask

  task automatic run_lane_access();
    integer lane;
    integer slot;
    logic [31:0] pattern;

    load_case("short");
    power_on(1'b1);
    play_case();
    if (!lane_probe_done)
      fail("case short never had the observer active");
    check_final_state();
    check_read(lane_probe_address, sext18(lane_probe_data), "lane word after refused accesses");

    // idle lane memories
    for (lane = 0; lane < lanes; lane++)
      for (slot = 0; slot < 8; slot++) begin
        pattern = 32'h1234_5678 ^ (32'h0003_1111 * (8 * lane + slot));
        ahb_write(lane_word(lane, 32 * slot + 11), pattern);
        ahb_write(lane_word(lane, 32 * slot + 15), ~pattern);
      end
    for (lane = 0; lane < lanes; lane++)
      for (slot = 0; slot < 8; slot++) begin
        pattern = 32'h1234_5678 ^ (32'h0003_1111 * (8 * lane + slot));
        check_read(lane_word(lane, 32 * slot + 11), sext18(pattern), "idle lane word");
        check_read(lane_word(lane, 32 * slot + 15), sext18(~pattern), "idle lane word");
      end
    ahb_write(lane_word(lanes - 1, 255), 32'hFFFE_0000);
    check_read(lane_word(lanes - 1, 255), 32'hFFFE_0000, "last lane word");
    expect_error(1'b0, lane_word(lanes, 0), '0, 3'd2, "lane beyond LANES");
    expect_error(1'b1, lane_word(lanes, 255), 32'h1, 3'd2, "lane beyond LANES");
    expect_error(1'b0, 16'h3FFC, '0, 3'd2, "lane beyond LANES");

    // a requested observer closes the memories before it becomes active
    ahb_write(REG_ENABLE, 32'h2);
    expect_error(1'b0, lane_probe_address, '0, 3'd2, "lane memory read with the observer requested");
    expect_error(1'b1, lane_probe_address, 32'h0, 3'd2, "lane memory write with the observer requested");
    ahb_write(REG_ENABLE, 32'h0);
    check_read(lane_probe_address, sext18(lane_probe_data), "lane word after refused accesses");
  endtask

  // commit
  integer commit_staged_address = -1;

  task automatic commit_pending_checks(input integer bunch);
    integer index;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] value;

    check_read(REG_COMMIT, 32'h1, $sformatf("COMMIT pending before bunch %0d", bunch));
    address = REG_KP_AMPLITUDE;
    ahb_read(address, data);
    for (index = 0; index < case_entries; index++)
      if (integer'(case_config[index][63:48]) == bunch && is_staged(case_config[index][47:32])) begin
        address = case_config[index][47:32];
        data = staged_readback(address, case_config[index][31:0]);
      end
    expect_error(1'b1, address, data ^ 32'h0000_5555, 3'd2, "staged write while a commit is pending");
    check_read(address, data, "staging copy after a refused write");
    ahb_write(REG_COMMIT, 32'h1);
    check_read(REG_COMMIT, 32'h1, "COMMIT after a second request");
  endtask

  task automatic write_outer_set(input [31:0] matrix, input [31:0] gain);
    ahb_write(REG_M11, matrix);
    ahb_write(REG_M22, matrix);
    ahb_write(REG_KP_AMPLITUDE, gain);
    ahb_write(REG_KP_PHASE, gain);
  endtask

  // With unit or half gains and no integral term the setpoint is the monitor error scaled by 1 or 1/4.
  // The words are odd, so that the halvings round ties, which show a product of the wrong sign.
  localparam [17:0] COMMIT_ARRIVAL = 18'sd4001;
  localparam [17:0] COMMIT_COMPRESS = -18'sd6003;
  localparam [35:0] SET_A = {18'sd4001, -18'sd6003};
  localparam [35:0] SET_B = {18'sd1001, -18'sd1500};

  task automatic commit_against_trigger();
    logic [35:0] current;
    logic [35:0] target;
    logic [31:0] value;
    integer trial;
    integer applied_early;
    integer applied_late;
    integer offset;
    bit applied;

    ahb_write(REG_REF_ARRIVAL, 32'h0);
    ahb_write(REG_REF_COMPRESS, 32'h0);
    ahb_write(REG_M12, 32'h0);
    ahb_write(REG_M21, 32'h0);
    ahb_write(REG_KI_AMPLITUDE, 32'h0);
    ahb_write(REG_KI_PHASE, 32'h0);
    ahb_write(REG_LIMIT_AMPLITUDE, 32'h1FFFF);
    ahb_write(REG_LIMIT_PHASE, 32'h1FFFF);
    ahb_write(REG_ILIMIT_AMPLITUDE, 32'h0);
    ahb_write(REG_ILIMIT_PHASE, 32'h0);
    write_outer_set(32'h10000, 32'h10000);
    ahb_write(REG_COMMIT, 32'h1);
    ahb_write(REG_ENABLE, 32'h1);

    request_free(SP_EXACT, EST_NONE, 0);
    request_arrival = COMMIT_ARRIVAL;
    request_compress = COMMIT_COMPRESS;
    request_sp_value = SET_A;
    issue_trigger(next_trigger_edge());
    wait_edges(20);
    check_read(REG_COMMIT, 32'h0, "COMMIT after the trigger");

    current = SET_A;
    applied_early = 0;
    applied_late = 0;
    for (trial = 0; trial < 10; trial++) begin
      target = current == SET_A ? SET_B : SET_A;
      if (target == SET_B)
        write_outer_set(32'h8000, 32'h8000);
      else
        write_outer_set(32'h10000, 32'h10000);
      wait (core_edge >= trigger_edge + spacing);

      // the commit crosses while the trigger arrives
      request_free(SP_EITHER, EST_NONE, 0);
      request_arrival = COMMIT_ARRIVAL;
      request_compress = COMMIT_COMPRESS;
      request_sp_value = current;
      request_sp_other = target;
      offset = 2 + 3 * trial;
      fork
        ahb_write(REG_COMMIT, 32'h1);
        issue_trigger(core_edge + offset);
      join
      wait_edges(20);
      applied = bunch_sp_seen == target;
      if (applied)
        applied_early = applied_early + 1;
      else
        applied_late = applied_late + 1;
      check_read(REG_COMMIT, applied ? 32'h0 : 32'h1, $sformatf("COMMIT pending after trial %0d", trial));

      request_free(SP_EXACT, EST_NONE, 0);
      request_arrival = COMMIT_ARRIVAL;
      request_compress = COMMIT_COMPRESS;
      request_sp_value = target;
      issue_trigger(next_trigger_edge());
      wait_edges(20);
      check_read(REG_COMMIT, 32'h0, "COMMIT after the following trigger");
      current = target;
    end
    $display("commit against trigger: %0d applied at the same trigger, %0d at the next", applied_early, applied_late);
    ahb_write(REG_ENABLE, 32'h0);
  endtask

  task automatic run_commit();
    load_case("commit");
    power_on(1'b1);
    play_case();
    check_final_state();
    commit_against_trigger();
  endtask

  // history under freeze
  function automatic [31:0] history_expected(input integer row, input integer cavity, input bit beamload,
                                              input integer below, output bit known);
    integer pass;
    known = 1'b0;
    for (pass = below - 1; pass >= 0; pass--)
      if (pass < MAX_PASSES && pass % 16 == row && pass_history_on[pass] && pass_sent[pass][cavity]) begin
        known = 1'b1;
        return {14'(pass), beamload ? pass_beamload[16 * pass + cavity] : pass_detuning[16 * pass + cavity]};
      end
    return '0;
  endfunction

  bit     free_running = 1'b0;
  integer free_sp_mode = SP_NONE;
  integer free_est_mode = EST_NONE;

  task automatic free_triggers();
    while (free_running) begin
      request_free(free_sp_mode, free_est_mode, 16);
      issue_trigger(next_trigger_edge());
      wait_pass_end();
    end
  endtask

  task automatic run_history();
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] seen [0:63];
    integer seen_cavity [0:63];
    integer seen_count;
    integer frozen_passes;
    integer row;
    integer cavity;
    integer index;
    integer open_pass;
    integer trial;
    bit known;
    bit known_old;
    logic [31:0] old_value;

    load_case("history");
    power_on(1'b1);
    play_case();
    check_final_state();
    if (!newest_valid)
      fail("case history completed no pass with history writes on");
    check_read(REG_HISTORY, {2'b0, 14'(newest_pass), 1'b1, 15'b0}, "HISTORY newest after the case");

    // freeze, then read everything while the passes go on
    ahb_write(REG_HISTORY, 32'h1);
    freeze_requested = 1'b1;
    ahb_write(REG_ENABLE, saved_enable);
    free_sp_mode = saved_enable[0] ? SP_ANY : SP_NONE;
    free_est_mode = saved_enable[1] ? EST_ANY : EST_NONE;
    if (!saved_enable[1])
      fail("case history leaves the observer disabled");
    frozen_passes = pass_count;
    free_running = 1'b1;
    fork
      free_triggers();
      begin
        wait (pass_count > frozen_passes);
        wait_edges(4);
        check_read(REG_HISTORY, {2'b0, 14'(newest_pass), 1'b1, 13'b0, 2'b11}, "HISTORY with the freeze active");
        for (row = 0; row < 16; row++)
          for (cavity = 0; cavity < 16; cavity++) begin
            expected = history_expected(row, cavity, 1'b0, frozen_passes, known);
            ahb_read(HISTORY_DETUNING + 16'(4 * (16 * row + cavity)), value);
            if (known && value !== expected)
              fail($sformatf("detuning history row %0d cavity %0d: read %h, expected %h", row, cavity, value, expected));
            expected = history_expected(row, cavity, 1'b1, frozen_passes, known);
            ahb_read(HISTORY_BEAMLOAD + 16'(4 * (16 * row + cavity)), value);
            if (known && value !== expected)
              fail($sformatf("beam-loading history row %0d cavity %0d: read %h, expected %h", row, cavity, value, expected));
          end
        if (pass_count < frozen_passes + 2)
          fail("history readout saw fewer than two frozen passes");
        check_read_masked(REG_HISTORY, 32'h3FFF_8000, {2'b0, 14'(newest_pass), 1'b1, 15'b0}, "HISTORY newest under freeze");

        // unfreeze and read the row that the next pass writes, while it writes
        wait (core_edge - trigger_edge >= 20 && core_edge - trigger_edge < 150);
        ahb_write(REG_HISTORY, 32'h0);
        freeze_requested = 1'b0;
        open_pass = pass_count;
        wait (bunch_pass == open_pass);
        seen_count = 0;
        while (bunch_est_count < 16 && seen_count < 64) begin
          cavity = seen_count % 16;
          ahb_read(HISTORY_DETUNING + 16'(4 * (16 * (open_pass % 16) + cavity)), seen[seen_count]);
          seen_cavity[seen_count] = cavity;
          seen_count = seen_count + 1;
        end
        free_running = 1'b0;
      end
    join
    wait_pass_end();

    for (index = 0; index < seen_count; index++) begin
      cavity = seen_cavity[index];
      old_value = history_expected(open_pass % 16, cavity, 1'b0, open_pass, known_old);
      expected = history_expected(open_pass % 16, cavity, 1'b0, open_pass + 1, known);
      if (known && seen[index] !== expected && !(known_old && seen[index] === old_value))
        fail($sformatf("history read during a write, cavity %0d: %h, expected %h or %h", cavity, seen[index], old_value, expected));
    end
    for (cavity = 0; cavity < 16; cavity++) begin
      expected = history_expected(open_pass % 16, cavity, 1'b0, open_pass + 1, known);
      check_read(HISTORY_DETUNING + 16'(4 * (16 * (open_pass % 16) + cavity)), expected, "detuning history after the freeze ends");
      expected = history_expected(open_pass % 16, cavity, 1'b1, open_pass + 1, known);
      check_read(HISTORY_BEAMLOAD + 16'(4 * (16 * (open_pass % 16) + cavity)), expected, "beam-loading history after the freeze ends");
    end
    check_read(REG_HISTORY, {2'b0, 14'(newest_pass), 1'b1, 15'b0}, "HISTORY newest after the freeze ends");
    if (newest_pass < open_pass)
      fail("no pass completed after the freeze ended");
    check_read(REG_BUNCH, 32'(pass_count), "BUNCH after the history run");
  endtask

  task automatic run_variance();
    logic [31:0] value;

    load_case("variance");
    power_on(1'b1);
    check_read(REG_RECIP_COUNT, 32'h0, "RECIP_COUNT after reset");
    play_case();
    ahb_read(REG_RECIP_COUNT, value);
    if (case_meta[5] !== '1) begin
      if (value !== case_meta[5][31:0])
        fail($sformatf("RECIP_COUNT %0d, expected %0d", value, case_meta[5][31:0]));
    end else if (value == 32'h0 || value[31:16] != 16'h0)
      fail($sformatf("RECIP_COUNT %h after a case with bad variances", value));
    $display("RECIP_COUNT %0d", value);
    check_final_state();
    ahb_write(REG_RECIP_COUNT, 32'h1234);
    check_read(REG_RECIP_COUNT, 32'h0, "RECIP_COUNT after a write");

    // the next case starts from bank 0, which a compute reset restores
    core_reset_assert();
    wait_edges(10);
    #1 core_rst_n = 1'b1;
    wait_link_up();
    load_case("extremes");
    play_case();
    check_final_state();
  endtask

  task automatic run_integrator();
    load_case("integrator");
    power_on(1'b1);
    play_case();
    check_final_state();
  endtask

  // slave rules
  task automatic check_staged_register(input [15:0] address, input [31:0] pattern);
    ahb_write(address, pattern);
    check_read(address, staged_readback(address, pattern), "staged register");
  endtask

  task automatic run_errors();
    logic [31:0] value;
    logic [15:0] address;
    integer index;
    integer size;
    integer cavity;

    load_case("short");
    power_on(1'b1);

    // fabric side
    check_read(REG_ID, ID_VALUE, "ID");
    if (bus_waits[0] != 1)
      fail($sformatf("ID read took %0d wait states, expected 1", bus_waits[0]));
    ahb_write(REG_ID, 32'h0);
    check_read(REG_ID, ID_VALUE, "ID after a write");
    check_read(REG_SCRATCH, 32'h0, "SCRATCH reset value");
    for (index = 0; index < 32; index++) begin
      ahb_write(REG_SCRATCH, 32'h1 << index);
      check_read(REG_SCRATCH, 32'h1 << index, "SCRATCH walking one");
      if (bus_waits[0] != 1)
        fail($sformatf("SCRATCH read took %0d wait states, expected 1", bus_waits[0]));
    end
    ahb_write(REG_SCRATCH, 32'hA5C3_5AE1);
    check_read(REG_LINK, 32'h1, "LINK");
    ahb_write(REG_LINK, 32'h0);
    check_read(REG_LINK, 32'h1, "LINK after a write");

    // size and alignment
    for (size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(1'b1, REG_SCRATCH, 32'hFFFF_FFFF, 3'(size), "non-word size");
        expect_error(1'b0, REG_SCRATCH, '0, 3'(size), "non-word size");
        expect_error(1'b1, REG_KP_AMPLITUDE, 32'h1, 3'(size), "non-word size");
      end
    for (index = 1; index < 4; index++) begin
      expect_error(1'b1, REG_SCRATCH + 16'(index), 32'h0, 3'd2, "unaligned address");
      expect_error(1'b0, REG_ENABLE + 16'(index), '0, 3'd2, "unaligned address");
      expect_error(1'b1, REG_REF_I + 16'(index), 32'h1, 3'd2, "unaligned address");
    end

    // unmapped addresses
    for (index = 0; index < 21; index++) begin
      case (index)
        0: address = 16'h000C;
        1: address = 16'h00FC;
        2: address = 16'h0118;
        3: address = 16'h01FC;
        4: address = 16'h0238;
        5: address = 16'h02FC;
        6: address = 16'h0380;
        7: address = 16'h03FC;
        8: address = 16'h0400;
        9: address = 16'h0FFC;
        10: address = lane_word(lanes, 0);
        11: address = 16'h3FFC;
        12: address = 16'h4800;
        13: address = 16'h7FFC;
        14: address = 16'h8000;
        15: address = 16'hFFFC;
        16: address = 16'h0800;
        17: address = 16'hC104;
        18: address = 16'h5000;
        19: address = 16'h9404;
        default: address = 16'hD808;
      endcase
      expect_error(1'b0, address, '0, 3'd2, "unmapped address");
      expect_error(1'b1, address, 32'hFFFF_FFFF, 3'd2, "unmapped address");
    end
    check_read(REG_SCRATCH, 32'hA5C3_5AE1, "SCRATCH after refused transfers");

    // compute-side registers and read-only fields
    check_read(REG_ENABLE, 32'h0, "ENABLE reset value");
    check_read(REG_COMMIT, 32'h0, "COMMIT reset value");
    check_read(REG_STATUS, 32'h1, "STATUS reset value");
    check_reset_seen_kept("STATUS reset value after reads with hwdata high");
    ahb_write(REG_STATUS, 32'hFFFF_FFFE);
    check_read(REG_STATUS, 32'h1, "STATUS after writing zero to bit 0");
    ahb_write(REG_STATUS, 32'h1);
    check_read(REG_STATUS, 32'h0, "STATUS after writing one to bit 0");
    check_read(REG_RECIP_COUNT, 32'h0, "RECIP_COUNT reset value");
    ahb_write(REG_RECIP_COUNT, 32'hFFFF_FFFF);
    check_read(REG_RECIP_COUNT, 32'h0, "RECIP_COUNT after a write");
    check_read(REG_HISTORY, 32'h0, "HISTORY reset value");
    ahb_write(REG_HISTORY, 32'hFFFF_FFFF);
    check_read(REG_HISTORY, 32'h1, "HISTORY after writing ones");
    ahb_write(REG_HISTORY, 32'h0);
    check_read(REG_HISTORY, 32'h0, "HISTORY after writing zero");
    check_read(REG_BUNCH, 32'h0, "BUNCH reset value");
    ahb_write(REG_BUNCH, 32'hFFFF_FFFF);
    check_read(REG_BUNCH, 32'h0, "BUNCH after a write");
    ahb_write(REG_COMMIT, 32'h1);
    check_read(REG_COMMIT, 32'h1, "COMMIT after a request");
    expect_error(1'b1, REG_M12, 32'h1, 3'd2, "staged write while a commit is pending");
    expect_error(1'b1, REG_REF_Q + 16'd120, 32'h1, 3'd2, "staged write while a commit is pending");
    ahb_write(REG_HISTORY, 32'h0);
    ahb_write(REG_ENABLE, 32'hFFFF_FFFF);
    check_read(REG_ENABLE, 32'h3, "ENABLE before the trigger");
    check_read(REG_M12, 32'h0, "M12 after a refused write");

    // one trigger applies the enables and the commit
    request_free(SP_ANY, EST_ANY, 16);
    issue_trigger(next_trigger_edge());
    check_read(REG_ENABLE, 32'h303, "ENABLE after the trigger");
    check_read_masked(REG_STATUS, 32'hF, 32'h4, "STATUS during the pass");
    wait_pass_end();
    check_read(REG_COMMIT, 32'h0, "COMMIT after the trigger");
    check_read(REG_STATUS, 32'h8, "STATUS after the pass");
    check_read(REG_BUNCH, 32'h1, "BUNCH after the pass");
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    check_read(REG_STATUS, 32'h8, "STATUS after writing ones");
    ahb_write(REG_ENABLE, 32'h0);
    check_read(REG_ENABLE, 32'h300, "ENABLE requested off");
    request_free(SP_NONE, EST_NONE, 16);
    issue_trigger(next_trigger_edge());
    wait_edges(8);
    check_read(REG_ENABLE, 32'h0, "ENABLE after the second trigger");
    ahb_write(HISTORY_DETUNING, 32'hFFFF_FFFF);
    ahb_read(HISTORY_DETUNING + 16'd4, value);
    ahb_write(HISTORY_DETUNING + 16'd4, ~value);
    check_read(HISTORY_DETUNING + 16'd4, value, "history word after a write");

    // staged registers
    for (index = 0; index < 14; index++) begin
      address = REG_REF_ARRIVAL + 16'(4 * index);
      check_read(address, 32'h0, "staged reset value");
      check_staged_register(address, 32'hFFFF_FFFF);
      check_staged_register(address, 32'h0002_0000);
      check_staged_register(address, 32'h0001_FFFF);
      check_staged_register(address, 32'hDEAD_BEEF);
    end
    for (cavity = 0; cavity < 16; cavity++) begin
      check_staged_register(REG_REF_I + 16'(8 * cavity), 32'h0002_0100 + 32'(cavity));
      check_staged_register(REG_REF_Q + 16'(8 * cavity), 32'h0001_0200 - 32'(cavity));
    end
    for (cavity = 0; cavity < 16; cavity++) begin
      check_read(REG_REF_I + 16'(8 * cavity), sext18(32'h0002_0100 + 32'(cavity)), "REF_I");
      check_read(REG_REF_Q + 16'(8 * cavity), sext18(32'h0001_0200 - 32'(cavity)), "REF_Q");
    end

    // transfers that the slave must ignore
    @(negedge fabric_clk);
    hsel = 1'b0;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = REG_SCRATCH;
    @(negedge fabric_clk);
    hwdata = 32'h0;
    hsel = 1'b1;
    htrans = 2'b00;
    @(negedge fabric_clk);
    hwdata = 32'h0;
    htrans = 2'b01;
    hsel = 1'b0;
    @(negedge fabric_clk);
    htrans = 2'b00;
    check_read(REG_SCRATCH, 32'hA5C3_5AE1, "SCRATCH after transfers for another slave");

    // overlapping transfers
    bus_set(0, 1'b1, REG_SCRATCH, 32'h600D_CAFE, 3'd2, OKAY, 1'b0, '0, '0);
    bus_set(1, 1'b0, REG_SCRATCH, '0, 3'd2, OKAY, 1'b1, 32'h600D_CAFE, '1);
    bus_set(2, 1'b1, REG_REF_COMPRESS, 32'h0000_4321, 3'd2, OKAY, 1'b0, '0, '0);
    bus_set(3, 1'b0, REG_REF_COMPRESS, '0, 3'd2, OKAY, 1'b1, 32'h0000_4321, '1);
    bus_set(4, 1'b0, 16'h0118, '0, 3'd2, ERROR, 1'b0, '0, '0);
    bus_set(5, 1'b0, REG_ID, '0, 3'd2, OKAY, 1'b1, ID_VALUE, '1);
    bus_set(6, 1'b1, REG_SCRATCH, '0, 3'd0, ERROR, 1'b0, '0, '0);
    bus_set(7, 1'b0, REG_SCRATCH, '0, 3'd2, OKAY, 1'b1, 32'h600D_CAFE, '1);
    for (index = 0; index < 8; index++)
      bus_idle[index] = 0;
    bus_what = "overlapped transfers";
    bus_transfers(8);
  endtask

  task automatic hook_before_trigger(input integer bunch);
    if (test_name == "commit" && config_has(bunch, REG_COMMIT))
      commit_pending_checks(bunch);
  endtask

  task automatic hook_after_trigger(input integer bunch);
    if (test_name == "commit" && config_has(bunch, REG_COMMIT)) begin
      wait_edges(4);
      check_read(REG_COMMIT, 32'h0, $sformatf("COMMIT after trigger %0d", bunch));
    end
    if (test_name == "lane_access" && !lane_probe_done && bunch_est_mode == EST_EXACT)
      lane_busy_checks();
    if (test_name == "fabric_reset" && bunch == 1)
      fabric_reset_checks();
    if (test_name == "workload" && bunch == 0)
      workload_start_ns = $realtime;
  endtask

  integer seed_index;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (seed_index = 0; seed_index < 4; seed_index++)
      stall_short[seed_index] = 0;
    core_random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0001);
    bus_random_state = 32'h7F4A_7C15 ^ (32'(seed) * 32'h0100_0193);
    test_random_state = 32'h2545_F491 ^ (32'(seed) * 32'h0019_660D);
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);

    case (test_name)
      "workload": run_workload();
      "stall": run_stall();
      "scan_gates": run_scan_gates();
      "framing": run_framing();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "lane_access": run_lane_access();
      "commit": run_commit();
      "history": run_history();
      "variance": run_variance();
      "integrator": run_integrator();
      "errors": run_errors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_edges(20);
    finish_run();
  end

endmodule
