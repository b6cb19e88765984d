module bbf_history (
  input             clk,
  input             rst_n,

  input             stall,
  input             stall_next,
  input             trigger,
  input      [13:0] pass_bunch,
  input             history_on,
  input             pass_done,

  input             send,
  input      [3:0]  send_cavity,
  input      [17:0] send_detuning,
  input      [17:0] send_beamload,

  output reg        est_valid,
  output reg [3:0]  est_cavity,
  output reg [17:0] est_detuning,
  output reg [17:0] est_beamload,

  output reg        newest_valid,
  output reg [13:0] newest_bunch,

  input             hist_req,
  input             hist_select,
  input      [7:0]  hist_word,
  output reg        hist_ack,
  output reg [31:0] hist_rdata
);

  // estimate link
  // An estimate taken just before a frozen cycle waits in the output
  // registers with est_valid low and goes out in the next free cycle.
  reg pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      est_valid <= 1'b0;
    end else if (trigger) begin
      pending <= 1'b0;
      est_valid <= 1'b0;
    end else begin
      if (!stall)
        pending <= send;
      est_valid <= (stall ? pending : send) && !stall_next;
    end
  end

  always @(posedge clk) begin
    if (!stall && send) begin
      est_cavity <= send_cavity;
      est_detuning <= send_detuning;
      est_beamload <= send_beamload;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_valid <= 1'b0;
      newest_bunch <= 14'd0;
    end else if (pass_done && history_on) begin
      newest_valid <= 1'b1;
      newest_bunch <= pass_bunch;
    end
  end

  // host reads wait for a cycle without a history write
  reg       read_pending;
  reg       read_select;
  reg [7:0] read_word;
  reg       read_issued;

  wire write_now = est_valid && history_on;
  wire read_now = read_pending && !write_now;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_issued <= 1'b0;
      hist_ack <= 1'b0;
    end else begin
      if (hist_req)
        read_pending <= 1'b1;
      else if (read_now)
        read_pending <= 1'b0;
      read_issued <= read_now;
      hist_ack <= read_issued;
    end
  end

  always @(posedge clk) begin
    if (hist_req) begin
      read_select <= hist_select;
      read_word <= hist_word;
    end
  end

  wire [7:0]  address = write_now ? {pass_bunch[3:0], est_cavity} : read_word;
  wire [31:0] detuning_rdata;
  wire [31:0] beamload_rdata;

  bbf_history_ram detuning_memory (
    .clk     (clk),
    .enable  (write_now || (read_now && !read_select)),
    .write   (write_now),
    .address (address),
    .wdata   ({pass_bunch, est_detuning}),
    .rdata   (detuning_rdata)
  );

  bbf_history_ram beamload_memory (
    .clk     (clk),
    .enable  (write_now || (read_now && read_select)),
    .write   (write_now),
    .address (address),
    .wdata   ({pass_bunch, est_beamload}),
    .rdata   (beamload_rdata)
  );

  always @(posedge clk) begin
    if (read_issued)
      hist_rdata <= read_select ? beamload_rdata : detuning_rdata;
  end

endmodule
