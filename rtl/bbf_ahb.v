module bbf_ahb #(
  parameter LANES = 4
) (
  input             fabric_clk,
  input             fabric_rst_n,
  input             fabric_reset_n,
  input             core_rst_n,
  input             test_mode,

  input             hsel,
  input      [15:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input             hwrite,
  input      [2:0]  hsize,
  input             hready,
  input      [31:0] hwdata,
  output reg [31:0] hrdata,
  output reg        hreadyout,
  output reg        hresp,

  output reg        request,
  output reg [12:0] request_address,
  output reg        request_write,
  output reg [17:0] request_wdata,
  input             access_done,
  input             access_idle,
  input      [31:0] response_data,
  input             response_error
);

  localparam [31:0] ID_VALUE = 32'h42424601;

  localparam [2:0] STATE_WAKE        = 3'd0;
  localparam [2:0] STATE_IDLE        = 3'd1;
  localparam [2:0] STATE_CROSS       = 3'd2;
  localparam [2:0] STATE_ERROR_FIRST = 3'd3;
  localparam [2:0] STATE_ERROR_LAST  = 3'd4;

  // compute domain state
  wire compute_up;
  reg  compute_link;

  bbf_reset_sync u_compute_up (
    .clk        (fabric_clk),
    .rst_n_port (core_rst_n),
    .test_mode  (test_mode),
    .reset_n    (compute_up)
  );

  always @(posedge fabric_clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n)
      compute_link <= 1'b0;
    else
      compute_link <= compute_up;
  end

  wire done_seen;
  wire idle_seen;

  bbf_sync #(
    .WIDTH (2)
  ) u_response_sync (
    .clk      (fabric_clk),
    .reset_n  (fabric_reset_n),
    .async_in ({access_done, access_idle}),
    .sync_out ({done_seen, idle_seen})
  );

  // address phase
  // These registers are reset by the port, not by the synchronized reset,
  // because a master can start a transfer in the first cycle after
  // fabric_rst_n rises. The AHB reset is released on a rising edge of the
  // bus clock, so the port release is timed as a recovery check.
  reg        held;
  reg [15:2] address;
  reg        write;
  reg        word_ok;
  wire       take = hsel & htrans[1] & hready & ~held;
  wire       finish;

  always @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      held      <= 1'b0;
      hreadyout <= 1'b1;
    end else if (take) begin
      held      <= 1'b1;
      hreadyout <= 1'b0;
    end else if (finish) begin
      held      <= 1'b0;
      hreadyout <= 1'b1;
    end
  end

  always @(posedge fabric_clk) begin
    if (take) begin
      address <= haddr[15:2];
      write   <= hwrite;
      word_ok <= (hsize == 3'b010) & (haddr[1:0] == 2'b00);
    end
  end

  // address decode
  wire [3:0] lane_block    = address[13:10];
  wire       fabric_space  = (address[15:4] == 12'h000) & (address[3:2] != 2'b11);
  wire       control_space = (address[15:8] == 8'h01) & (address[7:2] <= 6'd5);
  wire       outer_space   = (address[15:8] == 8'h02) & (address[7:2] <= 6'd13);
  wire       ref_space     = (address[15:7] == 9'h006);
  wire       lane_space    = (address[15:14] == 2'b00) & (lane_block >= 4'd4) & (lane_block < 4 + LANES);
  wire       history_space = (address[15:11] == 5'b01000);
  wire       compute_space = control_space | outer_space | ref_space | lane_space | history_space;
  wire       refused       = ~word_ok | ~(fabric_space | compute_space) | (compute_space & ~compute_link);

  reg [31:0] fabric_data;
  reg [31:0] scratch;

  always @(*) begin
    case (address[3:2])
      2'd0:    fabric_data = ID_VALUE;
      2'd1:    fabric_data = scratch;
      default: fabric_data = {31'd0, compute_link};
    endcase
  end

  // transfer state
  reg [2:0] state;

  // A request waits until the compute side is idle, because after a fabric
  // reset it may still be completing an access that it took before.
  wire serve_fabric = (state == STATE_IDLE) & held & ~refused & fabric_space;
  wire start_cross  = (state == STATE_IDLE) & held & ~refused & compute_space & idle_seen & ~done_seen;
  wire cross_ok     = (state == STATE_CROSS) & done_seen & ~response_error;

  assign finish = serve_fabric | cross_ok | (state == STATE_ERROR_FIRST);

  // The request is also cleared by the compute reset as it is asserted. A
  // request left high would otherwise be seen as new by the compute side once
  // its own reset ends.
  wire link_reset_n = fabric_reset_n & compute_up;

  always @(posedge fabric_clk or negedge link_reset_n) begin
    if (!link_reset_n)
      request <= 1'b0;
    else if (start_cross)
      request <= 1'b1;
    else if (state == STATE_CROSS & (done_seen | ~compute_link))
      request <= 1'b0;
  end

  always @(posedge fabric_clk) begin
    if (start_cross) begin
      request_address <= address[14:2];
      request_write   <= write;
      request_wdata   <= hwdata[17:0];
    end
  end

  always @(posedge fabric_clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      state   <= STATE_WAKE;
      hresp   <= 1'b0;
      hrdata  <= 32'd0;
      scratch <= 32'd0;
    end else begin
      case (state)
        STATE_WAKE: begin
          state <= STATE_IDLE;
        end
        STATE_IDLE: begin
          if (held & refused) begin
            hresp <= 1'b1;
            state <= STATE_ERROR_FIRST;
          end else if (serve_fabric) begin
            if (~write)
              hrdata <= fabric_data;
            else if (address[3:2] == 2'd1)
              scratch <= hwdata;
          end else if (start_cross) begin
            state <= STATE_CROSS;
          end
        end
        STATE_CROSS: begin
          if (done_seen) begin
            if (response_error) begin
              hresp <= 1'b1;
              state <= STATE_ERROR_FIRST;
            end else begin
              if (~request_write)
                hrdata <= response_data;
              state <= STATE_IDLE;
            end
          end else if (~compute_link) begin
            hresp <= 1'b1;
            state <= STATE_ERROR_FIRST;
          end
        end
        STATE_ERROR_FIRST: begin
          state <= STATE_ERROR_LAST;
        end
        default: begin
          hresp <= 1'b0;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
