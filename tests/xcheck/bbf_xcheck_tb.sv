`timescale 1ns/10ps

module bbf_xcheck_tb;

  localparam real CORE_HALF   = 3.75;
  localparam real FABRIC_HALF = 10.0;

  // inputs start unknown or floating
  reg         core_clk = 1'bx;
  reg         core_rst_n = 1'bx;
  reg         bm_trigger = 1'bx;
  reg  [17:0] bm_arrival = 18'bz;
  reg  [17:0] bm_compress = 18'bx;
  reg         fe_valid = 1'bz;
  reg  [35:0] fe_data = 36'bz;
  reg         fabric_clk = 1'bx;
  reg         fabric_rst_n = 1'bz;
  reg         hsel = 1'bx;
  reg  [15:0] haddr = 16'bz;
  reg  [1:0]  htrans = 2'bx;
  reg         hwrite = 1'bz;
  reg  [2:0]  hsize = 3'bx;
  reg  [31:0] hwdata = 32'bz;
  reg         scan_en = 1'bx;
  reg         test_mode = 1'bz;
  reg  [7:0]  scan_in = 8'bz;

  wire        fe_ready;
  wire        sp_valid;
  wire [17:0] sp_amplitude;
  wire [17:0] sp_phase;
  wire        est_valid;
  wire [3:0]  est_cavity;
  wire [17:0] est_detuning;
  wire [17:0] est_beamload;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire [7:0]  scan_out;

  // hready follows the slave once the bus is driven
  reg         bus_driven = 1'b0;
  wire        hready = bus_driven ? hreadyout : 1'bx;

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

  // clocks start after the unknown phase with unrelated phases
  initial begin
    #100;
    core_clk = 1'b0;
    forever #CORE_HALF core_clk = ~core_clk;
  end

  initial begin
    #106.3;
    fabric_clk = 1'b0;
    forever #FABRIC_HALF fabric_clk = ~fabric_clk;
  end

  // watched outputs
  localparam SIGNALS = 12;

  reg          core_armed = 1'b0;
  reg          fabric_armed = 1'b0;
  integer      core_edges = 0;
  integer      fabric_edges = 0;
  integer      bad_count [0:SIGNALS-1];
  real         first_bad [0:SIGNALS-1];
  reg [8*16:1] signal_name [0:SIGNALS-1];
  integer      failures = 0;
  integer      index;

  initial begin
    signal_name[0]  = "fe_ready";
    signal_name[1]  = "sp_valid";
    signal_name[2]  = "est_valid";
    signal_name[3]  = "sp_amplitude";
    signal_name[4]  = "sp_phase";
    signal_name[5]  = "est_cavity";
    signal_name[6]  = "est_detuning";
    signal_name[7]  = "est_beamload";
    signal_name[8]  = "hreadyout";
    signal_name[9]  = "hresp";
    signal_name[10] = "hrdata";
    signal_name[11] = "scan_out";
    for (index = 0; index < SIGNALS; index = index + 1) begin
      bad_count[index] = 0;
      first_bad[index] = 0.0;
    end
  end

  task note_unknown(input integer id, input unknown);
    begin
      if (unknown) begin
        if (bad_count[id] == 0) begin
          first_bad[id] = $realtime;
          $display("%0.2f ns: %0s is unknown", $realtime, signal_name[id]);
        end
        bad_count[id] = bad_count[id] + 1;
      end
    end
  endtask

  // The estimate data have no reset value and are loaded with the first
  // estimate, so they are checked only in cycles that send one.
  task check_core;
    begin
      note_unknown(0, ^fe_ready === 1'bx);
      note_unknown(1, ^sp_valid === 1'bx);
      note_unknown(2, ^est_valid === 1'bx);
      note_unknown(3, ^sp_amplitude === 1'bx);
      note_unknown(4, ^sp_phase === 1'bx);
      note_unknown(5, est_valid === 1'b1 && ^est_cavity === 1'bx);
      note_unknown(6, est_valid === 1'b1 && ^est_detuning === 1'bx);
      note_unknown(7, est_valid === 1'b1 && ^est_beamload === 1'bx);
      note_unknown(11, ^scan_out === 1'bx);
    end
  endtask

  task check_fabric;
    begin
      note_unknown(8, ^hreadyout === 1'bx);
      note_unknown(9, ^hresp === 1'bx);
      note_unknown(10, ^hrdata === 1'bx);
      note_unknown(11, ^scan_out === 1'bx);
    end
  endtask

  // look just after each edge, once the new register values have settled
  always @(posedge core_clk) begin
    #0.1;
    if (core_armed) begin
      core_edges = core_edges + 1;
      check_core;
    end
  end

  always @(posedge fabric_clk) begin
    #0.1;
    if (fabric_armed) begin
      fabric_edges = fabric_edges + 1;
      check_fabric;
    end
  end

  // AHB master
  reg [31:0] read_data;
  reg        read_error;

  task ahb_transfer(input [15:0] address, input is_write, input [31:0] write_data);
    integer waits;
    begin
      @(posedge fabric_clk);
      #2;
      hsel = 1'b1;
      haddr = address;
      htrans = 2'b10;
      hwrite = is_write;
      hsize = 3'b010;

      @(posedge fabric_clk);
      #2;
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = is_write ? write_data : 32'd0;

      waits = 0;
      @(posedge fabric_clk);
      while (hreadyout !== 1'b1 && waits < 40) begin
        waits = waits + 1;
        @(posedge fabric_clk);
      end

      read_data = hrdata;
      read_error = hresp;
      if (hreadyout !== 1'b1) begin
        $display("%0.2f ns: transfer at 0x%04h did not end", $realtime, address);
        failures = failures + 1;
      end
    end
  endtask

  task expect_read(input [15:0] address, input [31:0] mask, input [31:0] expected);
    begin
      ahb_transfer(address, 1'b0, 32'd0);
      $display("%0.2f ns: read 0x%04h = 0x%08h%0s", $realtime, address, read_data,
               read_error === 1'b1 ? " (ERROR)" : "");
      if (read_error !== 1'b0 || (read_data & mask) !== expected) begin
        $display("%0.2f ns: read 0x%04h expected 0x%08h under mask 0x%08h with hresp 0, got hresp %b",
                 $realtime, address, expected, mask, read_error);
        failures = failures + 1;
      end
    end
  endtask

  task expect_write(input [15:0] address, input [31:0] data);
    begin
      ahb_transfer(address, 1'b1, data);
      $display("%0.2f ns: write 0x%04h = 0x%08h%0s", $realtime, address, data,
               read_error === 1'b1 ? " (ERROR)" : "");
      if (read_error !== 1'b0) begin
        $display("%0.2f ns: write 0x%04h expected hresp 0, got %b", $realtime, address, read_error);
        failures = failures + 1;
      end
    end
  endtask

  // field words and valid pulses
  integer words_taken = 0;
  integer sp_pulses = 0;
  integer estimates = 0;
  reg     offering = 1'b0;

  always @(posedge core_clk) begin
    if (fe_valid === 1'b1 && fe_ready === 1'b1)
      words_taken = words_taken + 1;
    if (sp_valid === 1'b1)
      sp_pulses = sp_pulses + 1;
    if (est_valid === 1'b1)
      estimates = estimates + 1;
    #1;
    if (offering) begin
      fe_valid = 1'b1;
      fe_data = {18'd4096 + 18'(words_taken), 18'd512 - 18'(words_taken)};
    end
  end

  // stimulus
  real core_release;
  real fabric_release;

  initial begin
    $timeformat(-9, 2, " ns", 10);

    // unknown phase
    #100;

    // legal idle values, both resets asserted
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    bm_trigger = 1'b0;
    bm_arrival = 18'd0;
    bm_compress = 18'd0;
    fe_valid = 1'b0;
    fe_data = 36'd0;
    hsel = 1'b0;
    haddr = 16'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    bus_driven = 1'b1;

    // checks start with the first edge under reset
    fork
      @(posedge core_clk) core_armed = 1'b1;
      @(posedge fabric_clk) fabric_armed = 1'b1;
    join

    // core_rst_n is released between edges, fabric_rst_n just after its clock edge
    #(16 * 2 * CORE_HALF + 3.1);
    core_rst_n = 1'b1;
    core_release = $realtime;

    repeat (6) @(posedge fabric_clk);
    #2;
    fabric_rst_n = 1'b1;
    fabric_release = $realtime;

    // fabric side, then the compute side once the link is up
    repeat (4) @(posedge fabric_clk);
    expect_read(16'h0000, 32'hffffffff, 32'h42424601);
    expect_read(16'h0008, 32'h00000001, 32'h00000001);
    expect_read(16'h0108, 32'h0000000f, 32'h00000001);
    expect_write(16'h0100, 32'h00000001);
    expect_read(16'h0100, 32'h00000303, 32'h00000001);

    // one bunch with the outer loop requested
    @(posedge core_clk);
    #1;
    bm_trigger = 1'b1;
    bm_arrival = 18'h00123;
    bm_compress = 18'h3ff00;
    @(posedge core_clk);
    #1;
    bm_trigger = 1'b0;
    offering = 1'b1;

    fork
      begin
        repeat (200)
          if (words_taken < 16)
            @(posedge core_clk);
        repeat (4) @(posedge core_clk);
        #1;
        offering = 1'b0;
        fe_valid = 1'b0;
      end
      begin
        expect_read(16'h0100, 32'h00000303, 32'h00000101);
        expect_read(16'h0108, 32'h00000003, 32'h00000001);
      end
    join

    // idle to a few hundred cycles after the compute reset
    while ($realtime < core_release + 400 * 2 * CORE_HALF)
      @(posedge core_clk);
    @(posedge fabric_clk);
    #1;

    // summary
    $display("");
    $display("core_rst_n released at %t, fabric_rst_n at %t", core_release, fabric_release);
    $display("edges checked: core_clk %0d, fabric_clk %0d", core_edges, fabric_edges);
    $display("field words taken %0d, setpoint pulses %0d", words_taken, sp_pulses);
    $display("estimate cycles %0d (est_cavity, est_detuning and est_beamload are checked only in these)",
             estimates);
    for (index = 0; index < SIGNALS; index = index + 1) begin
      if (bad_count[index] != 0)
        $display("  %-14s UNKNOWN at %0d edges, first at %0.2f ns", signal_name[index],
                 bad_count[index], first_bad[index]);
      else if (index >= 5 && index <= 7 && estimates == 0)
        $display("  %-14s not checked", signal_name[index]);
      else
        $display("  %-14s known", signal_name[index]);
      failures = failures + bad_count[index];
    end

    if (words_taken != 16) begin
      $display("expected 16 field words taken");
      failures = failures + 1;
    end
    if (sp_pulses != 1) begin
      $display("expected one setpoint pulse");
      failures = failures + 1;
    end

    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    #20000;
    $display("timeout");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
