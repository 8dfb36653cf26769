// Data digest

module ddp_crc32c
  import ddp_ingress_pkg::*;
(
  input  logic [255:0] current_bytes,
  input  logic [255:0] next_bytes,
  output logic [31:0]  sum_current,
  output logic [31:0]  sum_wrapped,

  input  logic         partial_new,
  input  logic [2:0]   partial_select,
  input  logic [95:0]  partial_from,
  input  logic [31:0]  sums_current,
  input  logic [31:0]  sums_wrapped,
  input  logic         combine_wrap,
  output logic [31:0]  partial_out,

  input  logic [31:0]  final_value,
  input  logic [4:0]   final_window,
  output logic         final_good
);

  logic [31:0] partial_plain;
  logic [31:0] partial_advanced;

  // Reduce each part to a window value. For a range that wraps, the current
  // part is advanced here already, which the advance of the partial digest
  // allows because both are linear. The advance is folded into the current
  // part's own reduction, to keep two trees out of series.
  assign sum_current = crc_window(current_bytes);
  assign sum_wrapped = crc_window_advanced(current_bytes) ^ crc_window(next_bytes);

  // Only this combine sits in the per-queue loop. Each source of the partial
  // digest is advanced on its own and the one-hot select comes after, which
  // the linear advance allows, so that the select and its fanout stay ahead
  // of the reduction. A new digest starts from the window start value.
  always_comb begin
    partial_plain    = partial_new ? CRC_DATA_START : 32'd0;
    partial_advanced = partial_new ? crc_advance_window(CRC_DATA_START) : 32'd0;
    for (int source = 0; source < 3; source++) begin
      partial_plain    = partial_plain | (partial_from[32*source +: 32] & {32{partial_select[source]}});
      partial_advanced = partial_advanced
                       | (crc_advance_window(partial_from[32*source +: 32]) & {32{partial_select[source]}});
    end
  end

  assign partial_out = combine_wrap ? (partial_advanced ^ sums_wrapped) : (partial_plain ^ sums_current);

  assign final_good = final_value == CRC_RESIDUE_TABLE[32*final_window +: 32];

endmodule
