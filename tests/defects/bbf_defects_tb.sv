`timescale 1ns/1ps

module bbf_defects_tb;

  localparam integer LANES = 3;
  localparam integer SLOTS = (16 + LANES - 1) / LANES;
  localparam integer SPACING = 333;
  localparam integer FIRST_WORD = 3;
  localparam integer MAX_ERRORS = 40;
  localparam real    FABRIC_PERIOD = 20.0;
  localparam real    FABRIC_PHASE = 2.07;
  localparam real    WATCHDOG_NS = 2.0e6;

  localparam [15:0] REG_LINK = 16'h0008;
  localparam [15:0] REG_ENABLE = 16'h0100;
  localparam [15:0] REG_STATUS = 16'h0108;
  localparam [15:0] REG_RECIP_COUNT = 16'h010C;
  localparam [15:0] REG_HISTORY = 16'h0110;
  localparam [15:0] REG_BUNCH = 16'h0114;
  localparam [15:0] LANE_BASE = 16'h1000;

  localparam [31:0] OBSERVER_ON = 32'h2;
  localparam [31:0] R_MOST_NEGATIVE = 32'h0002_0000;

  // the clear of RECIP_COUNT starts 6 edges before trigger N, so that it lands about
  // edge 10 and its data phase ends at edge 14 to 16; it must end by edge 24, as the 20
  // products behind a variance issue one a cycle from edge 3 and its result is usable
  // four cycles after the last, so no reciprocal is requested before edge 26
  localparam integer CLEAR_LEAD = 6;
  localparam integer CLEAR_LATEST_END = 24;

  // measured on est_valid and est_cavity: without a stall the last estimate (cavity 15)
  // is loaded at edge 244, and word 15 taken after edge 193 delays it edge for edge, so
  // taken at 278 it is loaded at 329, four edges before trigger N+1, and the pass
  // completes; taken at 279 the trigger abandons it
  localparam integer TAKE_TO_LAST_ESTIMATE = 51;

  localparam integer FREEZE_NONE = 0;
  localparam integer FREEZE_NEXT = 1;
  localparam integer FREEZE_PASS = 2;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  real  core_period = 6.667;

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

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 6.667;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // verdict
  string  test_name = "";
  string  case_name = "";
  integer error_count = 0;
  string  first_error = "";

  task automatic finish_run();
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
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: %s did not finish within %0.0f ns (case %s)", test_name, WATCHDOG_NS, case_name));
    finish_run();
  end

  // core side: trigger, field words, estimate watch
  integer core_edge = 0;
  integer next_edge;
  integer trigger_at = -1;
  integer trigger_edge = -100000;
  integer plan_words = 0;
  integer plan_from [0:15];
  integer words = 0;
  integer word_from [0:15];
  integer word_index = 0;
  integer taken_at [0:15];
  integer last_estimate_edge = -1;
  integer k;

  always @(posedge core_clk)
    core_edge <= core_edge + 1;

  always @(negedge core_clk) begin
    next_edge = core_edge + 1;

    if (est_valid === 1'b1 && est_cavity === 4'd15)
      last_estimate_edge = core_edge;

    bm_trigger = next_edge == trigger_at;
    if (bm_trigger) begin
      trigger_edge = next_edge;
      words = plan_words;
      word_index = 0;
      for (k = 0; k < 16; k++) begin
        word_from[k] = plan_from[k];
        taken_at[k] = -1;
      end
    end

    // each word is held from its first edge until taken
    fe_valid = 1'b0;
    fe_data = '0;
    if (word_index < words && next_edge - trigger_edge >= word_from[word_index]) begin
      fe_valid = 1'b1;
      fe_data = {18'(1000 * (word_index + 1)), 18'(-500 * (word_index + 1))};
      if (fe_ready === 1'b1) begin
        taken_at[word_index] = next_edge - trigger_edge;
        word_index = word_index + 1;
      end
    end
  end

  task automatic plan(input integer count, input integer last_from);
    integer index;
    for (index = 0; index < 16; index++)
      plan_from[index] = FIRST_WORD;
    if (last_from >= 0)
      plan_from[15] = last_from;
    plan_words = count;
  endtask

  task automatic wait_edge(input integer at);
    wait (core_edge >= at);
  endtask

  task automatic schedule(input integer at);
    if (at <= core_edge + 1)
      fail($sformatf("bench timing: case %s: trigger for edge %0d scheduled at edge %0d", case_name, at, core_edge));
    trigger_at = at;
  endtask

  task automatic trigger(input integer at);
    schedule(at);
    wait_edge(at);
  endtask

  // word k offered from edge 3 is taken at edge 4 + k, and a late word at its own edge
  task automatic check_taken(input string bunch);
    integer index;
    integer expected;
    for (index = 0; index < words; index++) begin
      expected = word_from[index] > FIRST_WORD ? word_from[index] : FIRST_WORD + 1 + index;
      if (taken_at[index] != expected)
        fail($sformatf("bench timing: case %s: word %0d of bunch %s taken at edge %0d, planned for edge %0d",
                       case_name, index, bunch, taken_at[index], expected));
    end
  endtask

  // AHB-Lite master, one transfer at a time
  integer bus_end_edge = 0;

  task automatic bus(input bit write, input [15:0] address, input [31:0] data, output logic [31:0] rdata, output bit error);
    integer waits;

    @(negedge fabric_clk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'd2;

    @(negedge fabric_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'h0;
    waits = 0;
    while (hreadyout !== 1'b1 && waits < 400) begin
      @(negedge fabric_clk);
      waits = waits + 1;
    end
    rdata = hrdata;
    error = hresp !== 1'b0 || hreadyout !== 1'b1;
    @(posedge fabric_clk);
    bus_end_edge = core_edge;
    hwdata = 32'h0;
  endtask

  task automatic ahb_write(input [15:0] address, input [31:0] data, input string what);
    logic [31:0] rdata;
    bit error;
    bus(1'b1, address, data, rdata, error);
    if (error)
      fail($sformatf("case %s: %s, write of %h to %h ended with ERROR", case_name, what, data, address));
  endtask

  task automatic ahb_read(input [15:0] address, output logic [31:0] value, input string what);
    bit error;
    bus(1'b0, address, 32'h0, value, error);
    if (error)
      fail($sformatf("case %s: %s, read of %h ended with ERROR", case_name, what, address));
  endtask

  task automatic check_field(input string what, input integer expected, input integer got);
    if (got != expected)
      fail($sformatf("case %s: %s: expected %0d, got %0d", case_name, what, expected, got));
  endtask

  // power-on and model
  task automatic power_on();
    logic [31:0] value;
    integer tries;

    #1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (4) @(negedge fabric_clk);
    #1 fabric_rst_n = 1'b1;
    repeat (2) @(negedge fabric_clk);
    @(negedge core_clk);
    #1 core_rst_n = 1'b1;

    value = 32'h0;
    for (tries = 0; tries < 100 && !value[0]; tries++)
      ahb_read(REG_LINK, value, "LINK after reset");
    if (!value[0])
      fail("LINK never showed the compute domain out of reset");
  endtask

  // r at its most negative and h1 = h2 = 0, so that every innovation variance is below 2
  task automatic load_model();
    integer lane;
    integer slot;
    integer offset;

    case_name = "model";
    for (lane = 0; lane < LANES; lane++)
      for (slot = 0; slot < SLOTS; slot++)
        for (offset = 0; offset <= 28; offset++)
          if (offset <= 10 || (offset >= 16 && offset <= 20) || offset >= 24)
            ahb_write(16'(LANE_BASE + 32'h400 * lane + 4 * (32 * slot + offset)), offset == 10 ? R_MOST_NEGATIVE : 32'h0,
                      "lane memory");
  endtask

  task automatic first_trigger();
    plan(16, -1);
    trigger(core_edge + 20);
  endtask

  // RECIP_COUNT at a stall
  task automatic check_count(input integer expected, input string read);
    logic [31:0] value;
    ahb_read(REG_RECIP_COUNT, value, read);
    if (value !== 32'(expected))
      fail($sformatf("case %s: RECIP_COUNT %s: expected %0d, got %0d", case_name, read, expected, value));
    else
      $display("case %s: RECIP_COUNT %s: %0d", case_name, read, value);
  endtask

  task automatic check_busy(input bit expected, input string when);
    logic [31:0] value;
    ahb_read(REG_STATUS, value, {"STATUS ", when});
    check_field($sformatf("STATUS pass busy %s", when), expected, value[2]);
  endtask

  task automatic recip_case(input integer count, input bit observer_off);
    integer expected;
    integer bunch;
    string state;

    state = observer_off ? "off" : "on";
    case_name = $sformatf("%0d words, observer %s at trigger N+1", count, state);
    expected = LANES * (count / LANES);

    // bunch N-1, complete
    plan(16, -1);
    trigger(trigger_edge + SPACING);

    // bunch N, stalled at cavity count
    plan(count, -1);
    bunch = trigger_edge + SPACING;
    schedule(bunch);
    wait_edge(bunch - CLEAR_LEAD);
    ahb_write(REG_RECIP_COUNT, 32'h0, "RECIP_COUNT clear");
    if (bus_end_edge - bunch > CLEAR_LATEST_END)
      fail($sformatf("bench timing: case %s: RECIP_COUNT clear ended at edge %0d of bunch N, latest %0d", case_name,
                     bus_end_edge - bunch, CLEAR_LATEST_END));
    wait_edge(bunch + 250);
    check_taken("N");
    check_count(expected, $sformatf("read at edge 250 of bunch N, stalled at cavity %0d", count));
    check_busy(1'b1, "while bunch N stalls");

    if (!observer_off) begin
      plan(0, -1);
      trigger(bunch + SPACING);
      wait_edge(trigger_edge + 10);
      check_count(expected, "read 10 cycles after trigger N+1, which starts a new pass");
      check_busy(1'b1, "after trigger N+1 with the observer on");
      return;
    end

    // abandon with no new pass, then a pass that requests nothing
    ahb_write(REG_ENABLE, 32'h0, "ENABLE observer off");
    plan(0, -1);
    trigger(bunch + SPACING);
    wait_edge(trigger_edge + 10);
    check_count(expected, "read 10 cycles after trigger N+1, which starts no pass");
    check_busy(1'b0, "after trigger N+1 with the observer off");
    trigger(trigger_edge + SPACING);
    trigger(trigger_edge + SPACING);
    wait_edge(trigger_edge + 10);
    check_count(expected, "read 10 cycles after trigger N+3, observer off");
    ahb_write(REG_ENABLE, OBSERVER_ON, "ENABLE observer on");
    trigger(trigger_edge + SPACING);
    wait_edge(trigger_edge + 200);
    check_count(expected, "read 200 cycles into the pass of trigger N+4, which has no words");
  endtask

  task automatic run_recip_count();
    power_on();
    load_model();
    case_name = "setup";
    ahb_write(REG_ENABLE, OBSERVER_ON, "ENABLE observer on");
    first_trigger();

    recip_case(3, 1'b0);
    recip_case(3, 1'b1);
    recip_case(5, 1'b0);
    recip_case(5, 1'b1);
    recip_case(15, 1'b0);
    recip_case(15, 1'b1);
  endtask

  // HISTORY at a pass that ends on the trigger
  task automatic history_case(input string name, input integer lead, input integer freeze);
    logic [31:0] value;
    logic [31:0] status;
    integer first;
    integer bunch;
    integer expected;
    bit bank;

    case_name = name;
    ahb_read(REG_BUNCH, value, "BUNCH before bunch N-1");
    first = value[13:0];

    // bunch N-1, complete with history on
    plan(16, -1);
    trigger(trigger_edge + SPACING);
    ahb_write(REG_STATUS, 32'h2, "STATUS overrun clear");
    if (freeze == FREEZE_PASS)
      ahb_write(REG_HISTORY, 32'h1, "freeze request before trigger N");
    wait_edge(trigger_edge + 280);
    ahb_read(REG_STATUS, status, "STATUS after bunch N-1");
    bank = status[3];
    check_field("STATUS pass busy 280 edges after trigger N-1", 0, status[2]);

    // bunch N, word 15 held back until the pass ends lead edges before trigger N+1
    plan(16, SPACING - lead - TAKE_TO_LAST_ESTIMATE);
    bunch = trigger_edge + SPACING;
    trigger(bunch);
    last_estimate_edge = -1;
    if (freeze == FREEZE_NEXT)
      ahb_write(REG_HISTORY, 32'h1, "freeze request before trigger N+1");
    if (freeze == FREEZE_PASS)
      ahb_write(REG_HISTORY, 32'h0, "freeze request cleared before trigger N+1");

    // bunch N+1 has no words and stalls at cavity 0
    wait_edge(bunch + SPACING - 2);
    check_taken("N");
    plan(0, -1);
    trigger(bunch + SPACING);
    if (last_estimate_edge < bunch)
      fail($sformatf("bench timing: case %s: no estimate of cavity 15 for bunch N", case_name));
    else if (trigger_edge - last_estimate_edge != lead)
      fail($sformatf("bench timing: case %s: last estimate of bunch N loaded at edge %0d, %0d edges before trigger N+1, planned %0d",
                     case_name, last_estimate_edge - bunch, trigger_edge - last_estimate_edge, lead));

    wait_edge(trigger_edge + 20);
    ahb_read(REG_STATUS, status, "STATUS after trigger N+1");
    ahb_read(REG_HISTORY, value, "HISTORY after trigger N+1");
    $display("case %s: bunch N = %0d, last estimate %0d edges before trigger N+1, STATUS %h, HISTORY %h", case_name, first + 1,
             trigger_edge - last_estimate_edge, status, value);
    check_field("STATUS overrun after trigger N+1", 0, status[1]);
    check_field("STATUS bank after trigger N+1 (flipped by pass N)", !bank, status[3]);

    expected = freeze == FREEZE_PASS ? first : first + 1;
    check_field($sformatf("HISTORY newest bunch (bits 29:16) with N = %0d", first + 1), expected, value[29:16]);
    check_field("HISTORY newest valid", 1, value[15]);
    check_field("HISTORY freeze active", freeze == FREEZE_NEXT, value[1]);
    check_field("HISTORY freeze request", freeze == FREEZE_NEXT, value[0]);
    if (freeze == FREEZE_NEXT)
      ahb_write(REG_HISTORY, 32'h0, "freeze request cleared");
  endtask

  task automatic run_history_edge();
    power_on();
    load_model();
    case_name = "setup";
    ahb_write(REG_ENABLE, OBSERVER_ON, "ENABLE observer on");
    first_trigger();

    history_case("control, last estimate 5 edges before the trigger", 5, FREEZE_NONE);
    history_case("freeze off throughout", 4, FREEZE_NONE);
    history_case("freeze requested before trigger N+1", 4, FREEZE_NEXT);
    history_case("pass N frozen, request cleared before trigger N+1", 4, FREEZE_PASS);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "recip_count";
    $display("test %s core period %0.3f ns", test_name, core_period);

    case (test_name)
      "recip_count": run_recip_count();
      "history_edge": run_history_edge();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge core_clk);
    finish_run();
  end

endmodule
