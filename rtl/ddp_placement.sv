// Placement group

module ddp_placement #(
  parameter int TRACKER_ENTRIES = 64,
  parameter int CREDITS = 12
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          ig_valid,
  input  logic [4:0]    ig_queue,
  input  logic [255:0]  ig_data,
  input  logic [4:0]    ig_lane,
  input  logic [5:0]    ig_count,
  input  logic          ig_hdr,
  input  logic [15:0]   ig_cid,
  input  logic [31:0]   ig_datao,
  input  logic [23:0]   ig_datal,
  input  logic          ig_pdu_end,
  input  logic          ig_abort,
  input  logic          ig_credit,
  input  logic [5:0]    ig_ahead_valid,
  input  logic [29:0]   ig_ahead_queue,
  output logic          be_credit,
  output logic          be_backlog,

  input  logic          sg_valid,
  output logic          sg_ready,
  input  logic [10:0]   sg_index,
  input  logic [123:0]  sg_word,
  input  logic          cs_valid,
  output logic          cs_ready,
  input  logic [10:0]   cs_slot,
  input  logic [10:0]   cs_head,
  input  logic [23:0]   cs_length,
  input  logic [3:0]    cs_generation,
  input  logic          td_valid,
  output logic          td_ready,
  input  logic [10:0]   td_slot,
  output logic          td_done,
  input  logic          slot_mark,
  input  logic          slot_mark_teardown,
  input  logic [4:0]    slot_mark_queue,
  output logic          init_done,
  output logic          ev_lookup_valid,
  output logic [63:0]   ev_lookup_data,
  output logic          ev_write_valid,
  output logic [63:0]   ev_write_data,
  output logic          cnt_pdu_placed,
  output logic          cnt_pdu_not_placed,
  output logic          cnt_write_error,
  output logic [5:0]    cnt_bytes_placed,
  input  logic [3:0]    cfg_burst_max,
  input  logic          cfg_place_enable,

  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [63:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic [6:0]    axi_awid,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [255:0]  axi_wdata,
  output logic [31:0]   axi_wstrb,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [6:0]    axi_bid,
  input  logic [1:0]    axi_bresp
);

  logic          pc_valid;
  logic          pc_ready;
  logic [4:0]    pc_queue;
  logic [10:0]   pc_slot;
  logic [3:0]    pc_generation;
  logic [63:0]   pc_addr;
  logic [255:0]  pc_data;
  logic [4:0]    pc_lane;
  logic [5:0]    pc_count;
  logic          pc_first;
  logic          pc_stop;
  logic          pc_more;
  logic          td_check;
  logic [10:0]   td_check_slot;
  logic          td_slot_busy;

  ddp_sge_walker #(
    .CREDITS (CREDITS)
  ) u_walker (
    .clk                (clk),
    .rst_n              (rst_n),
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
    .cnt_pdu_placed     (cnt_pdu_placed),
    .cnt_pdu_not_placed (cnt_pdu_not_placed),
    .cfg_place_enable   (cfg_place_enable),
    .pc_valid           (pc_valid),
    .pc_ready           (pc_ready),
    .pc_queue           (pc_queue),
    .pc_slot            (pc_slot),
    .pc_generation      (pc_generation),
    .pc_addr            (pc_addr),
    .pc_data            (pc_data),
    .pc_lane            (pc_lane),
    .pc_count           (pc_count),
    .pc_first           (pc_first),
    .pc_stop            (pc_stop),
    .pc_more            (pc_more),
    .td_check           (td_check),
    .td_check_slot      (td_check_slot),
    .td_slot_busy       (td_slot_busy)
  );

  ddp_writer #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_writer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .init_done        (init_done),
    .cfg_burst_max    (cfg_burst_max),
    .pc_valid         (pc_valid),
    .pc_ready         (pc_ready),
    .pc_queue         (pc_queue),
    .pc_slot          (pc_slot),
    .pc_generation    (pc_generation),
    .pc_addr          (pc_addr),
    .pc_data          (pc_data),
    .pc_lane          (pc_lane),
    .pc_count         (pc_count),
    .pc_first         (pc_first),
    .pc_stop          (pc_stop),
    .pc_more          (pc_more),
    .td_check         (td_check),
    .td_check_slot    (td_check_slot),
    .td_slot_busy     (td_slot_busy),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awid         (axi_awid),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .ev_write_valid   (ev_write_valid),
    .ev_write_data    (ev_write_data),
    .cnt_write_error  (cnt_write_error),
    .cnt_bytes_placed (cnt_bytes_placed)
  );

endmodule
