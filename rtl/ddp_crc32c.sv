// Data digest

module ddp_crc32c
  import ddp_ingress_pkg::*;
(
  input  logic [255:0] current_bytes,
  input  logic [255:0] next_bytes,
  output logic [31:0]  sum_current,
  output logic [31:0]  sum_wrapped,

  input  logic [31:0]  partial_in,
  input  logic [31:0]  sums_current,
  input  logic [31:0]  sums_wrapped,
  input  logic         combine_wrap,
  output logic [31:0]  partial_out,

  input  logic [31:0]  final_value,
  input  logic [4:0]   final_window,
  output logic         final_good
);

  // Reduce each part to a window value. For a range that wraps, the current
  // part is advanced here already, which the advance of the partial digest
  // allows because both are linear. The advance is folded into the current
  // part's own reduction, to keep two trees out of series.
  assign sum_current = crc_window(current_bytes);
  assign sum_wrapped = crc_window_advanced(current_bytes) ^ crc_window(next_bytes);

  // Only this combine sits in the per-queue loop
  assign partial_out = combine_wrap ? (crc_advance_window(partial_in) ^ sums_wrapped)
                                    : (partial_in ^ sums_current);

  assign final_good = final_value == CRC_RESIDUE_TABLE[32*final_window +: 32];

endmodule
