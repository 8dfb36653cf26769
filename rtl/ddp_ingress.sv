// Ingress group

module ddp_ingress
  import ddp_ingress_pkg::*;
#(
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

  logic         confirm_offer;
  logic         confirm_slot;
  logic         confirm_waiting;
  pass_t        confirm_pass;
  logic [4:0]   confirm_queue;
  logic         confirm_taken;

  logic         head_valid;
  pass_t        head;
  logic [31:0]  head_seq_end;
  logic [31:0]  head_beat_seq;
  logic [5:0]   head_beat_bytes;
  logic [31:0]  head_select;
  logic [4:0]   head_queue;
  logic         head_take;
  logic         take_next;

  logic         credit_return;
  logic         credit_extra;
  logic         credit_push;
  logic [1:0]   credit_push_extra;

  logic         request_push;
  logic [4:0]   request_queue;
  logic [31:0]  request_seq;

  logic         context_read_enable;
  logic [4:0]   context_read_queue;
  logic [137:0] context_read_data;
  logic         context_write_enable;
  logic [4:0]   context_write_queue;
  logic [137:0] context_write_data;

  logic         input_ahead_valid;
  logic [4:0]   input_ahead_queue;
  logic [2:0]   parser_ahead_valid;
  logic [14:0]  parser_ahead_queue;

  ddp_rx_in #(
    .CREDITS (CREDITS)
  ) u_rx_in (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .init_done         (init_done),
    .rx_valid          (rx_valid),
    .rx_ready          (rx_ready),
    .rx_data           (rx_data),
    .rx_queue          (rx_queue),
    .rx_bytes          (rx_bytes),
    .rx_seq            (rx_seq),
    .qs_valid          (qs_valid),
    .qs_ready          (qs_ready),
    .qs_pending        (qs_pending),
    .qs_queue          (qs_queue),
    .qs_seq            (qs_seq),
    .qs_hdgst          (qs_hdgst),
    .qs_ddgst          (qs_ddgst),
    .qs_enable         (qs_enable),
    .confirm_offer     (confirm_offer),
    .confirm_slot      (confirm_slot),
    .confirm_waiting   (confirm_waiting),
    .confirm_pass      (confirm_pass),
    .confirm_queue     (confirm_queue),
    .confirm_taken     (confirm_taken),
    .head_valid        (head_valid),
    .head              (head),
    .head_seq_end      (head_seq_end),
    .head_beat_seq     (head_beat_seq),
    .head_beat_bytes   (head_beat_bytes),
    .head_select       (head_select),
    .head_queue        (head_queue),
    .head_take         (head_take),
    .take_next         (take_next),
    .be_credit         (be_credit),
    .credit_return     (credit_return),
    .credit_extra      (credit_extra),
    .credit_push       (credit_push),
    .credit_push_extra (credit_push_extra),
    .ahead_valid       (input_ahead_valid),
    .ahead_queue       (input_ahead_queue)
  );

  ddp_resync u_resync (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .rsy_req_valid      (rsy_req_valid),
    .rsy_req_ready      (rsy_req_ready),
    .rsy_req_data       (rsy_req_data),
    .rsy_cfm_valid      (rsy_cfm_valid),
    .rsy_cfm_ready      (rsy_cfm_ready),
    .rsy_cfm_data       (rsy_cfm_data),
    .confirm_slot       (confirm_slot),
    .confirm_offer      (confirm_offer),
    .confirm_waiting    (confirm_waiting),
    .confirm_pass       (confirm_pass),
    .confirm_queue      (confirm_queue),
    .confirm_taken      (confirm_taken),
    .request_push       (request_push),
    .request_queue      (request_queue),
    .request_seq        (request_seq),
    .cnt_resync_request (cnt_resync_request)
  );

  ddp_parser u_parser (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .backlog                  (be_backlog),
    .head_valid               (head_valid),
    .head                     (head),
    .head_seq_end             (head_seq_end),
    .head_beat_seq            (head_beat_seq),
    .head_beat_bytes          (head_beat_bytes),
    .head_select              (head_select),
    .head_queue               (head_queue),
    .head_take                (head_take),
    .take_next                (take_next),
    .context_read_enable      (context_read_enable),
    .context_read_queue       (context_read_queue),
    .context_read_data        (context_read_data),
    .context_write_enable     (context_write_enable),
    .context_write_queue      (context_write_queue),
    .context_write_data       (context_write_data),
    .ig_valid                 (ig_valid),
    .ig_queue                 (ig_queue),
    .ig_data                  (ig_data),
    .ig_lane                  (ig_lane),
    .ig_count                 (ig_count),
    .ig_hdr                   (ig_hdr),
    .ig_cid                   (ig_cid),
    .ig_datao                 (ig_datao),
    .ig_datal                 (ig_datal),
    .ig_pdu_end               (ig_pdu_end),
    .ig_abort                 (ig_abort),
    .ig_credit                (ig_credit),
    .ahead_valid              (parser_ahead_valid),
    .ahead_queue              (parser_ahead_queue),
    .credit_return            (credit_return),
    .credit_extra             (credit_extra),
    .credit_push              (credit_push),
    .credit_push_extra        (credit_push_extra),
    .request_push             (request_push),
    .request_queue            (request_queue),
    .request_seq              (request_seq),
    .ev_ig_valid              (ev_ig_valid),
    .ev_ig_data               (ev_ig_data),
    .cnt_header_error         (cnt_header_error),
    .cnt_data_digest_error    (cnt_data_digest_error),
    .cnt_sequence_gap         (cnt_sequence_gap),
    .cnt_confirmation_dropped (cnt_confirmation_dropped),
    .cnt_beat_dropped         (cnt_beat_dropped)
  );

  ddp_sram_ctx u_context (
    .clk          (clk),
    .read_enable  (context_read_enable),
    .read_queue   (context_read_queue),
    .read_data    (context_read_data),
    .write_enable (context_write_enable),
    .write_queue  (context_write_queue),
    .write_data   (context_write_data)
  );

  // Bit 0 is the stage nearest the descriptor output; the last two slots are unused
  assign ig_ahead_valid = {2'b00, input_ahead_valid, parser_ahead_valid};
  assign ig_ahead_queue = {10'd0, input_ahead_queue, parser_ahead_queue};

endmodule
