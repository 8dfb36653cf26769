// Placement stand-in for the control bench

module ddp_placement #(
  parameter int TRACKER_ENTRIES = 64,
  parameter int CREDITS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ig_valid,
  input  logic [4:0]   ig_queue,
  input  logic [255:0] ig_data,
  input  logic [4:0]   ig_lane,
  input  logic [5:0]   ig_count,
  input  logic         ig_hdr,
  input  logic [15:0]  ig_cid,
  input  logic [31:0]  ig_datao,
  input  logic [23:0]  ig_datal,
  input  logic         ig_pdu_end,
  input  logic         ig_abort,
  input  logic         ig_credit,
  input  logic [5:0]   ig_ahead_valid,
  input  logic [29:0]  ig_ahead_queue,
  output logic         be_credit,
  output logic         be_backlog,

  input  logic         sg_valid,
  output logic         sg_ready,
  input  logic [10:0]  sg_index,
  input  logic [123:0] sg_word,
  input  logic         cs_valid,
  output logic         cs_ready,
  input  logic [10:0]  cs_slot,
  input  logic [10:0]  cs_head,
  input  logic [23:0]  cs_length,
  input  logic [3:0]   cs_generation,
  input  logic         td_valid,
  output logic         td_ready,
  input  logic [10:0]  td_slot,
  output logic         td_done,
  input  logic         slot_mark,
  input  logic         slot_mark_teardown,
  input  logic [4:0]   slot_mark_queue,
  output logic         init_done,

  output logic         ev_lookup_valid,
  output logic [63:0]  ev_lookup_data,
  output logic         ev_write_valid,
  output logic [63:0]  ev_write_data,
  output logic         cnt_pdu_placed,
  output logic         cnt_pdu_not_placed,
  output logic         cnt_write_error,
  output logic [5:0]   cnt_bytes_placed,
  input  logic [3:0]   cfg_burst_max,
  input  logic         cfg_place_enable,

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
  input  logic [1:0]   axi_bresp
);

  localparam int INIT_CYCLES = 2048;

  // Driven by the bench through the hierarchy
  logic        drive_sg_ready = 1'b0;
  logic        drive_cs_ready = 1'b0;
  logic        drive_td_ready = 1'b0;
  logic        drive_td_done = 1'b0;
  logic        drive_lookup_valid = 1'b0;
  logic [63:0] drive_lookup_data = 64'd0;
  logic        drive_write_valid = 1'b0;
  logic [63:0] drive_write_data = 64'd0;
  logic [2:0]  drive_counts = 3'd0;
  logic [5:0]  drive_bytes = 6'd0;

  // Write the command table empty after each reset
  logic [11:0] init_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= 12'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 12'd1;
      init_done <= (init_count == 12'(INIT_CYCLES - 1));
    end
  end

  assign be_credit = 1'b0;
  assign be_backlog = 1'b0;
  assign sg_ready = drive_sg_ready;
  assign cs_ready = drive_cs_ready;
  assign td_ready = drive_td_ready;
  assign td_done = drive_td_done;

  assign ev_lookup_valid = drive_lookup_valid;
  assign ev_lookup_data = drive_lookup_data;
  assign ev_write_valid = drive_write_valid;
  assign ev_write_data = drive_write_data;
  assign cnt_pdu_placed = drive_counts[0];
  assign cnt_pdu_not_placed = drive_counts[1];
  assign cnt_write_error = drive_counts[2];
  assign cnt_bytes_placed = drive_bytes;

  assign axi_awvalid = 1'b0;
  assign axi_awaddr = 64'd0;
  assign axi_awlen = 8'd0;
  assign axi_awid = 7'd0;
  assign axi_wvalid = 1'b0;
  assign axi_wdata = 256'd0;
  assign axi_wstrb = 32'd0;
  assign axi_wlast = 1'b0;
  assign axi_bready = 1'b0;

endmodule
