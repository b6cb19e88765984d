`timescale 1ns/1ps

module ahb_tb;

  localparam LANES = 4;

  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg fabric_rst_n = 1'b0;
  reg test_mode = 1'b0;
  reg bm_trigger = 1'b0;

  always #3.75 core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #10 fabric_clk = ~fabric_clk;
  end

  reg         hsel = 1'b0;
  reg  [15:0] haddr = 16'd0;
  reg  [1:0]  htrans = 2'd0;
  reg         hwrite = 1'b0;
  reg  [2:0]  hsize = 3'd2;
  reg  [31:0] hwdata = 32'd0;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire        hready = hreadyout;

  wire        core_reset_n;
  wire        fabric_reset_n;
  wire        request;
  wire [12:0] request_address;
  wire        request_write;
  wire [17:0] request_wdata;
  wire        access_done;
  wire        access_idle;
  wire [31:0] response_data;
  wire        response_error;

  bbf_reset_sync u_core_reset (
    .clk (core_clk), .rst_n_port (core_rst_n), .test_mode (test_mode), .reset_n (core_reset_n)
  );

  bbf_reset_sync u_fabric_reset (
    .clk (fabric_clk), .rst_n_port (fabric_rst_n), .test_mode (test_mode), .reset_n (fabric_reset_n)
  );

  bbf_ahb #(.LANES (LANES)) u_ahb (
    .fabric_clk (fabric_clk), .fabric_rst_n (fabric_rst_n), .fabric_reset_n (fabric_reset_n),
    .core_rst_n (core_rst_n), .test_mode (test_mode),
    .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite), .hsize (hsize),
    .hready (hready), .hwdata (hwdata), .hrdata (hrdata), .hreadyout (hreadyout), .hresp (hresp),
    .request (request), .request_address (request_address), .request_write (request_write),
    .request_wdata (request_wdata), .access_done (access_done), .access_idle (access_idle),
    .response_data (response_data), .response_error (response_error)
  );

  // observer side of the host ports
  reg         pass_busy = 1'b0;
  reg         bank = 1'b0;
  reg         overrun_event = 1'b0;
  reg         recip_bad_event = 1'b0;
  reg         newest_valid = 1'b0;
  reg  [13:0] newest_bunch = 14'd0;
  reg  [13:0] next_bunch = 14'd0;
  wire        lane_req;
  wire        lane_write;
  wire [2:0]  lane_index;
  wire [7:0]  lane_word;
  wire [17:0] lane_wdata;
  reg         lane_ack = 1'b0;
  reg  [17:0] lane_rdata = 18'd0;
  wire        hist_req;
  wire        hist_select;
  wire [7:0]  hist_word;
  reg         hist_ack = 1'b0;
  reg  [31:0] hist_rdata = 32'd0;
  wire        outer_active;
  wire        observer_active;
  wire        freeze_active;
  wire [17:0] ref_arrival;
  wire [17:0] ref_compress;
  wire [17:0] m11;
  wire [17:0] m12;
  wire [17:0] m21;
  wire [17:0] m22;
  wire [17:0] kp_amplitude;
  wire [17:0] ki_amplitude;
  wire [17:0] kp_phase;
  wire [17:0] ki_phase;
  wire [16:0] limit_amplitude;
  wire [16:0] limit_phase;
  wire [16:0] ilimit_amplitude;
  wire [16:0] ilimit_phase;
  wire [16*18-1:0] ref_i;
  wire [16*18-1:0] ref_q;

  bbf_regs u_regs (
    .core_clk (core_clk), .core_reset_n (core_reset_n), .gate_test (1'b0), .bm_trigger (bm_trigger),
    .request (request), .request_address (request_address), .request_write (request_write),
    .request_wdata (request_wdata), .access_done (access_done), .access_idle (access_idle),
    .response_data (response_data), .response_error (response_error),
    .pass_busy (pass_busy), .bank (bank), .overrun_event (overrun_event),
    .recip_bad_event (recip_bad_event), .newest_valid (newest_valid),
    .newest_bunch (newest_bunch), .next_bunch (next_bunch),
    .lane_req (lane_req), .lane_write (lane_write), .lane_index (lane_index),
    .lane_word (lane_word), .lane_wdata (lane_wdata), .lane_ack (lane_ack), .lane_rdata (lane_rdata),
    .hist_req (hist_req), .hist_select (hist_select), .hist_word (hist_word),
    .hist_ack (hist_ack), .hist_rdata (hist_rdata),
    .outer_active (outer_active), .observer_active (observer_active), .freeze_active (freeze_active),
    .ref_arrival (ref_arrival), .ref_compress (ref_compress),
    .m11 (m11), .m12 (m12), .m21 (m21), .m22 (m22),
    .kp_amplitude (kp_amplitude), .ki_amplitude (ki_amplitude),
    .kp_phase (kp_phase), .ki_phase (ki_phase),
    .limit_amplitude (limit_amplitude), .limit_phase (limit_phase),
    .ilimit_amplitude (ilimit_amplitude), .ilimit_phase (ilimit_phase),
    .ref_i (ref_i), .ref_q (ref_q)
  );

  // lane and history memories, answered a few cycles after each request
  reg [17:0] lane_memory [0:LANES*256-1];
  reg [31:0] history_memory [0:511];
  integer    lane_countdown = -1;
  integer    hist_countdown = -1;
  integer    lane_requests = 0;
  integer    lane_writes = 0;
  reg        hold_write = 1'b0;
  integer    init_index;

  initial begin
    for (init_index = 0; init_index < LANES*256; init_index = init_index + 1)
      lane_memory[init_index] = (init_index * 18'd1237) ^ 18'h25a5a;
    for (init_index = 0; init_index < 512; init_index = init_index + 1)
      history_memory[init_index] = {init_index[13:0], 18'h20000 | init_index[17:0]};
  end

  always @(posedge core_clk) begin
    lane_ack <= 1'b0;
    hist_ack <= 1'b0;
    if (lane_req) begin
      lane_requests <= lane_requests + 1;
      lane_countdown <= 3;
    end else if (lane_countdown == 0) begin
      lane_ack <= 1'b1;
      lane_rdata <= lane_memory[lane_index*256 + lane_word];
      if (lane_write) begin
        lane_memory[lane_index*256 + lane_word] <= lane_wdata;
        lane_writes <= lane_writes + 1;
      end
      lane_countdown <= -1;
    end else if (lane_countdown > 0) begin
      lane_countdown <= lane_countdown - 1;
    end
    if (hist_req) begin
      hist_countdown <= 2;
    end else if (hist_countdown == 0 && !hold_write) begin
      hist_ack <= 1'b1;
      hist_rdata <= history_memory[{hist_select, hist_word}];
      hist_countdown <= -1;
    end else if (hist_countdown > 0) begin
      hist_countdown <= hist_countdown - 1;
    end
  end

  // checks
  integer errors = 0;
  integer checks = 0;

  task automatic fail(input [8*80-1:0] what);
    begin
      errors = errors + 1;
      $display("FAIL %0t: %0s", $time, what);
    end
  endtask

  task automatic expect32(input [8*48-1:0] what, input [31:0] seen, input [31:0] wanted);
    begin
      checks = checks + 1;
      if (seen !== wanted) begin
        errors = errors + 1;
        $display("FAIL %0t: %0s read 0x%08h, expected 0x%08h", $time, what, seen, wanted);
      end
    end
  endtask

  always @(negedge fabric_clk) begin
    if (!fabric_rst_n && hreadyout !== 1'b1)
      fail("hreadyout not high during fabric reset");
    if (fabric_reset_n && (hreadyout === 1'bx || hresp === 1'bx))
      fail("unknown AHB response");
    if (!fabric_reset_n && hresp !== 1'b0)
      fail("hresp high during fabric reset");
  end

  // AHB master
  integer    last_waits;
  reg        last_error;
  reg [31:0] last_rdata;

  task automatic transfer(input [15:0] address, input write, input [2:0] size, input [31:0] data);
    integer waits;
    reg     error_seen;
    begin
      @(posedge fabric_clk);
      #1;
      hsel   = 1'b1;
      htrans = 2'b10;
      haddr  = address;
      hwrite = write;
      hsize  = size;
      @(posedge fabric_clk);
      while (hready !== 1'b1)
        @(posedge fabric_clk);
      #1;
      hsel   = 1'b0;
      htrans = 2'b00;
      hwdata = data;
      waits = 0;
      error_seen = 1'b0;
      @(posedge fabric_clk);
      while (hreadyout !== 1'b1) begin
        if (hresp === 1'b1)
          error_seen = 1'b1;
        waits = waits + 1;
        if (waits > 200) begin
          fail("transfer did not end");
          disable transfer;
        end
        @(posedge fabric_clk);
      end
      last_waits = waits;
      last_error = hresp;
      last_rdata = hrdata;
      if (hresp === 1'b1 && !error_seen)
        fail("ERROR without a first cycle with hreadyout low");
      if (hresp !== 1'b1 && error_seen)
        fail("hresp high in a wait state of an OKAY transfer");
      if (waits < 1)
        fail("transfer without a wait state");
    end
  endtask

  task automatic write_word(input [15:0] address, input [31:0] data);
    begin
      transfer(address, 1'b1, 3'd2, data);
      if (last_error)
        $display("FAIL %0t: write to 0x%04h ended with ERROR", $time, address);
      if (last_error)
        errors = errors + 1;
    end
  endtask

  task automatic read_word(input [15:0] address, output [31:0] data);
    begin
      transfer(address, 1'b0, 3'd2, 32'd0);
      if (last_error)
        $display("FAIL %0t: read of 0x%04h ended with ERROR", $time, address);
      if (last_error)
        errors = errors + 1;
      data = last_rdata;
    end
  endtask

  task automatic check_read(input [15:0] address, input [31:0] wanted);
    reg [31:0] data;
    begin
      read_word(address, data);
      checks = checks + 1;
      if (data !== wanted) begin
        errors = errors + 1;
        $display("FAIL %0t: 0x%04h read 0x%08h, expected 0x%08h", $time, address, data, wanted);
      end
    end
  endtask

  task automatic expect_error(input [15:0] address, input write, input [2:0] size, input [31:0] data);
    begin
      transfer(address, write, size, data);
      checks = checks + 1;
      if (last_error !== 1'b1) begin
        errors = errors + 1;
        $display("FAIL %0t: 0x%04h size %0d write %0d did not end with ERROR", $time, address, size, write);
      end
    end
  endtask

  task automatic trigger_once;
    begin
      @(posedge core_clk);
      #0.5;
      bm_trigger = 1'b1;
      @(posedge core_clk);
      #0.5;
      bm_trigger = 1'b0;
    end
  endtask

  task automatic wait_link;
    reg [31:0] data;
    integer tries;
    begin
      data = 32'd0;
      tries = 0;
      while (data[0] !== 1'b1 && tries < 20) begin
        read_word(16'h0008, data);
        tries = tries + 1;
      end
      if (data[0] !== 1'b1)
        fail("compute link did not come up");
    end
  endtask

  // tests
  reg [31:0] data;
  reg [31:0] saved;
  integer    offset;
  integer    step;
  integer    count;

  initial begin : main
    #200;
    if (hreadyout !== 1'b1)
      fail("hreadyout not high in reset");
    core_rst_n = 1'b1;
    #57;
    @(posedge fabric_clk);
    #1;
    fabric_rst_n = 1'b1;
    repeat (4) @(posedge fabric_clk);

    // fabric-side registers
    check_read(16'h0000, 32'h42424601);
    if (last_waits != 1)
      fail("fabric-side read did not take exactly one wait state");
    check_read(16'h0004, 32'h0);
    write_word(16'h0004, 32'hdeadbeef);
    if (last_waits != 1)
      fail("fabric-side write did not take exactly one wait state");
    check_read(16'h0004, 32'hdeadbeef);
    wait_link;
    check_read(16'h0008, 32'h1);
    write_word(16'h0000, 32'h0);
    check_read(16'h0000, 32'h42424601);

    // compute-side reset values
    check_read(16'h0100, 32'h0);
    $display("compute-side read took %0d wait states", last_waits);
    check_read(16'h0104, 32'h0);
    check_read(16'h0108, 32'h1);
    check_read(16'h010c, 32'h0);
    check_read(16'h0110, 32'h0);
    check_read(16'h0114, 32'h0);
    for (offset = 0; offset < 14; offset = offset + 1)
      check_read(16'h0200 + 4*offset, 32'h0);
    for (offset = 0; offset < 32; offset = offset + 1)
      check_read(16'h0300 + 4*offset, 32'h0);

    // status bits
    write_word(16'h0108, 32'h0);
    check_read(16'h0108, 32'h1);
    write_word(16'h0108, 32'h1);
    check_read(16'h0108, 32'h0);
    @(posedge core_clk);
    #0.5 overrun_event = 1'b1;
    @(posedge core_clk);
    #0.5 overrun_event = 1'b0;
    pass_busy = 1'b1;
    bank = 1'b1;
    check_read(16'h0108, 32'he);
    write_word(16'h0108, 32'h2);
    check_read(16'h0108, 32'hc);
    pass_busy = 1'b0;
    bank = 1'b0;

    // bad-variance counter
    for (count = 0; count < 3; count = count + 1) begin
      @(posedge core_clk);
      #0.5 recip_bad_event = 1'b1;
      @(posedge core_clk);
      #0.5 recip_bad_event = 1'b0;
    end
    check_read(16'h010c, 32'h3);
    write_word(16'h010c, 32'h1234);
    check_read(16'h010c, 32'h0);
    @(posedge core_clk);
    #0.5 recip_bad_event = 1'b1;
    repeat (70000) @(posedge core_clk);
    #0.5 recip_bad_event = 1'b0;
    check_read(16'h010c, 32'hffff);
    write_word(16'h010c, 32'h0);

    // history and bunch status
    newest_valid = 1'b1;
    newest_bunch = 14'h2abc;
    next_bunch = 14'h1234;
    check_read(16'h0110, {2'b0, 14'h2abc, 1'b1, 15'd0});
    check_read(16'h0114, 32'h1234);
    write_word(16'h0114, 32'hffff);
    check_read(16'h0114, 32'h1234);
    write_word(16'h0110, 32'hffffffff);
    check_read(16'h0110, {2'b0, 14'h2abc, 1'b1, 15'd1});
    trigger_once;
    check_read(16'h0110, {2'b0, 14'h2abc, 1'b1, 15'd3});
    if (freeze_active !== 1'b1)
      fail("freeze not active after trigger");
    write_word(16'h0110, 32'h0);
    trigger_once;
    check_read(16'h0110, {2'b0, 14'h2abc, 1'b1, 15'd0});
    newest_valid = 1'b0;

    // enables
    write_word(16'h0100, 32'hffffffff);
    check_read(16'h0100, 32'h3);
    if (outer_active !== 1'b0 || observer_active !== 1'b0)
      fail("enable active before a trigger");
    trigger_once;
    check_read(16'h0100, 32'h303);
    if (outer_active !== 1'b1 || observer_active !== 1'b1)
      fail("enable not active after a trigger");
    write_word(16'h0100, 32'h1);
    trigger_once;
    check_read(16'h0100, 32'h101);
    write_word(16'h0100, 32'h0);
    trigger_once;
    check_read(16'h0100, 32'h0);

    // staged registers and commit
    for (offset = 0; offset < 10; offset = offset + 1)
      write_word(16'h0200 + 4*offset, 32'h00020000 + offset * 32'h1111);
    for (offset = 10; offset < 14; offset = offset + 1)
      write_word(16'h0200 + 4*offset, 32'hfffe0000 + offset * 32'h1111);
    for (offset = 0; offset < 32; offset = offset + 1)
      write_word(16'h0300 + 4*offset, (offset[0] ? 32'h3ffff : 32'h1ffff) - offset * 32'h101);
    for (offset = 0; offset < 10; offset = offset + 1)
      check_read(16'h0200 + 4*offset, 32'hfffe0000 + offset * 32'h1111);
    for (offset = 10; offset < 14; offset = offset + 1)
      check_read(16'h0200 + 4*offset, (offset * 32'h1111) & 32'h1ffff);
    for (offset = 0; offset < 32; offset = offset + 1) begin
      saved = (offset[0] ? 32'h3ffff : 32'h1ffff) - offset * 32'h101;
      check_read(16'h0300 + 4*offset, {{14{saved[17]}}, saved[17:0]});
    end
    if (ref_arrival !== 18'd0 || ref_i !== {16*18{1'b0}})
      fail("active copy changed without a commit");
    write_word(16'h0104, 32'h0);
    check_read(16'h0104, 32'h1);
    expect_error(16'h0200, 1'b1, 3'd2, 32'h5);
    expect_error(16'h0310, 1'b1, 3'd2, 32'h5);
    check_read(16'h0200, 32'hfffe0000);
    write_word(16'h0104, 32'h1);
    check_read(16'h0104, 32'h1);
    if (ref_arrival !== 18'd0)
      fail("active copy changed before the trigger");
    trigger_once;
    check_read(16'h0104, 32'h0);
    expect32("REF_ARRIVAL active", {14'd0, ref_arrival}, 32'h20000);
    expect32("KI_PHASE active", {14'd0, ki_phase}, (32'h20000 + 9 * 32'h1111) & 32'h3ffff);
    expect32("ILIMIT_PHASE active", {15'd0, ilimit_phase}, (13 * 32'h1111) & 32'h1ffff);
    expect32("REF_Q[15] active", {14'd0, ref_q[15*18 +: 18]}, (32'h3ffff - 31 * 32'h101) & 32'h3ffff);
    write_word(16'h0200, 32'h5);
    check_read(16'h0200, 32'h5);
    expect32("REF_ARRIVAL held", {14'd0, ref_arrival}, 32'h20000);

    // lane memories
    for (offset = 0; offset < LANES; offset = offset + 1) begin
      data = lane_memory[offset*256 + 7];
      check_read(16'h1000 + 16'h0400*offset + 16'd28, {{14{data[17]}}, data[17:0]});
      write_word(16'h1000 + 16'h0400*offset + 16'h3fc, 32'hfff20000 + offset);
      check_read(16'h1000 + 16'h0400*offset + 16'h3fc, 32'hfffe0000 + offset);
    end
    count = lane_writes;
    write_word(16'h0100, 32'h2);
    expect_error(16'h1004, 1'b1, 3'd2, 32'h123);
    expect_error(16'h1004, 1'b0, 3'd2, 32'h0);
    trigger_once;
    expect_error(16'h1004, 1'b1, 3'd2, 32'h123);
    write_word(16'h0100, 32'h0);
    expect_error(16'h1004, 1'b1, 3'd2, 32'h123);
    trigger_once;
    pass_busy = 1'b1;
    expect_error(16'h1004, 1'b1, 3'd2, 32'h123);
    pass_busy = 1'b0;
    if (lane_writes != count)
      fail("refused lane access reached the memory");
    data = lane_memory[1];
    check_read(16'h1004, {{14{data[17]}}, data[17:0]});

    // history memories
    check_read(16'h4000, history_memory[0]);
    check_read(16'h43fc, history_memory[255]);
    hold_write = 1'b1;
    fork
      begin
        repeat (40) @(posedge core_clk);
        hold_write = 1'b0;
      end
      check_read(16'h4404, history_memory[257]);
    join
    write_word(16'h4000, 32'h0);
    check_read(16'h4000, history_memory[0]);

    // ERROR rules, each with an unchanged target
    write_word(16'h0004, 32'h600d600d);
    expect_error(16'h0004, 1'b1, 3'd0, 32'h0);
    expect_error(16'h0004, 1'b1, 3'd1, 32'h0);
    expect_error(16'h0004, 1'b1, 3'd3, 32'h0);
    expect_error(16'h0004, 1'b0, 3'd1, 32'h0);
    expect_error(16'h0005, 1'b1, 3'd2, 32'h0);
    expect_error(16'h0006, 1'b1, 3'd2, 32'h0);
    expect_error(16'h0007, 1'b0, 3'd2, 32'h0);
    check_read(16'h0004, 32'h600d600d);
    expect_error(16'h0202, 1'b1, 3'd2, 32'h77);
    expect_error(16'h0200, 1'b1, 3'd0, 32'h77);
    check_read(16'h0200, 32'h5);
    expect_error(16'h000c, 1'b0, 3'd2, 32'h0);
    expect_error(16'h00fc, 1'b0, 3'd2, 32'h0);
    expect_error(16'h0118, 1'b1, 3'd2, 32'h0);
    expect_error(16'h01fc, 1'b0, 3'd2, 32'h0);
    expect_error(16'h0238, 1'b0, 3'd2, 32'h0);
    expect_error(16'h02fc, 1'b0, 3'd2, 32'h0);
    expect_error(16'h0380, 1'b1, 3'd2, 32'h0);
    expect_error(16'h0ffc, 1'b0, 3'd2, 32'h0);
    expect_error(16'h1000 + 16'h0400*LANES, 1'b1, 3'd2, 32'h0);
    expect_error(16'h3ffc, 1'b0, 3'd2, 32'h0);
    expect_error(16'h4800, 1'b0, 3'd2, 32'h0);
    expect_error(16'h5000, 1'b0, 3'd2, 32'h0);
    expect_error(16'h8100, 1'b1, 3'd2, 32'h0);
    expect_error(16'hfffc, 1'b0, 3'd2, 32'h0);
    check_read(16'h0100, 32'h0);

    // back-to-back transfers without idle cycles
    @(posedge fabric_clk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 16'h0004;
    hwrite = 1'b1;
    hsize = 3'd2;
    step = 0;
    while (step < 5) begin
      @(posedge fabric_clk);
      if (hready === 1'b1) begin
        #1;
        case (step)
          0: begin hwdata = 32'h01020304; haddr = 16'h0200; hwrite = 1'b1; end
          1: begin hwdata = 32'h00000777; haddr = 16'h0004; hwrite = 1'b0; end
          2: begin hwdata = 32'h0; haddr = 16'h0200; hwrite = 1'b0; end
          default: begin hsel = 1'b0; htrans = 2'b00; end
        endcase
        if (step == 3)
          expect32("back-to-back SCRATCH", hrdata, 32'h01020304);
        if (step == 4)
          expect32("back-to-back REF_ARRIVAL", hrdata, 32'h00000777);
        step = step + 1;
      end
    end

    // first cycle after a fabric reset
    write_word(16'h0004, 32'h11111111);
    for (offset = 0; offset < 2; offset = offset + 1) begin
      @(posedge fabric_clk);
      #1 fabric_rst_n = 1'b0;
      repeat (3) @(posedge fabric_clk);
      #1;
      fabric_rst_n = 1'b1;
      hsel   = 1'b1;
      htrans = 2'b10;
      haddr  = offset ? 16'h0204 : 16'h0004;
      hwrite = 1'b1;
      hsize  = 3'd2;
      @(posedge fabric_clk);
      if (hreadyout !== 1'b1)
        fail("address phase after reset not taken");
      #1;
      hsel   = 1'b0;
      htrans = 2'b00;
      hwdata = 32'h0000abcd + offset;
      count = 0;
      @(posedge fabric_clk);
      while (hreadyout !== 1'b1 && count < 100) begin
        count = count + 1;
        @(posedge fabric_clk);
      end
      if (hresp !== 1'b0)
        fail("access after fabric reset ended with ERROR");
      $display("access in the first cycle after fabric reset took %0d wait states", count);
      check_read(offset ? 16'h0204 : 16'h0004, 32'h0000abcd + offset);
    end

    // fabric reset during a compute-side write, then an access in the first cycle after
    step = 0;
    for (offset = 0; offset < 24; offset = offset + 1) begin
      write_word(16'h0208, 32'h0);
      @(posedge fabric_clk);
      #1;
      hsel   = 1'b1;
      htrans = 2'b10;
      haddr  = 16'h0208;
      hwrite = 1'b1;
      @(posedge fabric_clk);
      #1;
      hsel   = 1'b0;
      htrans = 2'b00;
      hwdata = 32'h100 + offset;
      repeat (offset / 4) @(posedge fabric_clk);
      #(1 + 4.3 * (offset % 4));
      fabric_rst_n = 1'b0;
      @(posedge fabric_clk);
      #1;
      fabric_rst_n = 1'b1;
      hsel   = 1'b1;
      htrans = 2'b10;
      haddr  = 16'h020c;
      hwrite = 1'b0;
      @(posedge fabric_clk);
      #1;
      hsel   = 1'b0;
      htrans = 2'b00;
      hwdata = 32'hdead;
      count = 0;
      @(posedge fabric_clk);
      while (hreadyout !== 1'b1 && count < 100) begin
        count = count + 1;
        @(posedge fabric_clk);
      end
      if (hresp !== 1'b0)
        fail("read after fabric reset ended with ERROR");
      expect32("M21 after fabric reset", hrdata, 32'hfffe3333);
      read_word(16'h0208, data);
      if (data !== 32'h100 + offset && data !== 32'h0)
        fail("interrupted write left a corrupt value");
      if (data === 32'h100 + offset)
        step = step + 1;
    end
    $display("fabric reset during a write: %0d of 24 writes completed", step);

    // fabric reset during a slow history read, then a write in the first cycle after
    for (offset = 0; offset < 24; offset = offset + 1) begin
      hold_write = 1'b1;
      fork
        begin
          repeat (20 + 2 * offset) @(posedge core_clk);
          hold_write = 1'b0;
        end
      join_none
      @(posedge fabric_clk);
      #1;
      hsel   = 1'b1;
      htrans = 2'b10;
      haddr  = 16'h4008;
      hwrite = 1'b0;
      @(posedge fabric_clk);
      #1;
      hsel   = 1'b0;
      htrans = 2'b00;
      repeat (offset / 4) @(posedge fabric_clk);
      #(1 + 4.3 * (offset % 4));
      fabric_rst_n = 1'b0;
      @(posedge fabric_clk);
      #1;
      fabric_rst_n = 1'b1;
      hsel   = 1'b1;
      htrans = 2'b10;
      haddr  = 16'h0224;
      hwrite = 1'b1;
      @(posedge fabric_clk);
      #1;
      hsel   = 1'b0;
      htrans = 2'b00;
      hwdata = 32'h300 + offset;
      count = 0;
      @(posedge fabric_clk);
      while (hreadyout !== 1'b1 && count < 100) begin
        count = count + 1;
        @(posedge fabric_clk);
      end
      if (hresp !== 1'b0)
        fail("write after fabric reset ended with ERROR");
      check_read(16'h0224, 32'h300 + offset);
    end

    // access time of compute-side registers
    step = 1000;
    count = 0;
    for (offset = 0; offset < 40; offset = offset + 1) begin
      repeat (offset % 3) @(posedge fabric_clk);
      #(offset * 0.37);
      read_word(16'h0100 + 4 * (offset % 6), data);
      if (last_waits < step)
        step = last_waits;
      if (last_waits > count)
        count = last_waits;
    end
    $display("compute-side register access: %0d to %0d wait states", step, count);

    // compute reset during an access, and the first accesses after it
    step = 0;
    for (offset = 0; offset < 16; offset = offset + 1) begin
      fork
        transfer(16'h0200, 1'b1, 3'd2, 32'h200 + offset);
        begin
          repeat (1 + offset / 4) @(posedge fabric_clk);
          #(2 + 4.7 * (offset % 4));
          core_rst_n = 1'b0;
        end
      join
      if (last_error)
        step = step + 1;
      expect_error(16'h0100, 1'b0, 3'd2, 32'h0);
      check_read(16'h0008, 32'h0);
      check_read(16'h0004, 32'h0);
      #(3.1 * offset);
      core_rst_n = 1'b1;
      count = 0;
      last_error = 1'b1;
      while (last_error === 1'b1 && count < 20) begin
        transfer(16'h0200, 1'b0, 3'd2, 32'h0);
        count = count + 1;
      end
      if (last_error !== 1'b0)
        fail("compute side not served after its reset");
      expect32("REF_ARRIVAL after compute reset", last_rdata, 32'h0);
      check_read(16'h0108, 32'h1);
      check_read(16'h0008, 32'h1);
    end

    $display("compute reset during a write: %0d of 16 ended with ERROR", step);

    // short compute reset pulses during a write
    for (offset = 0; offset < 96; offset = offset + 1) begin
      fork
        transfer(16'h0218, 1'b1, 3'd2, 32'h400 + offset);
        begin
          repeat (1 + offset % 4) @(posedge fabric_clk);
          #(1 + 1.9 * (offset % 10));
          core_rst_n = 1'b0;
          #(2 + 2.3 * (offset % 7));
          core_rst_n = 1'b1;
        end
      join
      count = 0;
      last_error = 1'b1;
      while (last_error === 1'b1 && count < 20) begin
        transfer(16'h021c, 1'b1, 3'd2, 32'h500 + offset);
        count = count + 1;
      end
      check_read(16'h021c, 32'h500 + offset);
      read_word(16'h0218, data);
      if (data !== 32'h400 + offset && data !== 32'h0)
        fail("write interrupted by a compute reset left a corrupt value");
    end

    // an access in the first cycle after the compute reset ends
    core_rst_n = 1'b0;
    repeat (3) @(posedge fabric_clk);
    #1 core_rst_n = 1'b1;
    transfer(16'h0104, 1'b0, 3'd2, 32'h0);
    $display("access right after compute reset: hresp %0d", last_error);
    wait_link;
    check_read(16'h0104, 32'h0);

    repeat (10) @(posedge fabric_clk);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

  initial begin
    #5000000;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
