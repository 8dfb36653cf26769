// Ingress stand-in for the control bench

module ddp_ingress #(
  parameter int CREDITS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init_done,

  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic [4:0]   rx_queue,
  input  logic [5:0]   rx_bytes,
  input  logic [31:0]  rx_seq,

  output logic         rsy_req_valid,
  input  logic         rsy_req_ready,
  output logic [63:0]  rsy_req_data,
  input  logic         rsy_cfm_valid,
  output logic         rsy_cfm_ready,
  input  logic [39:0]  rsy_cfm_data,

  output logic         ig_valid,
  output logic [4:0]   ig_queue,
  output logic [255:0] ig_data,
  output logic [4:0]   ig_lane,
  output logic [5:0]   ig_count,
  output logic         ig_hdr,
  output logic [15:0]  ig_cid,
  output logic [31:0]  ig_datao,
  output logic [23:0]  ig_datal,
  output logic         ig_pdu_end,
  output logic         ig_abort,
  output logic         ig_credit,
  output logic [5:0]   ig_ahead_valid,
  output logic [29:0]  ig_ahead_queue,
  input  logic         be_credit,
  input  logic         be_backlog,

  input  logic         qs_valid,
  output logic         qs_ready,
  input  logic         qs_pending,
  input  logic [4:0]   qs_queue,
  input  logic [31:0]  qs_seq,
  input  logic         qs_hdgst,
  input  logic         qs_ddgst,
  input  logic         qs_enable,

  output logic         ev_ig_valid,
  output logic [63:0]  ev_ig_data,
  output logic         cnt_header_error,
  output logic         cnt_data_digest_error,
  output logic         cnt_sequence_gap,
  output logic         cnt_resync_request,
  output logic         cnt_confirmation_dropped,
  output logic         cnt_beat_dropped
);

  // Driven by the bench through the hierarchy
  logic        drive_qs_ready = 1'b0;
  logic        drive_event_valid = 1'b0;
  logic [63:0] drive_event_data = 64'd0;
  logic [5:0]  drive_counts = 6'd0;

  assign rx_ready = 1'b0;
  assign rsy_req_valid = 1'b0;
  assign rsy_req_data = 64'd0;
  assign rsy_cfm_ready = 1'b0;

  assign ig_valid = 1'b0;
  assign ig_queue = 5'd0;
  assign ig_data = 256'd0;
  assign ig_lane = 5'd0;
  assign ig_count = 6'd0;
  assign ig_hdr = 1'b0;
  assign ig_cid = 16'd0;
  assign ig_datao = 32'd0;
  assign ig_datal = 24'd0;
  assign ig_pdu_end = 1'b0;
  assign ig_abort = 1'b0;
  assign ig_credit = 1'b0;
  assign ig_ahead_valid = 6'd0;
  assign ig_ahead_queue = 30'd0;

  assign qs_ready = drive_qs_ready;
  assign ev_ig_valid = drive_event_valid;
  assign ev_ig_data = drive_event_data;
  assign cnt_header_error = drive_counts[0];
  assign cnt_data_digest_error = drive_counts[1];
  assign cnt_sequence_gap = drive_counts[2];
  assign cnt_resync_request = drive_counts[3];
  assign cnt_confirmation_dropped = drive_counts[4];
  assign cnt_beat_dropped = drive_counts[5];

endmodule
