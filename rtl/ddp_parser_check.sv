// Header digest check and pass result

module ddp_parser_check
  import ddp_ingress_pkg::*;
(
  input  rotate_t     rotated,
  input  logic [31:0] check_in,
  output logic        digest_match,
  output check_t      result_pass,
  output check_t      result_fail
);

  logic [31:0] pass_value;
  logic [31:0] carried;
  logic [31:0] check_value;
  logic        header_digest;
  logic [24:0] c2h_length;
  logic        c2h_good;
  logic        other_good;
  logic        fields_ok;
  logic        completes;
  logic        data_digest;
  logic [5:0]  tail_low;
  logic [5:0]  post_count;
  logic [5:0]  pre_end;
  logic [63:0] pre_below;
  logic [31:0] post_below;
  check_t      common;

  // Add the partial digests, which hold the received digest. The value
  // carried in from an earlier pass is folded into the constant of the
  // compare rather than into the sum.
  assign pass_value   = rotated.digest_partial[31:0] ^ rotated.digest_partial[63:32] ^ rotated.digest_partial[95:64]
                      ^ rotated.digest_partial[127:96];
  assign carried      = rotated.check_first ? 32'd0 : check_in;
  assign check_value  = pass_value ^ carried;
  assign digest_match = pass_value == (CRC_HEADER_GOOD ^ carried);

  // Whole-header checks other than the digest
  assign header_digest = rotated.state_base.header_digest;
  assign c2h_length    = 25'd24 + (header_digest ? 25'd4 : 25'd0) + (rotated.state_base.data_digest ? 25'd4 : 25'd0);
  assign c2h_good      = rotated.bytes_ok
                       && (rotated.datal != 24'd0)
                       && sum_equals({1'b0, rotated.plen}, ~{1'b0, rotated.datal}, 1'b1, c2h_length);
  assign other_good    = rotated.bytes_ok && (rotated.plen >= {16'd0, rotated.hlen});
  assign fields_ok     = (rotated.c2h ? c2h_good : other_good)
                       && (!rotated.hunt_header || rotated.c2h);
  assign completes     = rotated.header_pass && rotated.complete;

  // Digest window after a completed header
  assign data_digest = rotated.state_base.data_digest;
  assign tail_low    = rotated.datal[5:0] + (data_digest ? 6'd4 : 6'd0);
  assign post_count  = rotated.tail_ends ? tail_low : rotated.rest[5:0];

  // Data digest range, rotated so that its first byte lands on its window
  // lane and split where the window ends
  assign pre_end    = {1'b0, rotated.digest_window} + rotated.digest_count;
  assign pre_below  = ~(64'hFFFFFFFFFFFFFFFF << pre_end);
  assign post_below = ~(32'hFFFFFFFF << post_count);

  // Everything that does not depend on the digest
  always_comb begin
    common                   = '0;
    common.state             = rotated.state_open;
    common.saved_context     = rotated.saved_context;
    common.saved_context.crc = check_value;
    common.crc_from_data     = rotated.crc_from_data;
    common.abort_pdu         = rotated.abort_pdu;
    common.cid               = rotated.cid;
    common.datao             = rotated.datao;
    common.datal             = rotated.datal;
    if (rotated.digest_post) begin
      common.digest_final   = rotated.tail_ends;
      common.digest_current = post_below;
      common.digest_next    = 32'd0;
      common.digest_wrap    = 1'b0;
      common.digest_end     = post_count[4:0];
    end else begin
      common.digest_final   = rotated.digest_final_pre;
      common.digest_current = (32'hFFFFFFFF << rotated.digest_window) & pre_below[31:0];
      common.digest_next    = pre_below[63:32];
      common.digest_wrap    = pre_end[5];
      common.digest_end     = pre_end[4:0];
    end
    common.event_cid    = rotated.event_cid;
    common.event_datao  = rotated.event_datao;
    common.request_seq  = rotated.request_seq;
    common.confirm_drop = rotated.confirm_drop;
  end

  // Decide the header for either digest outcome; the compare selects late
  for (genvar outcome = 0; outcome < 2; outcome++) begin : g_outcome
    logic   accept;
    logic   places;
    logic   post_digest;
    check_t decided;

    assign accept      = fields_ok && ((outcome == 1) || !rotated.digest_needed);
    assign places      = completes && accept && rotated.c2h && !rotated.hunt_header
                       && (rotated.state_base.sync == SYNC_IN);
    assign post_digest = rotated.digest_post && accept;

    always_comb begin
      decided = common;
      if (completes) begin
        if (accept) begin
          decided.state = rotated.state_post;
        end else begin
          decided.state.sync = SYNC_HUNT;
        end
      end
      decided.header_accept = places;
      decided.push          = rotated.abort_pdu || places || rotated.pre_push;
      if (places) begin
        decided.lane    = rotated.post_lane;
        decided.count   = rotated.post_count;
        decided.pdu_end = rotated.post_end;
      end else begin
        decided.lane    = rotated.pre_lane;
        decided.count   = rotated.pre_count;
        decided.pdu_end = rotated.pre_end;
      end
      decided.digest_valid = rotated.digest_pre || post_digest;
      decided.digest_new   = post_digest;
      decided.request      = completes && rotated.hunt_header && accept;
      decided.header_error = completes && !accept && !rotated.hunt_header;
    end
  end

  assign result_fail = g_outcome[0].decided;
  assign result_pass = g_outcome[1].decided;

endmodule
