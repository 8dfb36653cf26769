// Data digest

module ddp_crc32c
  import ddp_ingress_pkg::*;
(
  input  logic [255:0] current_bytes,
  input  logic [255:0] next_bytes,
  output logic [31:0]  sum_current,
  output logic [31:0]  sum_wrapped,

  input  logic [95:0]  partial_from,
  input  logic [31:0]  partial_held,
  input  logic [3:0]   combine_select,
  input  logic         combine_wrap,
  input  logic [3:0]   take_plain,
  input  logic [3:0]   take_wrapped,
  input  logic [2:0]   take_raw,
  input  logic         take_held,
  input  logic [31:0]  sums_current,
  input  logic [31:0]  sums_wrapped,
  output logic [31:0]  partial_out,
  output logic [31:0]  partial_next,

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

  // Only this combine sits in the per-queue loop. Each source of the partial
  // digest, and the start value of a new digest, is combined with the sums on
  // its own, and a flat one-hot select picks the result, which the linear
  // advance allows. For the context the select also covers a source passed
  // on unchanged and the value the context holds, so that its next value
  // needs no select after the combine.
  always_comb begin
    partial_out  = '0;
    partial_next = take_held ? partial_held : 32'd0;
    for (int source = 0; source < 4; source++) begin
      logic [31:0] value;
      logic [31:0] plain;
      logic [31:0] wrapped;
      value        = (source == 3) ? CRC_DATA_START : partial_from[32*source +: 32];
      plain        = value ^ sums_current;
      wrapped      = crc_advance_window(value) ^ sums_wrapped;
      partial_out  = partial_out | ((combine_wrap ? wrapped : plain) & {32{combine_select[source]}});
      partial_next = partial_next | (plain & {32{take_plain[source]}}) | (wrapped & {32{take_wrapped[source]}});
      if (source < 3) begin
        partial_next = partial_next | (value & {32{take_raw[source]}});
      end
    end
  end

  assign final_good = final_value == CRC_RESIDUE_TABLE[32*final_window +: 32];

endmodule
