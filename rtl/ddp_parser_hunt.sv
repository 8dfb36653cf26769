// Resync candidate search

module ddp_parser_hunt
  import ddp_ingress_pkg::*;
(
  input  logic [223:0] data,
  input  logic [5:0]   bytes,
  output logic [89:0]  partial
);

  // Check every header field except the digest at each offset. The checks
  // that depend on the queue's digest settings are kept for both settings,
  // because those settings are only known once the queue state is read.
  for (genvar offset = 0; offset < 9; offset++) begin : g_offset
    logic [7:0]  pdu_type;
    logic [1:0]  flags;
    logic [7:0]  hlen;
    logic [7:0]  pdo;
    logic [31:0] plen;
    logic [31:0] datal;
    logic        common_ok;

    assign pdu_type = data[8*offset +: 8];
    assign flags    = data[8*(offset+1) +: 2];
    assign hlen     = data[8*(offset+2) +: 8];
    assign pdo      = data[8*(offset+3) +: 8];
    assign plen     = data[8*(offset+4) +: 32];
    assign datal    = data[8*(offset+16) +: 32];

    assign common_ok = (pdu_type == TYPE_C2H_DATA)
                     && (hlen == 8'd24)
                     && (plen[31:24] == 8'd0)
                     && (datal[31:24] == 8'd0)
                     && (datal[23:0] != 24'd0);

    assign partial[10*offset + 0] = common_ok;
    assign partial[10*offset + 1] = 7'(offset + 24) <= {1'b0, bytes};
    assign partial[10*offset + 2] = 7'(offset + 28) <= {1'b0, bytes};
    assign partial[10*offset + 3] = pdo == 8'd24;
    assign partial[10*offset + 4] = pdo == 8'd28;
    assign partial[10*offset + 5] = flags[0];
    assign partial[10*offset + 6] = flags[1];
    assign partial[10*offset + 7] = sum_equals({1'b0, plen[23:0]}, ~{1'b0, datal[23:0]}, 1'b1, 25'd24);
    assign partial[10*offset + 8] = sum_equals({1'b0, plen[23:0]}, ~{1'b0, datal[23:0]}, 1'b1, 25'd28);
    assign partial[10*offset + 9] = sum_equals({1'b0, plen[23:0]}, ~{1'b0, datal[23:0]}, 1'b1, 25'd32);
  end

endmodule
