// Header digest partial sums

module ddp_crc32c_header
  import ddp_ingress_pkg::*;
(
  input  logic [191:0] header_bytes,
  input  logic [31:0]  digest_received,
  output logic [127:0] partial_sums
);

  // Header bytes 0 to 23 sit at the end of a zero window, so the window
  // register equals their own CRC from zero. The CRC is linear, so the header
  // is reduced in four parts and the check stage adds them. The parts are cut
  // at bytes 5, 11 and 18, where no sum bit takes more than 32 input bits,
  // so that every tree has five levels. The received digest joins the last
  // part, which has room for it.
  localparam logic [39:0] PART_START = {8'd24, 8'd18, 8'd11, 8'd5, 8'd0};

  for (genvar part = 0; part < 4; part++) begin : g_part
    localparam int FIRST = PART_START[8*part +: 8];
    localparam int LAST  = PART_START[8*(part+1) +: 8];

    logic [191:0] part_bytes;
    logic [31:0]  part_sum;

    assign part_bytes = header_bytes & (192'({(8 * (LAST - FIRST)){1'b1}}) << (8 * FIRST));
    assign part_sum   = crc_window({part_bytes, 64'd0});

    if (part == 3) begin : g_received
      assign partial_sums[32*part +: 32] = part_sum ^ digest_received;
    end else begin : g_plain
      assign partial_sums[32*part +: 32] = part_sum;
    end
  end

endmodule
