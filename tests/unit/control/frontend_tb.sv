`timescale 1ns/1ps

module frontend_tb;

  reg core_clk = 1'b0;
  reg core_reset_n = 1'b0;

  always #3.75 core_clk = ~core_clk;

  reg         bm_trigger = 1'b0;
  reg  [17:0] bm_arrival = 18'd0;
  reg  [17:0] bm_compress = 18'd0;
  reg         fe_valid = 1'b0;
  reg  [35:0] fe_data = 36'd0;
  wire        fe_ready;
  reg  [16*18-1:0] ref_i;
  reg  [16*18-1:0] ref_q;
  wire        trigger;
  wire [17:0] arrival;
  wire [17:0] compress;
  wire [15:0] field_valid;
  wire [16*18-1:0] field_i;
  wire [16*18-1:0] field_q;

  bbf_frontend u_frontend (
    .core_clk (core_clk), .core_reset_n (core_reset_n),
    .bm_trigger (bm_trigger), .bm_arrival (bm_arrival), .bm_compress (bm_compress),
    .fe_valid (fe_valid), .fe_data (fe_data), .fe_ready (fe_ready),
    .ref_i (ref_i), .ref_q (ref_q),
    .trigger (trigger), .arrival (arrival), .compress (compress),
    .field_valid (field_valid), .field_i (field_i), .field_q (field_q)
  );

  integer errors = 0;
  integer checks = 0;

  function [17:0] saturate(input integer value);
    begin
      if (value > 131071)
        saturate = 18'h1ffff;
      else if (value < -131072)
        saturate = 18'h20000;
      else
        saturate = value[17:0];
    end
  endfunction

  // reference behaviour of the link, edge by edge
  integer    edge_count = 0;
  integer    last_trigger = -1000;
  reg        model_armed = 1'b0;
  reg        model_ready = 1'b0;
  integer    model_count = 0;
  reg [15:0] model_valid = 16'd0;
  reg [17:0] model_i [0:15];
  reg [17:0] model_q [0:15];
  reg        pending_store = 1'b0;
  integer    pending_cavity;
  reg [35:0] pending_word;
  integer    taken_total = 0;
  reg        model_trigger = 1'b0;
  reg [17:0] model_arrival = 18'd0;
  reg [17:0] model_compress = 18'd0;
  integer    index;

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      model_armed <= 1'b0;
      model_ready <= 1'b0;
      model_count <= 0;
      model_valid <= 16'd0;
      pending_store <= 1'b0;
      model_trigger <= 1'b0;
      model_arrival <= 18'd0;
      model_compress <= 18'd0;
      last_trigger <= -1000;
    end else begin
      edge_count <= edge_count + 1;
      model_trigger <= bm_trigger;
      pending_store <= 1'b0;
      if (pending_store && !bm_trigger) begin
        model_valid[pending_cavity] <= 1'b1;
        model_i[pending_cavity] <= saturate($signed(pending_word[35:18]) - $signed(ref_i[pending_cavity*18 +: 18]));
        model_q[pending_cavity] <= saturate($signed(pending_word[17:0]) - $signed(ref_q[pending_cavity*18 +: 18]));
      end
      if (bm_trigger) begin
        model_arrival <= bm_arrival;
        model_compress <= bm_compress;
        model_valid <= 16'd0;
        model_armed <= 1'b1;
        model_count <= 0;
        model_ready <= 1'b0;
        last_trigger <= edge_count;
      end else begin
        if (fe_valid && model_ready) begin
          pending_store <= 1'b1;
          pending_cavity <= model_count;
          pending_word <= fe_data;
          model_count <= model_count + 1;
          taken_total <= taken_total + 1;
        end
        model_ready <= model_armed && edge_count >= last_trigger + 3
                       && (model_count + ((fe_valid && model_ready) ? 1 : 0)) < 16;
      end
    end
  end

  always @(negedge core_clk) begin
    if (core_reset_n) begin
      checks = checks + 1;
      if (fe_ready !== model_ready) begin
        errors = errors + 1;
        $display("FAIL %0t: fe_ready %b, expected %b", $time, fe_ready, model_ready);
      end
      if (field_valid !== model_valid) begin
        errors = errors + 1;
        $display("FAIL %0t: field_valid %h, expected %h", $time, field_valid, model_valid);
      end
      if (trigger !== model_trigger || arrival !== model_arrival || compress !== model_compress) begin
        errors = errors + 1;
        $display("FAIL %0t: trigger or monitor words differ", $time);
      end
      for (index = 0; index < 16; index = index + 1) begin
        if (model_valid[index] && (field_i[index*18 +: 18] !== model_i[index] || field_q[index*18 +: 18] !== model_q[index])) begin
          errors = errors + 1;
          $display("FAIL %0t: cavity %0d field %h %h, expected %h %h", $time, index,
                   field_i[index*18 +: 18], field_q[index*18 +: 18], model_i[index], model_q[index]);
        end
      end
    end else if (fe_ready !== 1'b0 || field_valid !== 16'd0 || trigger !== 1'b0) begin
      errors = errors + 1;
      $display("FAIL %0t: outputs active in reset", $time);
    end
  end

  // the sender: each word is held until taken, and withdrawn after a trigger
  integer words_to_send = 0;
  integer words_sent = 0;
  integer gap_percent = 0;
  integer withdraw_edge = 2;
  integer edges_since_trigger = 1000;
  integer bunch = 0;

  task automatic new_word;
    begin
      fe_data[35:18] = $random;
      fe_data[17:0] = $random;
      if (($random & 7) == 0)
        fe_data[35:18] = 18'h1ffff;
      if (($random & 7) == 0)
        fe_data[17:0] = 18'h20000;
    end
  endtask

  always @(posedge core_clk) begin
    if (bm_trigger)
      edges_since_trigger = 0;
    else
      edges_since_trigger = edges_since_trigger + 1;
    if (fe_valid && fe_ready && !bm_trigger)
      words_sent = words_sent + 1;
    if (fe_valid && fe_ready)
      fe_valid <= 1'b0;
    if (edges_since_trigger == withdraw_edge)
      fe_valid <= 1'b0;
    if (bm_trigger)
      words_sent = 0;
    if (edges_since_trigger >= withdraw_edge && words_sent < words_to_send
        && !(fe_valid && !fe_ready) && ($random % 100 + 100) % 100 >= gap_percent) begin
      fe_valid <= 1'b1;
      new_word;
    end
  end

  task automatic fire_trigger;
    begin
      @(posedge core_clk);
      #0.5;
      bm_trigger = 1'b1;
      bm_arrival = $random;
      bm_compress = $random;
      @(posedge core_clk);
      #0.5;
      bm_trigger = 1'b0;
    end
  endtask

  task automatic run_bunch(input integer words, input integer gap, input integer spacing);
    begin
      words_to_send = words;
      gap_percent = gap;
      fire_trigger;
      repeat (spacing) @(posedge core_clk);
      bunch = bunch + 1;
    end
  endtask

  integer expected_taken;

  initial begin
    for (index = 0; index < 16; index = index + 1) begin
      ref_i[index*18 +: 18] = (index * 18'h2345) ^ 18'h20000;
      ref_q[index*18 +: 18] = 18'h1ffff - index * 18'h1111;
    end
    ref_i[3*18 +: 18] = 18'h20000;
    ref_q[5*18 +: 18] = 18'h1ffff;

    // words offered before the first trigger are refused
    words_to_send = 16;
    withdraw_edge = 0;
    repeat (5) @(posedge core_clk);
    #0.5 core_reset_n = 1'b1;
    repeat (20) @(posedge core_clk);
    if (taken_total != 0)
      $display("FAIL: words taken before the first trigger");
    if (taken_total != 0)
      errors = errors + 1;
    withdraw_edge = 2;

    // full bunches, back to back and with gaps
    run_bunch(16, 0, 40);
    run_bunch(16, 0, 16);
    run_bunch(16, 60, 100);

    // fifteen words
    run_bunch(15, 0, 40);
    run_bunch(16, 0, 40);

    // seventeen offered: the last one is held until the next trigger
    run_bunch(17, 0, 40);
    if (!(fe_valid && !fe_ready))
      $display("FAIL: seventeenth word not held");
    if (!(fe_valid && !fe_ready))
      errors = errors + 1;
    run_bunch(16, 0, 40);

    // a word still offered with fe_ready high at the trigger edge
    run_bunch(16, 0, 12);
    words_to_send = 100;
    run_bunch(16, 0, 40);

    // late words withdrawn at edge 1 and edge 2
    withdraw_edge = 1;
    run_bunch(17, 0, 30);
    withdraw_edge = 2;
    run_bunch(17, 0, 30);

    // core reset after word 7
    words_to_send = 16;
    fire_trigger;
    wait (words_sent == 7);
    @(negedge core_clk);
    #1 core_reset_n = 1'b0;
    repeat (3) @(posedge core_clk);
    #0.5 core_reset_n = 1'b1;
    repeat (10) @(posedge core_clk);
    run_bunch(16, 0, 40);
    run_bunch(16, 30, 60);

    // random traffic
    repeat (30) run_bunch(12 + ($random & 7), ($random & 63), 20 + ($random & 31));

    $display("%0d bunches, %0d words taken, %0d checks, %0d errors", bunch, taken_total, checks, errors);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

  initial begin
    #1000000;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
