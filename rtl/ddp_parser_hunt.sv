// Resync candidate search

module ddp_parser_hunt
  import ddp_ingress_pkg::*;
(
  input  logic [255:0]     data,
  input  logic [5:0]       bytes,
  output candidate_t [3:0] candidates,
  output logic             clear,
  output logic             zero,
  output logic             across
);

  logic [511:0] data_wide;
  logic [63:0]  lane_in;
  logic [31:0]  fits_24;
  logic [31:0]  fits_28;
  logic [31:0]  common_ok;
  logic [31:0]  has_flags;
  logic [31:0]  flag_0;
  logic [31:0]  flag_1;
  logic [31:0]  pdo_24;
  logic [31:0]  pdo_28;
  logic [31:0]  length_24;
  logic [31:0]  length_28;
  logic [31:0]  length_32;
  logic [3:0]   lane_zero;
  logic [31:0]  runs_past;

  // Pad the beat, so that every offset reads whole fields
  assign data_wide = {256'd0, data};

  // Flag the lanes that hold bytes of the beat
  for (genvar lane = 0; lane < 64; lane++) begin : g_lane
    if (lane < 32) begin : g_beat
      assign lane_in[lane] = 6'(lane) < bytes;
    end else begin : g_past
      assign lane_in[lane] = 1'b0;
    end
  end

  // Check every header field except the digest at each offset of the beat,
  // where the field lies wholly in the beat. A header that runs past the
  // beat is finished in the queue's next beats. The lanes past the byte
  // count hold no stream bytes, so no start is taken there. The checks that
  // depend on the queue's digest settings are kept for both settings,
  // because those settings are only known once the queue state is read.
  for (genvar offset = 0; offset < 32; offset++) begin : g_offset
    logic [7:0]  pdu_type;
    logic [1:0]  flags;
    logic [7:0]  hlen;
    logic [7:0]  pdo;
    logic [31:0] plen;
    logic [31:0] datal;
    logic        has_pdo;
    logic        has_lengths;

    assign pdu_type = data_wide[8*offset +: 8];
    assign flags    = data_wide[8*(offset+1) +: 2];
    assign hlen     = data_wide[8*(offset+2) +: 8];
    assign pdo      = data_wide[8*(offset+3) +: 8];
    assign plen     = data_wide[8*(offset+4) +: 32];
    assign datal    = data_wide[8*(offset+16) +: 32];

    assign has_pdo     = lane_in[offset+3];
    assign has_lengths = lane_in[offset+19];

    assign common_ok[offset] = lane_in[offset] && (pdu_type == TYPE_C2H_DATA)
                             && (!lane_in[offset+2] || (hlen == 8'd24))
                             && (!lane_in[offset+7] || (plen[31:24] == 8'd0))
                             && (!has_lengths || ((datal[31:24] == 8'd0) && (datal[23:0] != 24'd0)));

    assign fits_24[offset]   = lane_in[offset+23];
    assign fits_28[offset]   = lane_in[offset+27];
    assign has_flags[offset] = lane_in[offset+1];
    assign flag_0[offset]    = flags[0];
    assign flag_1[offset]    = flags[1];
    assign pdo_24[offset]    = !has_pdo || (pdo == 8'd24);
    assign pdo_28[offset]    = !has_pdo || (pdo == 8'd28);
    assign length_24[offset] = !has_lengths || sum_equals({1'b0, plen[23:0]}, ~{1'b0, datal[23:0]}, 1'b1, 25'd24);
    assign length_28[offset] = !has_lengths || sum_equals({1'b0, plen[23:0]}, ~{1'b0, datal[23:0]}, 1'b1, 25'd28);
    assign length_32[offset] = !has_lengths || sum_equals({1'b0, plen[23:0]}, ~{1'b0, datal[23:0]}, 1'b1, 25'd32);
  end

  // Take the lowest offset for each digest setting. The offsets are paired
  // in a tree of kept levels, so that the length checks of the low offsets,
  // which come last, pass only the tree's selects on their way out.
  for (genvar setting = 0; setting < 4; setting++) begin : g_setting
    localparam bit HEADER_DIGEST = (setting / 2) == 1;
    localparam bit DATA_DIGEST   = (setting % 2) == 1;

    logic [31:0]           hit;
    logic [31:0]           flags_ok;
    (* keep *) logic [15:0] any_1;
    (* keep *) logic [7:0]  any_2;
    (* keep *) logic [3:0]  any_3;
    (* keep *) logic [1:0]  any_4;
    logic [15:0]           position_1;
    (* keep *) logic [15:0] position_2;
    (* keep *) logic [11:0] position_3;
    (* keep *) logic [7:0]  position_4;
    logic [4:0]            position_5;

    assign flags_ok = ~has_flags | ~((flag_0 ^ {32{HEADER_DIGEST}}) | (flag_1 ^ {32{DATA_DIGEST}}));

    if (HEADER_DIGEST && DATA_DIGEST) begin : g_both
      assign hit = common_ok & pdo_28 & flags_ok & length_32;
    end else if (HEADER_DIGEST) begin : g_header
      assign hit = common_ok & pdo_28 & flags_ok & length_28;
    end else if (DATA_DIGEST) begin : g_data
      assign hit = common_ok & pdo_24 & flags_ok & length_28;
    end else begin : g_none
      assign hit = common_ok & pdo_24 & flags_ok & length_24;
    end

    // Each node holds whether any offset below it hits and the low bits of
    // the lowest one
    for (genvar node = 0; node < 16; node++) begin : g_level_1
      assign any_1[node]      = hit[2*node] | hit[2*node+1];
      assign position_1[node] = !hit[2*node];
    end

    for (genvar node = 0; node < 8; node++) begin : g_level_2
      assign any_2[node]             = any_1[2*node] | any_1[2*node+1];
      assign position_2[2*node +: 2] = any_1[2*node] ? {1'b0, position_1[2*node]} : {1'b1, position_1[2*node+1]};
    end

    for (genvar node = 0; node < 4; node++) begin : g_level_3
      assign any_3[node]             = any_2[2*node] | any_2[2*node+1];
      assign position_3[3*node +: 3] = any_2[2*node] ? {1'b0, position_2[4*node +: 2]}
                                                     : {1'b1, position_2[4*node+2 +: 2]};
    end

    for (genvar node = 0; node < 2; node++) begin : g_level_4
      assign any_4[node]             = any_3[2*node] | any_3[2*node+1];
      assign position_4[4*node +: 4] = any_3[2*node] ? {1'b0, position_3[6*node +: 3]}
                                                     : {1'b1, position_3[6*node+3 +: 3]};
    end

    assign position_5 = any_4[0] ? {1'b0, position_4[3:0]} : {1'b1, position_4[7:4]};

    // A header that runs past the beat starts after every whole one, so the
    // lowest hit is whole when any whole offset hits
    assign candidates[setting].any    = any_4[0] | any_4[1];
    assign candidates[setting].whole  = |(hit & (HEADER_DIGEST ? fits_28 : fits_24));
    assign candidates[setting].offset = position_5;

    assign lane_zero[setting] = !(any_4[0] | any_4[1]) || (hit[0] && (HEADER_DIGEST ? fits_28[0] : fits_24[0]));
  end

  // Flag a beat with no start that passes the checks common to every digest
  // setting, and one whose first candidate for every digest setting is
  // absent or a whole header at lane 0
  assign clear = ~|common_ok;
  assign zero  = &lane_zero;

  // Flag a beat that may hold a candidate running past it, from the common
  // checks and the header size its flags allow. It is a superset of the
  // exact flag and is kept off the length checks, because it joins the
  // take decision from the arriving beat.
  assign runs_past = common_ok & (~fits_24 | (~fits_28 & (~has_flags | flag_0)));
  assign across    = |runs_past;

endmodule
