// Header digest partial sums

module ddp_crc32c_header
  import ddp_ingress_pkg::*;
(
  input  logic [191:0] header_bytes,
  output logic [95:0]  partial_sums
);

  // Header bytes 0 to 23 sit at the end of a zero window, so the window
  // register equals their own CRC from zero. The CRC is linear, so each
  // third of the header is reduced on its own and the check stage adds the
  // three and the received digest.
  for (genvar part = 0; part < 3; part++) begin : g_part
    logic [191:0] part_bytes;

    assign part_bytes                  = header_bytes & (192'({64{1'b1}}) << (64 * part));
    assign partial_sums[32*part +: 32] = crc_window({part_bytes, 64'd0});
  end

endmodule
