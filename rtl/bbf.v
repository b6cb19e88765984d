module bbf #(
  parameter LANES = 3
) (
  input         core_clk,
  input         core_rst_n,

  input         bm_trigger,
  input  [17:0] bm_arrival,
  input  [17:0] bm_compress,

  input         fe_valid,
  input  [35:0] fe_data,
  output        fe_ready,

  output        sp_valid,
  output [17:0] sp_amplitude,
  output [17:0] sp_phase,

  output        est_valid,
  output [3:0]  est_cavity,
  output [17:0] est_detuning,
  output [17:0] est_beamload,

  input         fabric_clk,
  input         fabric_rst_n,
  input         hsel,
  input  [15:0] haddr,
  input  [1:0]  htrans,
  input         hwrite,
  input  [2:0]  hsize,
  input         hready,
  input  [31:0] hwdata,
  output [31:0] hrdata,
  output        hreadyout,
  output        hresp,

  input         scan_en,
  input         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [7:0]  scan_out
);

  // resets and test controls
  wire core_reset_n;
  wire fabric_reset_n;
  wire gate_test = scan_en | test_mode;

  bbf_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n_port (core_rst_n),
    .test_mode  (test_mode),
    .reset_n    (core_reset_n)
  );

  bbf_reset_sync u_fabric_reset (
    .clk        (fabric_clk),
    .rst_n_port (fabric_rst_n),
    .test_mode  (test_mode),
    .reset_n    (fabric_reset_n)
  );

  // scan_in and scan_out are rewired when the chains are stitched
  assign scan_out = 8'd0;

  // front end
  wire              trigger;
  wire [17:0]       arrival;
  wire [17:0]       compress;
  wire [15:0]       field_valid;
  wire [16*18-1:0]  field_i;
  wire [16*18-1:0]  field_q;
  wire [16*18-1:0]  ref_i;
  wire [16*18-1:0]  ref_q;

  bbf_frontend u_frontend (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .bm_trigger   (bm_trigger),
    .bm_arrival   (bm_arrival),
    .bm_compress  (bm_compress),
    .fe_valid     (fe_valid),
    .fe_data      (fe_data),
    .fe_ready     (fe_ready),
    .ref_i        (ref_i),
    .ref_q        (ref_q),
    .trigger      (trigger),
    .arrival      (arrival),
    .compress     (compress),
    .field_valid  (field_valid),
    .field_i      (field_i),
    .field_q      (field_q)
  );

  // configuration crossing
  wire        request;
  wire [12:0] request_address;
  wire        request_write;
  wire [17:0] request_wdata;
  wire        access_done;
  wire        access_idle;
  wire [31:0] response_data;
  wire        response_error;

  bbf_ahb #(
    .LANES (LANES)
  ) u_ahb (
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .fabric_reset_n  (fabric_reset_n),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hready          (hready),
    .hwdata          (hwdata),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .access_done     (access_done),
    .access_idle     (access_idle),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  // compute-side registers
  wire              pass_busy;
  wire              bank;
  wire              overrun_event;
  wire              recip_bad_event;
  wire              newest_valid;
  wire [13:0]       newest_bunch;
  wire [13:0]       next_bunch;
  wire              lane_req;
  wire              lane_write;
  wire [2:0]        lane_index;
  wire [7:0]        lane_word;
  wire [17:0]       lane_wdata;
  wire              lane_ack;
  wire [17:0]       lane_rdata;
  wire              hist_req;
  wire              hist_select;
  wire [7:0]        hist_word;
  wire              hist_ack;
  wire [31:0]       hist_rdata;
  wire              outer_active;
  wire              observer_active;
  wire              freeze_active;
  wire [17:0]       ref_arrival;
  wire [17:0]       ref_compress;
  wire [17:0]       m11;
  wire [17:0]       m12;
  wire [17:0]       m21;
  wire [17:0]       m22;
  wire [17:0]       kp_amplitude;
  wire [17:0]       ki_amplitude;
  wire [17:0]       kp_phase;
  wire [17:0]       ki_phase;
  wire [16:0]       limit_amplitude;
  wire [16:0]       limit_phase;
  wire [16:0]       ilimit_amplitude;
  wire [16:0]       ilimit_phase;

  bbf_regs u_regs (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .gate_test        (gate_test),
    .bm_trigger       (bm_trigger),
    .request          (request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_wdata    (request_wdata),
    .access_done      (access_done),
    .access_idle      (access_idle),
    .response_data    (response_data),
    .response_error   (response_error),
    .pass_busy        (pass_busy),
    .bank             (bank),
    .overrun_event    (overrun_event),
    .recip_bad_event  (recip_bad_event),
    .newest_valid     (newest_valid),
    .newest_bunch     (newest_bunch),
    .next_bunch       (next_bunch),
    .lane_req         (lane_req),
    .lane_write       (lane_write),
    .lane_index       (lane_index),
    .lane_word        (lane_word),
    .lane_wdata       (lane_wdata),
    .lane_ack         (lane_ack),
    .lane_rdata       (lane_rdata),
    .hist_req         (hist_req),
    .hist_select      (hist_select),
    .hist_word        (hist_word),
    .hist_ack         (hist_ack),
    .hist_rdata       (hist_rdata),
    .outer_active     (outer_active),
    .observer_active  (observer_active),
    .freeze_active    (freeze_active),
    .ref_arrival      (ref_arrival),
    .ref_compress     (ref_compress),
    .m11              (m11),
    .m12              (m12),
    .m21              (m21),
    .m22              (m22),
    .kp_amplitude     (kp_amplitude),
    .ki_amplitude     (ki_amplitude),
    .kp_phase         (kp_phase),
    .ki_phase         (ki_phase),
    .limit_amplitude  (limit_amplitude),
    .limit_phase      (limit_phase),
    .ilimit_amplitude (ilimit_amplitude),
    .ilimit_phase     (ilimit_phase),
    .ref_i            (ref_i),
    .ref_q            (ref_q)
  );

  // outer loop
  bbf_outer u_outer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .gate_test        (gate_test),
    .trigger          (trigger),
    .outer_active     (outer_active),
    .arrival          (arrival),
    .compress         (compress),
    .ref_arrival      (ref_arrival),
    .ref_compress     (ref_compress),
    .m11              (m11),
    .m12              (m12),
    .m21              (m21),
    .m22              (m22),
    .kp_amplitude     (kp_amplitude),
    .ki_amplitude     (ki_amplitude),
    .kp_phase         (kp_phase),
    .ki_phase         (ki_phase),
    .limit_amplitude  (limit_amplitude),
    .limit_phase      (limit_phase),
    .ilimit_amplitude (ilimit_amplitude),
    .ilimit_phase     (ilimit_phase),
    .sp_valid         (sp_valid),
    .sp_amplitude     (sp_amplitude),
    .sp_phase         (sp_phase)
  );

  // observer
  bbf_observer #(
    .LANES (LANES)
  ) u_observer (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .gate_test       (gate_test),
    .trigger         (trigger),
    .observer_active (observer_active),
    .freeze_active   (freeze_active),
    .field_valid     (field_valid),
    .field_i         (field_i),
    .field_q         (field_q),
    .est_valid       (est_valid),
    .est_cavity      (est_cavity),
    .est_detuning    (est_detuning),
    .est_beamload    (est_beamload),
    .pass_busy       (pass_busy),
    .bank            (bank),
    .overrun_event   (overrun_event),
    .recip_bad_event (recip_bad_event),
    .newest_valid    (newest_valid),
    .newest_bunch    (newest_bunch),
    .next_bunch      (next_bunch),
    .lane_req        (lane_req),
    .lane_write      (lane_write),
    .lane_index      (lane_index),
    .lane_word       (lane_word),
    .lane_wdata      (lane_wdata),
    .lane_ack        (lane_ack),
    .lane_rdata      (lane_rdata),
    .hist_req        (hist_req),
    .hist_select     (hist_select),
    .hist_word       (hist_word),
    .hist_ack        (hist_ack),
    .hist_rdata      (hist_rdata)
  );

endmodule
