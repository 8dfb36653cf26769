// Header rotate and field merge

module ddp_parser_rotate
  import ddp_ingress_pkg::*;
(
  input  pass_t        pass,
  input  logic [4:0]   start_lane,
  input  candidate_t   candidate,
  input  queue_state_t state_in,
  input  logic [4:0]   window_in,
  input  locate_t      locate,
  input  logic [63:0]  fine_select,
  input  logic [63:0]  coarse_select,
  input  context_t     context_in,
  input  logic         split_pending,
  input  logic         split_served,
  input  logic         replay_due,
  input  logic         squash,
  input  logic         convert,
  input  logic         retrack,
  output rotate_t      result
);

  logic         header_digest;
  logic         data_digest;
  logic [255:0] beat;
  logic [31:0]  header_select;
  logic [255:0] fine;
  logic [255:0] turned;
  logic [7:0]   header_byte [28];
  logic [7:0]   length_byte [6];
  logic [31:0]  lane_is_24;
  logic [31:0]  lane_is_28;
  logic [31:0]  lane_at_least_8;
  logic [31:0]  lane_is_zero;
  logic [31:0]  lane_bit_0;
  logic [31:0]  lane_bit_1;
  logic         flags_match;
  logic         hlen_fits;
  logic         pdo_fits;
  logic         plen_top_zero;
  logic         datal_top_zero;
  logic         c2h;
  logic         complete;
  logic [27:0]  in_pass;
  logic [27:0]  present;

  logic [23:0]  plen_stored;
  logic [23:0]  plen;
  logic [15:0]  cid;
  logic [31:0]  datao;
  logic [23:0]  datal;
  logic [7:0]   hlen;
  logic         ok;

  logic [4:0]   header_end;
  logic [6:0]   rest;
  logic         datal_small;
  logic         plen_small;
  logic         tail_room;
  logic         data_ends;
  logic         tail_ends;
  logic         skip_ends;
  logic [6:0]   compare_a [7];
  logic [6:0]   compare_b [7];
  logic [6:0]   count_above;
  logic [8:0]   datal_low;
  logic [8:0]   plen_low;
  logic [23:0]  datal_less;
  logic [23:0]  plen_less;
  logic         late_split;
  logic [4:0]   late_lane;
  logic [4:0]   lane_base_c2h;
  logic [4:0]   lane_base_other;
  (* keep *) logic [4:0] lane_datal_new;
  (* keep *) logic [4:0] lane_datal_kept;
  (* keep *) logic [4:0] lane_plen_new;
  (* keep *) logic [4:0] lane_plen_kept;
  logic [5:0]   tail_low;
  logic [8:0]   tail_left;
  logic [5:0]   post_count;
  logic         gap;
  logic         speculate;
  logic         remain_ahead;
  logic         remain_now;
  logic [6:0]   remain_span;
  logic [1:0]   sync_header;

  logic         beat_ok;
  logic         header_pass;
  logic         hunt_header;
  logic         confirm_match;
  logic         gap_replay;
  logic         remainder;
  logic [4:0]   remainder_lane;
  logic [31:0]  request_seq;
  logic         pre_data;
  logic         post_range;
  logic         gap_abort;
  logic [191:0] digest_bytes;
  logic [31:0]  digest_received;
  logic [127:0] digest_partial;

  queue_state_t state_open;
  queue_state_t state_base;
  queue_state_t state_post;
  context_t     context_out;

  assign header_digest = state_in.header_digest;
  assign data_digest   = state_in.data_digest;

  // A C2HData header that ends at the end of its pass, or whose PDU runs past
  // the beat, leaves no remainder. The next pass of the queue may then go
  // ahead on the state that the header will have if it passes. The terms are
  // joined here rather than in the locate stage, to keep them off its longest
  // path.
  assign speculate = locate.complete && locate.header_c2h && (locate.sync_header != SYNC_HUNT) && !locate.gap
                   && (locate.reached_exact || locate.long_header) && !squash;

  // A C2HData header that may be followed by more bytes of its beat hands the
  // rest of the beat straight back to the locate stage, on the same terms.
  // The flag comes from registers alone, because the take decision uses it.
  assign remain_ahead = locate.complete && locate.header_c2h && (locate.sync_header != SYNC_HUNT) && !locate.gap
                      && !locate.reached_exact && !locate.long_header && !squash;

  // A pass that went ahead of a header which then failed is handled as after
  // a gap, except that it neither aborts a PDU nor counts as a gap. When its
  // first candidate is its own header at lane 0, the hunt would find that
  // header first, so the pass takes it as the hunt's candidate in place and
  // forwards the tracking state the header has if it passes. A retracked
  // pass went ahead of such a candidate, so its header is tracked behind it.
  assign gap         = locate.gap || (squash && !convert);
  assign sync_header = convert ? SYNC_HUNT : (retrack ? SYNC_TRACK : locate.sync_header);

  // Rotate the beat so that header byte p sits at window byte p
  assign beat          = pass.data;
  assign header_select = locate.header_select;

  // Rotate in two one-hot steps, by the low two bits of the header position
  // and then by the high three, so that each step is one AND-OR level rather
  // than a mux per bit. Every 16 bits of the first step and every 32 bits of
  // the second take their selects from their own copy, to spare the selects
  // a buffer tree.
  always_comb begin
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      fine[bit_index] = 1'b0;
      for (int step = 0; step < 4; step++) begin
        fine[bit_index] = fine[bit_index]
                        | (beat[(bit_index + 8 * step) % 256] & fine_select[4 * (bit_index / 16) + step]);
      end
    end
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      turned[bit_index] = 1'b0;
      for (int step = 0; step < 8; step++) begin
        turned[bit_index] = turned[bit_index]
                          | (fine[(bit_index + 32 * step) % 256] & coarse_select[8 * (bit_index / 32) + step]);
      end
    end
  end

  // Pick the lane result for header byte p
  function automatic logic pick(input logic [31:0] lanes, input logic [31:0] start, input int position);
    logic picked;
    picked = 1'b0;
    for (int lane = 0; lane < 32; lane++) begin
      picked = picked | (lanes[(lane + position) % 32] & start[lane]);
    end
    return picked;
  endfunction

  // The locate stage has read the type byte and found whether the header completes
  assign c2h      = locate.header_c2h;
  assign complete = locate.complete;

  // Header bytes in this pass; an other-type header is 8 bytes long
  for (genvar position = 0; position < 28; position++) begin : g_position
    assign in_pass[position] = locate.header_in
                             && (7'(position) >= {2'b00, locate.header_done})
                             && (7'(position) < locate.header_reached);
    if (position < 8) begin : g_common
      assign present[position] = in_pass[position];
    end else if (position < 24) begin : g_c2h
      assign present[position] = in_pass[position] && c2h;
    end else begin : g_digest
      assign present[position] = in_pass[position] && c2h && header_digest;
    end
    assign header_byte[position] = turned[8*position +: 8];
  end

  // Read the length bytes with a one-hot select of their own, so that the
  // region decisions that depend on them need not wait for the rotation
  for (genvar index = 0; index < 6; index++) begin : g_length
    localparam int POSITION = (index < 3) ? (4 + index) : (13 + index);
    always_comb begin
      length_byte[index] = 8'h00;
      for (int lane = 0; lane < 32; lane++) begin
        length_byte[index] = length_byte[index]
                           | (beat[8*((lane + POSITION) % 32) +: 8] & {8{header_select[lane]}});
      end
    end
  end

  // Merge fields with the bytes kept from earlier passes. An open C2HData
  // header keeps DATAL in the parse state and PLEN in the context, other
  // types keep PLEN in the parse state and HLEN in the context. DATAL is only
  // used for C2HData, so its merge leaves out the type, which comes late.
  assign plen_stored  = c2h ? context_in.aux : state_in.count;
  assign plen[7:0]    = present[4] ? length_byte[0] : plen_stored[7:0];
  assign plen[15:8]   = present[5] ? length_byte[1] : plen_stored[15:8];
  assign plen[23:16]  = present[6] ? length_byte[2] : plen_stored[23:16];
  assign cid[7:0]     = present[8] ? header_byte[8] : context_in.cid[7:0];
  assign cid[15:8]    = present[9] ? header_byte[9] : context_in.cid[15:8];
  assign datao[7:0]   = present[12] ? header_byte[12] : context_in.datao[7:0];
  assign datao[15:8]  = present[13] ? header_byte[13] : context_in.datao[15:8];
  assign datao[23:16] = present[14] ? header_byte[14] : context_in.datao[23:16];
  assign datao[31:24] = present[15] ? header_byte[15] : context_in.datao[31:24];
  assign datal[7:0]   = in_pass[16] ? length_byte[3] : state_in.count[7:0];
  assign datal[15:8]  = in_pass[17] ? length_byte[4] : state_in.count[15:8];
  assign datal[23:16] = in_pass[18] ? length_byte[5] : state_in.count[23:16];
  assign hlen         = present[2] ? header_byte[2] : context_in.aux[7:0];

  // Check single bytes as they arrive. Every lane of the beat is compared,
  // and the one-hot header position picks the results, so that the checks
  // need not wait for the rotation.
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane_check
    assign lane_is_24[lane]      = beat[8*lane +: 8] == 8'd24;
    assign lane_is_28[lane]      = beat[8*lane +: 8] == 8'd28;
    assign lane_at_least_8[lane] = beat[8*lane +: 8] >= 8'd8;
    assign lane_is_zero[lane]    = beat[8*lane +: 8] == 8'd0;
    assign lane_bit_0[lane]      = beat[8*lane];
    assign lane_bit_1[lane]      = beat[8*lane + 1];
  end

  assign flags_match    = (pick(lane_bit_0, header_select, 1) == header_digest)
                        && (pick(lane_bit_1, header_select, 1) == data_digest);
  assign hlen_fits      = c2h ? pick(lane_is_24, header_select, 2) : pick(lane_at_least_8, header_select, 2);
  assign pdo_fits       = header_digest ? pick(lane_is_28, header_select, 3) : pick(lane_is_24, header_select, 3);
  assign plen_top_zero  = pick(lane_is_zero, header_select, 7);
  assign datal_top_zero = pick(lane_is_zero, header_select, 19);

  always_comb begin
    ok = (locate.header_done == 5'd0) || context_in.header_ok;
    if (present[1] && c2h) begin
      ok = ok && flags_match;
    end
    if (present[2]) begin
      ok = ok && hlen_fits;
    end
    if (present[3] && c2h) begin
      ok = ok && pdo_fits;
    end
    if (present[7]) begin
      ok = ok && plen_top_zero;
    end
    if (present[19]) begin
      ok = ok && datal_top_zero;
    end
  end

  // Regions after a completed header, as compares against lane limits that
  // the locate stage worked out; the check stage builds the state from them
  assign header_end  = c2h ? locate.end_c2h[4:0] : locate.end_other[4:0];
  assign rest        = c2h ? locate.rest_c2h : (locate.skip_limit - 7'd8);
  assign plen_small  = plen[23:7] == '0;
  assign tail_room   = locate.rest_c2h >= (data_digest ? 7'd4 : 7'd0);
  assign data_ends   = datal_small && !count_above[0];
  assign tail_ends   = tail_room && datal_small && !count_above[1];
  assign skip_ends   = plen_small && !count_above[3];

  assign late_split = complete && (c2h ? (tail_room && datal_small && count_above[5])
                                       : (plen_small && count_above[6]));

  // Add the lane of the remainder for each source of the low length byte,
  // the new header byte or the stored count, and pick by source last. The
  // sums are kept nets, so that synthesis leaves the selects after them.
  assign lane_base_c2h   = locate.end_c2h[4:0] + (data_digest ? 5'd4 : 5'd0);
  assign lane_base_other = locate.end_other[4:0] - 5'd8;
  assign lane_datal_new  = lane_base_c2h + length_byte[3][4:0];
  assign lane_datal_kept = lane_base_c2h + state_in.count[4:0];
  assign lane_plen_new   = lane_base_other + length_byte[0][4:0];
  assign lane_plen_kept  = lane_base_other + plen_stored[4:0];

  always_comb begin
    if (c2h) begin
      late_lane = in_pass[16] ? lane_datal_new : lane_datal_kept;
    end else begin
      late_lane = present[4] ? lane_plen_new : lane_plen_kept;
    end
  end

  // Compare the low length bits with the lane limits in trees of kept
  // levels, because the forwarded state waits on them and synthesis would
  // map them as ripple chains. Each compare flags a above b. Compares 2 and
  // 4 are the borrows of the low subtracts below, since rest[5:0] + 8 is the
  // skip limit for other types, and 5 and 6 find a late split.
  assign compare_a[0] = {1'b0, datal[5:0]};
  assign compare_b[0] = locate.rest_c2h;
  assign compare_a[1] = {1'b0, datal[5:0]};
  assign compare_b[1] = locate.tail_limit;
  assign compare_a[2] = {1'b0, locate.rest_c2h[5:0]};
  assign compare_b[2] = {1'b0, datal[5:0]};
  assign compare_a[3] = plen[6:0];
  assign compare_b[3] = locate.skip_limit;
  assign compare_a[4] = {1'b0, locate.skip_limit[5:0]};
  assign compare_b[4] = {1'b0, plen[5:0]};
  assign compare_a[5] = locate.tail_limit;
  assign compare_b[5] = {1'b0, datal[5:0]};
  assign compare_a[6] = locate.skip_limit;
  assign compare_b[6] = plen[6:0];

  for (genvar index = 0; index < 7; index++) begin : g_compare
    (* keep *) logic [7:0] level_1;
    (* keep *) logic [7:0] level_2;

    assign level_1 = join_pairs({1'b0, compare_a[index] & ~compare_b[index]},
                                {1'b1, ~(compare_a[index] ^ compare_b[index])});
    assign level_2 = join_pairs({4'd0, level_1[3:0]}, {4'hf, level_1[7:4]});

    assign count_above[index] = level_2[1] | (level_2[5] & level_2[0]);
  end

  // Flag the high length bits below each one that are all zero, in a prefix
  // OR of kept levels. A length below 64 is decremented in its high part
  // where the low subtract borrows, so the borrow joins in the last gate.
  (* keep *) logic [17:0] datal_nonzero_1;
  (* keep *) logic [17:0] datal_nonzero_2;
  (* keep *) logic [17:0] datal_nonzero_4;
  (* keep *) logic [17:0] datal_nonzero_8;
  (* keep *) logic [17:0] datal_nonzero_16;
  (* keep *) logic [17:0] plen_nonzero_1;
  (* keep *) logic [17:0] plen_nonzero_2;
  (* keep *) logic [17:0] plen_nonzero_4;
  (* keep *) logic [17:0] plen_nonzero_8;
  (* keep *) logic [17:0] plen_nonzero_16;

  assign datal_nonzero_1  = or_level(datal[23:6], 1);
  assign datal_nonzero_2  = or_level(datal_nonzero_1, 2);
  assign datal_nonzero_4  = or_level(datal_nonzero_2, 4);
  assign datal_nonzero_8  = or_level(datal_nonzero_4, 8);
  assign datal_nonzero_16 = or_level(datal_nonzero_8, 16);
  assign plen_nonzero_1   = or_level(plen[23:6], 1);
  assign plen_nonzero_2   = or_level(plen_nonzero_1, 2);
  assign plen_nonzero_4   = or_level(plen_nonzero_2, 4);
  assign plen_nonzero_8   = or_level(plen_nonzero_4, 8);
  assign plen_nonzero_16  = or_level(plen_nonzero_8, 16);

  assign datal_small = !datal_nonzero_16[17];

  assign datal_low  = subtract_fast({2'b00, datal[5:0]}, {2'b00, rest[5:0]});
  assign plen_low   = subtract_fast({2'b00, plen[5:0]}, {2'b00, locate.skip_limit[5:0]});
  assign datal_less = {datal[23:6] ^ ({18{count_above[2]}} & ~{datal_nonzero_16[16:0], 1'b0}), datal_low[5:0]};
  assign plen_less  = {plen[23:6] ^ ({18{count_above[4]}} & ~{plen_nonzero_16[16:0], 1'b0}), plen_low[5:0]};

  // Digest bytes left after the pass, sign-extended as the full-width
  // subtract gives them
  assign tail_left = subtract_fast({2'b00, tail_low}, {1'b0, rest});

  // State after a completed header that passes its checks
  assign tail_low   = datal[5:0] + (data_digest ? 6'd4 : 6'd0);
  assign post_count = tail_ends ? tail_low : rest[5:0];

  always_comb begin
    state_post        = state_base;
    state_post.window = data_digest ? post_count[4:0] : 5'd0;
    if (c2h) begin
      if (!data_ends) begin
        state_post.phase = PHASE_DATA;
        state_post.count = datal_less;
      end else if (!tail_ends) begin
        state_post.phase = PHASE_DIGEST;
        state_post.count = {{16{tail_left[8]}}, tail_left[7:0]};
      end else begin
        state_post.phase = PHASE_HEADER;
        state_post.count = '0;
      end
    end else begin
      if (!skip_ends) begin
        state_post.phase = PHASE_SKIP;
        state_post.count = plen_less;
      end else begin
        state_post.phase = PHASE_HEADER;
        state_post.count = '0;
      end
    end
  end

  always_comb begin
    state_base              = state_in;
    state_base.sync         = (sync_header == SYNC_HUNT) ? SYNC_TRACK : sync_header;
    state_base.header_bytes = 5'd0;
    state_base.c2h          = 1'b0;
  end

  // Everything that does not wait for the field sums or the header digest
  assign beat_ok       = locate.live && !gap;
  assign header_pass   = beat_ok && locate.header_in;
  assign hunt_header   = sync_header == SYNC_HUNT;
  assign confirm_match = (state_in.sync == SYNC_TRACK) && (context_in.datao == pass.seq);

  // A candidate that started in an earlier beat keeps its sequence number in the context
  assign request_seq = (locate.header_done == 5'd0) ? (pass.seq + {26'd0, locate.header_lane}) : context_in.datao;

  // A gap leaves the position as it was and starts a hunt. A completed
  // header clears c2h, so that it is clear if the header fails.
  always_comb begin
    state_open = locate.state_next;
    if (retrack) begin
      state_open.sync = SYNC_TRACK;
    end
    if (gap) begin
      state_open      = state_in;
      state_open.sync = SYNC_HUNT;
      state_open.c2h  = 1'b0;
    end
    if (header_pass) begin
      state_open.c2h = c2h && !complete;
    end
    if (header_pass && !complete) begin
      state_open.count = c2h ? datal : plen;
    end
    if (pass.kind == KIND_CONFIRM) begin
      state_open = state_in;
      if (confirm_match && pass.flags[0]) begin
        state_open.sync = SYNC_HUNT;
        state_open.c2h  = 1'b0;
      end else if (confirm_match) begin
        state_open.sync = SYNC_CONFIRMED;
      end
    end
  end

  // Context written back; the digest check value is added by the check stage
  always_comb begin
    context_out     = context_in;
    context_out.seq = locate.seq_end;
    if (pass.kind == KIND_SETUP) begin
      context_out           = '0;
      context_out.seq       = pass.seq;
      context_out.header_ok = 1'b1;
    end else if (header_pass) begin
      context_out.cid       = cid;
      context_out.datao     = (sync_header == SYNC_TRACK) ? context_in.datao : datao;
      context_out.aux       = c2h ? plen : {16'd0, hlen};
      context_out.header_ok = ok;
      if (hunt_header) begin
        context_out.datao = request_seq;
      end
    end
  end

  // Remainder of the beat. A gap's beat is replayed for the hunt only when
  // its first candidate lies wholly in it, because only then does the
  // queue's next beat wait for the check.
  assign gap_replay = gap && candidate.whole && !split_served;

  always_comb begin
    remainder      = 1'b0;
    remainder_lane = 5'd0;
    if (gap_replay || replay_due) begin
      remainder = 1'b1;
    end else if (split_pending && !gap) begin
      remainder      = 1'b1;
      remainder_lane = locate.pass_end[4:0];
    end else if (beat_ok && late_split) begin
      remainder      = 1'b1;
      remainder_lane = late_lane;
    end
  end

  // Remainder handed straight back, with its span taken from the bytes after
  // the header rather than from its lane, to keep an adder off the path
  assign remain_now  = remain_ahead && beat_ok && late_split && !replay_due;
  assign remain_span = 7'(subtract_fast({1'b0, locate.rest_c2h}, {2'b00, tail_low}));

  // Header bytes of this pass for the digest check, zero elsewhere
  for (genvar position = 0; position < 24; position++) begin : g_digest_bytes
    assign digest_bytes[8*position +: 8] = present[position] ? header_byte[position] : 8'h00;
  end

  for (genvar position = 24; position < 28; position++) begin : g_digest_received
    assign digest_received[8*(position-24) +: 8] = present[position] ? header_byte[position] : 8'h00;
  end

  // Reduce the header bytes to four partial digests here, so that the
  // check stage only adds them before its compare
  ddp_crc32c_header u_header_digest (
    .header_bytes    (digest_bytes),
    .digest_received (digest_received),
    .partial_sums    (digest_partial)
  );

  // Data of the open PDU that comes before any header in this pass, and the
  // data digest of a PDU that starts here
  assign pre_data   = beat_ok && (state_in.sync == SYNC_IN) && (state_in.phase == PHASE_DATA);
  assign post_range = header_pass && complete && c2h && data_digest && (sync_header == SYNC_IN);

  // A squashed beat holds the state of a header that failed, which has no
  // PDU in progress, so its own gap aborts nothing
  assign gap_abort = locate.gap && !squash && (state_in.sync == SYNC_IN) && (state_in.phase == PHASE_DATA);

  always_comb begin
    result                   = '0;
    result.state_open        = state_open;
    result.state_base        = state_base;
    result.state_post        = state_post;
    result.state_forward     = (speculate || convert || remain_ahead) ? state_post : state_open;
    result.speculate         = speculate;
    result.remain_ahead      = remain_ahead;
    result.remain_now        = remain_now;
    result.remain_span       = remain_span;
    result.saved_context     = context_out;
    result.header_pass       = header_pass;
    result.complete          = complete;
    result.c2h               = c2h;
    result.hunt_header       = hunt_header;
    result.bytes_ok          = ok;
    result.digest_needed     = c2h && header_digest;
    result.check_first       = locate.header_done == 5'd0;
    result.crc_from_data     = (pass.kind != KIND_SETUP) && !(header_pass && !complete);
    result.remainder         = remainder;
    result.remainder_lane    = remainder_lane;
    result.replay_due        = gap && candidate.whole && split_served;
    result.last              = !(locate.split && split_served) && !remainder;
    result.pre_push          = pre_data && (locate.data_end != {1'b0, start_lane});
    result.pre_lane          = start_lane;
    result.pre_count         = pre_data ? (locate.data_end - {1'b0, start_lane}) : 6'd0;
    result.pre_end           = pre_data && locate.pdu_end;
    result.post_lane         = header_end;
    result.post_count        = data_ends ? datal[5:0] : rest[5:0];
    result.post_end          = data_ends;
    result.abort_pdu         = locate.abort_pdu || gap_abort;
    result.data_ends         = data_ends;
    result.tail_ends         = tail_ends;
    result.skip_ends         = skip_ends;
    result.plen              = plen;
    result.rest              = rest;
    result.cid               = cid;
    result.datao             = datao;
    result.datal             = datal;
    result.hlen              = hlen;
    result.digest_pre        = locate.digest_valid && !gap;
    result.digest_post       = post_range;
    result.digest_final_pre  = locate.digest_final;
    result.digest_window     = window_in;
    result.digest_count      = locate.digest_count;
    result.digest_shift      = post_range ? locate.end_c2h[4:0] : (start_lane - window_in);
    result.request_seq       = request_seq;
    result.confirm_drop      = (pass.kind == KIND_CONFIRM) && !confirm_match;
    result.digest_partial    = digest_partial;
    if (post_range) begin
      result.event_cid   = cid;
      result.event_datao = datao;
    end else begin
      result.event_cid   = context_in.cid;
      result.event_datao = context_in.datao;
    end
  end

endmodule
