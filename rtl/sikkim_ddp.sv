// NVMe/TCP direct data placement engine

module sikkim_ddp #(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic [4:0]   rx_queue,
  input  logic [5:0]   rx_bytes,
  input  logic [31:0]  rx_seq,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [63:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [6:0]   axi_awid,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [6:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         cmd_rsp_valid,
  input  logic         cmd_rsp_ready,
  output logic [63:0]  cmd_rsp_data,

  output logic         rsy_req_valid,
  input  logic         rsy_req_ready,
  output logic [63:0]  rsy_req_data,
  input  logic         rsy_cfm_valid,
  output logic         rsy_cfm_ready,
  input  logic [39:0]  rsy_cfm_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic [3:0]   ring_id,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Credits between the stream input and placement's descriptor FIFO
  localparam int CREDITS = 8;

  // Synchronize the resets

  logic core_rst_n;
  logic ring_reset_n;

  ddp_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_rst_n)
  );

  ddp_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .rst_n       (ring_reset_n)
  );

  // Ingress to placement

  logic         ig_valid;
  logic [4:0]   ig_queue;
  logic [255:0] ig_data;
  logic [4:0]   ig_lane;
  logic [5:0]   ig_count;
  logic         ig_hdr;
  logic [15:0]  ig_cid;
  logic [31:0]  ig_datao;
  logic [23:0]  ig_datal;
  logic         ig_pdu_end;
  logic         ig_abort;
  logic         ig_credit;
  logic [5:0]   ig_ahead_valid;
  logic [29:0]  ig_ahead_queue;
  logic         be_credit;
  logic         be_backlog;

  // Ingress to control

  logic         qs_valid;
  logic         qs_ready;
  logic         qs_pending;
  logic [4:0]   qs_queue;
  logic [31:0]  qs_seq;
  logic         qs_hdgst;
  logic         qs_ddgst;
  logic         qs_enable;
  logic         ev_ig_valid;
  logic [63:0]  ev_ig_data;
  logic         cnt_header_error;
  logic         cnt_data_digest_error;
  logic         cnt_sequence_gap;
  logic         cnt_resync_request;
  logic         cnt_confirmation_dropped;
  logic         cnt_beat_dropped;

  // Placement to control

  logic         sg_valid;
  logic         sg_ready;
  logic [10:0]  sg_index;
  logic [123:0] sg_word;
  logic         cs_valid;
  logic         cs_ready;
  logic [10:0]  cs_slot;
  logic [10:0]  cs_head;
  logic [23:0]  cs_length;
  logic [3:0]   cs_generation;
  logic         td_valid;
  logic         td_ready;
  logic [10:0]  td_slot;
  logic         td_done;
  logic         slot_mark;
  logic         slot_mark_teardown;
  logic [4:0]   slot_mark_queue;
  logic         init_done;
  logic         ev_lookup_valid;
  logic [63:0]  ev_lookup_data;
  logic         ev_write_valid;
  logic [63:0]  ev_write_data;
  logic         cnt_pdu_placed;
  logic         cnt_pdu_not_placed;
  logic         cnt_write_error;
  logic [5:0]   cnt_bytes_placed;
  logic [3:0]   cfg_burst_max;
  logic         cfg_place_enable;

  // Control

  logic [1:0]   cnt_event_dropped;
  logic         access_request;
  logic [11:0]  access_address;
  logic         access_write;
  logic [31:0]  access_data;
  logic         access_acknowledge;
  logic [31:0]  access_answer;
  logic         core_ready;

  ddp_ingress #(
    .CREDITS (CREDITS)
  ) u_ingress (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .init_done                (init_done),
    .rx_valid                 (rx_valid),
    .rx_ready                 (rx_ready),
    .rx_data                  (rx_data),
    .rx_queue                 (rx_queue),
    .rx_bytes                 (rx_bytes),
    .rx_seq                   (rx_seq),
    .rsy_req_valid            (rsy_req_valid),
    .rsy_req_ready            (rsy_req_ready),
    .rsy_req_data             (rsy_req_data),
    .rsy_cfm_valid            (rsy_cfm_valid),
    .rsy_cfm_ready            (rsy_cfm_ready),
    .rsy_cfm_data             (rsy_cfm_data),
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
    .ig_ahead_valid           (ig_ahead_valid),
    .ig_ahead_queue           (ig_ahead_queue),
    .be_credit                (be_credit),
    .be_backlog               (be_backlog),
    .qs_valid                 (qs_valid),
    .qs_ready                 (qs_ready),
    .qs_pending               (qs_pending),
    .qs_queue                 (qs_queue),
    .qs_seq                   (qs_seq),
    .qs_hdgst                 (qs_hdgst),
    .qs_ddgst                 (qs_ddgst),
    .qs_enable                (qs_enable),
    .ev_ig_valid              (ev_ig_valid),
    .ev_ig_data               (ev_ig_data),
    .cnt_header_error         (cnt_header_error),
    .cnt_data_digest_error    (cnt_data_digest_error),
    .cnt_sequence_gap         (cnt_sequence_gap),
    .cnt_resync_request       (cnt_resync_request),
    .cnt_confirmation_dropped (cnt_confirmation_dropped),
    .cnt_beat_dropped         (cnt_beat_dropped)
  );

  ddp_placement #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES),
    .CREDITS         (CREDITS)
  ) u_placement (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .ig_valid           (ig_valid),
    .ig_queue           (ig_queue),
    .ig_data            (ig_data),
    .ig_lane            (ig_lane),
    .ig_count           (ig_count),
    .ig_hdr             (ig_hdr),
    .ig_cid             (ig_cid),
    .ig_datao           (ig_datao),
    .ig_datal           (ig_datal),
    .ig_pdu_end         (ig_pdu_end),
    .ig_abort           (ig_abort),
    .ig_credit          (ig_credit),
    .ig_ahead_valid     (ig_ahead_valid),
    .ig_ahead_queue     (ig_ahead_queue),
    .be_credit          (be_credit),
    .be_backlog         (be_backlog),
    .sg_valid           (sg_valid),
    .sg_ready           (sg_ready),
    .sg_index           (sg_index),
    .sg_word            (sg_word),
    .cs_valid           (cs_valid),
    .cs_ready           (cs_ready),
    .cs_slot            (cs_slot),
    .cs_head            (cs_head),
    .cs_length          (cs_length),
    .cs_generation      (cs_generation),
    .td_valid           (td_valid),
    .td_ready           (td_ready),
    .td_slot            (td_slot),
    .td_done            (td_done),
    .slot_mark          (slot_mark),
    .slot_mark_teardown (slot_mark_teardown),
    .slot_mark_queue    (slot_mark_queue),
    .init_done          (init_done),
    .ev_lookup_valid    (ev_lookup_valid),
    .ev_lookup_data     (ev_lookup_data),
    .ev_write_valid     (ev_write_valid),
    .ev_write_data      (ev_write_data),
    .cnt_pdu_placed     (cnt_pdu_placed),
    .cnt_pdu_not_placed (cnt_pdu_not_placed),
    .cnt_write_error    (cnt_write_error),
    .cnt_bytes_placed   (cnt_bytes_placed),
    .cfg_burst_max      (cfg_burst_max),
    .cfg_place_enable   (cfg_place_enable),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awid           (axi_awid),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp)
  );

  ddp_cmd_port u_cmd_port (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .init_done         (init_done),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_data          (cmd_data),
    .cmd_rsp_valid     (cmd_rsp_valid),
    .cmd_rsp_ready     (cmd_rsp_ready),
    .cmd_rsp_data      (cmd_rsp_data),
    .qs_valid          (qs_valid),
    .qs_ready          (qs_ready),
    .qs_pending        (qs_pending),
    .qs_queue          (qs_queue),
    .qs_seq            (qs_seq),
    .qs_hdgst          (qs_hdgst),
    .qs_ddgst          (qs_ddgst),
    .qs_enable         (qs_enable),
    .sg_valid          (sg_valid),
    .sg_ready          (sg_ready),
    .sg_index          (sg_index),
    .sg_word           (sg_word),
    .cs_valid          (cs_valid),
    .cs_ready          (cs_ready),
    .cs_slot           (cs_slot),
    .cs_head           (cs_head),
    .cs_length         (cs_length),
    .cs_generation     (cs_generation),
    .td_valid          (td_valid),
    .td_ready          (td_ready),
    .td_slot           (td_slot),
    .td_done           (td_done),
    .slot_mark         (slot_mark),
    .slot_mark_teardown (slot_mark_teardown),
    .slot_mark_queue   (slot_mark_queue),
    .ev_ig_valid       (ev_ig_valid),
    .ev_ig_data        (ev_ig_data),
    .ev_lookup_valid   (ev_lookup_valid),
    .ev_lookup_data    (ev_lookup_data),
    .ev_write_valid    (ev_write_valid),
    .ev_write_data     (ev_write_data),
    .cnt_event_dropped (cnt_event_dropped)
  );

  ddp_regs u_regs (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .init_done                (init_done),
    .cnt_pdu_placed           (cnt_pdu_placed),
    .cnt_pdu_not_placed       (cnt_pdu_not_placed),
    .cnt_header_error         (cnt_header_error),
    .cnt_data_digest_error    (cnt_data_digest_error),
    .cnt_sequence_gap         (cnt_sequence_gap),
    .cnt_resync_request       (cnt_resync_request),
    .cnt_confirmation_dropped (cnt_confirmation_dropped),
    .cnt_write_error          (cnt_write_error),
    .cnt_event_dropped        (cnt_event_dropped),
    .cnt_beat_dropped         (cnt_beat_dropped),
    .cnt_bytes_placed         (cnt_bytes_placed),
    .cfg_burst_max            (cfg_burst_max),
    .cfg_place_enable         (cfg_place_enable),
    .access_request           (access_request),
    .access_address           (access_address),
    .access_write             (access_write),
    .access_data              (access_data),
    .access_acknowledge       (access_acknowledge),
    .access_answer            (access_answer),
    .core_ready               (core_ready)
  );

  ddp_ring_stop u_ring_stop (
    .clk                (ring_clk),
    .rst_n              (ring_reset_n),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_id            (ring_id),
    .access_request     (access_request),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_data        (access_data),
    .access_acknowledge (access_acknowledge),
    .access_answer      (access_answer),
    .core_ready         (core_ready)
  );

  // Chains are stitched by the flow, and scan_mode has no use before then
  assign scan_out = 16'd0;

endmodule
