// Header locate

module ddp_parser_locate
  import ddp_ingress_pkg::*;
(
  input  pass_tag_t    pass,
  input  logic [4:0]   start_lane,
  input  logic [6:0]   span,
  input  logic         first_pass,
  input  logic [5:0]   first_bytes,
  input  logic [71:0]  limits,
  input  logic [5:0]   fit_count,
  input  candidate_t   candidate,
  input  beat_info_t   info,
  input  lead_t        lead,
  input  continued_t   continued,
  input  queue_state_t state,
  input  logic [17:0]  high_less,
  input  logic         high_zero,
  input  logic         seq_differs,
  input  logic         count_merged,
  output locate_t      result
);

  logic         is_beat;
  logic         live;
  logic         gap;
  logic         hunting;
  logic         hunt_live;
  logic         in_sync;
  logic         in_data;
  logic         in_region;

  logic [6:0]   lane;
  logic [6:0]   bytes_total;
  logic [6:0]   region_bytes;
  logic [6:0]   total_c2h;
  logic         count_small;
  logic         digest_ahead;
  logic [6:0]   distance;
  logic [7:0]   limit [9];
  logic [8:0]   fits;
  logic         fits_distance;
  logic         fits_ahead;
  logic         fits_header;
  logic         fits_other;
  logic         borrow;
  logic [4:0]   window_at_header;
  logic [4:0]   window_at_end;
  logic         header_ahead;
  logic         split;
  logic         reaches_header;
  logic         data_ends;
  logic [5:0]   digest_count;

  logic         header_in;
  logic         header_new;
  logic [6:0]   header_lane;
  logic [4:0]   header_done;
  logic [6:0]   header_reached;
  logic [4:0]   header_position;
  logic         header_c2h;
  logic         may_complete;
  logic [1:0]   sync_header;
  logic [6:0]   avail_new;
  logic [6:0]   reached_continuing;
  logic [6:0]   total_known;
  logic         type_start;
  logic         type_new;
  logic [31:0]  type_lane;
  logic [31:0]  type_after_digest;
  logic [31:0]  long_after_digest;
  logic         long_header;
  logic [6:0]   datal_tail;
  logic [4:0]   count_low;
  logic [6:0]   count_less [2];
  logic [6:0]   end_c2h;
  logic         complete;
  logic         ahead;
  logic         ahead_continued;
  logic         continued_short;
  logic         ends_beat;
  logic         remain_early;
  logic [4:0]   remain_lane;
  logic         exact;
  logic         convertible;

  queue_state_t state_region;
  queue_state_t state_header;
  queue_state_t state_setup;
  queue_state_t state_ahead;
  queue_state_t state_next;

  assign is_beat       = pass.kind == KIND_BEAT;
  assign live          = is_beat && state.enable;
  assign gap           = live && first_pass && seq_differs;
  assign hunting       = (state.sync == SYNC_HUNT) && !state.c2h;
  assign hunt_live     = live && hunting && (start_lane == 5'd0);
  assign in_sync       = state.sync == SYNC_IN;
  assign in_data       = state.phase == PHASE_DATA;
  assign in_region     = state.phase != PHASE_HEADER;

  // A pass that starts inside a data, digest or skip region is always the
  // first pass of its beat, so the region is measured from lane 0 with the
  // waiting pass's byte count. Passes that start further in are in a header
  // or hunting, and their span comes worked out with them.
  assign lane         = {2'b00, start_lane};
  assign bytes_total  = {1'b0, pass.bytes};
  assign region_bytes = {1'b0, first_bytes};
  assign total_c2h    = state.header_digest ? 7'd28 : 7'd24;
  assign count_small  = high_zero;
  assign count_low    = fit_count[4:0];
  assign digest_ahead = in_data && state.data_digest;
  assign distance     = {1'b0, state.count[5:0]} + (digest_ahead ? 7'd4 : 7'd0);

  // Compare the count with limits worked out from the byte count alone, for
  // each number of bytes that may follow it. The limits come from registers
  // loaded with the pass, so that the compares start from flops. The low
  // count bits of the compares and lane selects come in apart from the
  // state, so that each source can give them from a register of its own.
  //
  // The compares that the split and check flags use are trees of kept
  // levels, because synthesis otherwise maps them as ripple chains that the
  // take decision waits on. Limits 0 and 2 only reach registers.
  for (genvar index = 0; index < 9; index++) begin : g_fits
    assign limit[index] = limits[8*index +: 8];

    if (index == 0 || index == 2) begin : g_plain
      assign fits[index] = !limit[index][7] && at_most({1'b0, fit_count}, limit[index][6:0]);
    end else begin : g_tree
      logic [6:0]            above;
      logic [6:0]            same;
      (* keep *) logic [3:0] above_1;
      (* keep *) logic [3:0] same_1;
      (* keep *) logic [1:0] above_2;
      (* keep *) logic [1:0] same_2;
      logic                  above_all;

      // Flag the bits where the count is above the limit or equal to it
      assign above = {1'b0, fit_count} & ~limit[index][6:0];
      assign same  = ~({1'b0, fit_count} ^ limit[index][6:0]);

      // Join the flags from the top bit down, in pairs
      for (genvar pair = 0; pair < 3; pair++) begin : g_pair
        assign above_1[pair] = above[2*pair+1] | (same[2*pair+1] & above[2*pair]);
        assign same_1[pair]  = same[2*pair+1] & same[2*pair];
      end

      assign above_1[3] = above[6];
      assign same_1[3]  = same[6];

      assign above_2[0] = above_1[1] | (same_1[1] & above_1[0]);
      assign same_2[0]  = same_1[1] & same_1[0];
      assign above_2[1] = above_1[3] | (same_1[3] & above_1[2]);
      assign same_2[1]  = same_1[3] & same_1[2];

      assign above_all   = above_2[1] | (same_2[1] & above_2[0]);
      assign fits[index] = !limit[index][7] && !above_all;
    end
  end

  assign fits_distance = digest_ahead ? fits[2] : fits[0];
  assign fits_ahead    = digest_ahead ? fits[3] : fits[1];
  assign fits_other    = digest_ahead ? fits[5] : fits[4];

  always_comb begin
    case ({digest_ahead, state.header_digest})
      2'b00:   fits_header = fits[6];
      2'b01:   fits_header = fits[7];
      2'b10:   fits_header = fits[7];
      default: fits_header = fits[8];
    endcase
  end

  assign header_ahead = in_region && count_small && fits_ahead;

  // End the pass before a header whose data starts in this beat when the
  // pass still places data, because a descriptor holds one PDU's data.
  assign split = live && in_sync && ((state.phase == PHASE_DATA) || (state.phase == PHASE_DIGEST))
               && header_ahead && fits_header;

  // Walk the open region to the end of the beat
  assign reaches_header = in_region && count_small && fits_distance;
  assign data_ends      = count_small && fits[0];
  assign digest_count   = reaches_header ? distance[5:0] : region_bytes[5:0];
  assign borrow         = fits[1];

  // Advance the digest window to the header or to the end of the beat, with
  // both sums formed before the region decision picks one
  // Subtract the byte count from the forwarded count, and from the count
  // with its digest bytes, through the registered limits and a prefix borrow
  // tree of kept levels, because the state written to the next stage waits
  // on them. Limit 2 is the byte count less 4.
  for (genvar index = 0; index < 2; index++) begin : g_less
    logic [7:0]             minuend;
    logic [7:0]             subtrahend;
    (* keep *) logic [15:0] level_1;
    (* keep *) logic [15:0] level_2;
    (* keep *) logic [15:0] level_4;

    assign minuend    = {2'b00, fit_count};
    assign subtrahend = {1'b0, limit[2*index][6:0]};

    assign level_1 = borrow_level(~minuend & subtrahend, ~(minuend ^ subtrahend), 1);
    assign level_2 = borrow_level(level_1[7:0], level_1[15:8], 2);
    assign level_4 = borrow_level(level_2[7:0], level_2[15:8], 4);

    assign count_less[index] = 7'(minuend ^ subtrahend ^ {level_4[6:0], 1'b0});
  end

  assign window_at_header = state.window + count_low + (digest_ahead ? 5'd4 : 5'd0);
  assign window_at_end    = state.window + region_bytes[4:0];

  always_comb begin
    state_region = state;
    if (reaches_header) begin
      state_region.phase        = PHASE_HEADER;
      state_region.count        = '0;
      state_region.header_bytes = '0;
      state_region.c2h          = 1'b0;
    end else if (in_data && data_ends) begin
      state_region.phase = PHASE_DIGEST;
      state_region.count = {17'd0, digest_ahead ? count_less[1] : count_less[0]};
    end else begin
      state_region.count[5:0]  = count_less[0][5:0];
      state_region.count[23:6] = borrow ? high_less : state.count[23:6];
    end
    if (in_sync && state.data_digest && in_region && (state.phase != PHASE_SKIP)) begin
      state_region.window = reaches_header ? window_at_header : window_at_end;
    end
  end

  // Place the header, or the first hunt candidate
  assign header_new = !hunting && header_ahead && !split;
  assign header_in  = hunting ? (hunt_live && candidate.any)
                              : (live && ((state.phase == PHASE_HEADER) || header_new));

  assign avail_new          = 7'(subtract_fast({1'b0, region_bytes}, {1'b0, distance}));
  assign reached_continuing = {2'b00, state.header_bytes} + span;
  assign total_known        = state.c2h ? total_c2h : 7'd8;
  assign type_lane          = info.type_lane;
  assign type_start         = type_lane[start_lane];

  // Index the type compares by the count alone; the lanes are turned by the
  // digest bytes beforehand, to keep the adder off this path
  assign type_after_digest = {type_lane[3:0], type_lane[31:4]};
  assign type_new          = digest_ahead ? type_after_digest[count_low] : type_lane[count_low];

  // Find whether the header's own DATAL keeps its PDU past this beat. Once
  // the header has passed its DATAL bytes, the parse state holds DATAL and
  // the bytes after the header are counted exactly. The state forwarded from
  // the pass just ahead has not had its DATAL bytes merged yet, so its count
  // is not used.
  assign long_after_digest = {info.long_lane[3:0], info.long_lane[31:4]};
  assign datal_tail        = {1'b0, state.count[5:0]} + (state.data_digest ? 7'd4 : 7'd0);

  // A header continued from the previous beat into a first pass may also
  // end its PDU exactly at the end of the beat. The facts were worked out
  // with the beat for each number of header bytes seen before it, 1 to 16.
  assign continued_short = state.header_bytes[4] ? (state.header_bytes[3:0] == 4'd0)
                                                : (state.header_bytes[3:0] != 4'd0);
  assign ends_beat       = first_pass && continued_short && continued.valid
                         && continued.ends_beat[{state.header_digest, state.header_bytes[3:0]}];

  always_comb begin
    if (state.phase == PHASE_HEADER) begin
      if (state.header_bytes == 5'd0) begin
        long_header = info.long_lane[start_lane];
      end else if (state.header_bytes < 5'd19) begin
        long_header = info.long_lane[5'd0 - state.header_bytes] || ends_beat;
      end else begin
        long_header = count_merged
                    && ((state.count[23:6] != '0) || (datal_tail >= (reached_continuing - total_c2h)));
      end
    end else begin
      long_header = digest_ahead ? long_after_digest[count_low] : info.long_lane[count_low];
    end
  end

  always_comb begin
    if (hunting) begin
      header_lane     = {2'b00, candidate.offset};
      header_done     = 5'd0;
      header_reached  = span - {2'b00, candidate.offset};
      header_position = candidate.offset;
      header_c2h      = 1'b1;
      may_complete    = 1'b1;
    end else if (state.phase == PHASE_HEADER) begin
      header_lane     = lane;
      header_done     = state.header_bytes;
      header_reached  = reached_continuing;
      header_position = start_lane - state.header_bytes;
      if (state.header_bytes == 5'd0) begin
        header_c2h   = type_start;
        may_complete = type_start ? (span >= total_c2h) : (span >= 7'd8);
      end else begin
        header_c2h   = state.c2h;
        may_complete = reached_continuing >= total_known;
      end
    end else begin
      header_lane     = distance;
      header_done     = 5'd0;
      header_reached  = avail_new;
      header_position = distance[4:0];
      header_c2h      = type_new;
      may_complete    = type_new ? fits_header : fits_other;
    end
  end

  // A header that starts after a confirmation is the first one in sync
  always_comb begin
    if (hunting) begin
      sync_header = SYNC_HUNT;
    end else if ((header_done == 5'd0) && (state.sync == SYNC_CONFIRMED)) begin
      sync_header = SYNC_IN;
    end else begin
      sync_header = state.sync;
    end
  end

  // An open header; its length bytes are filled in by the rotate stage
  always_comb begin
    state_header              = state;
    state_header.sync         = sync_header;
    state_header.phase        = PHASE_HEADER;
    state_header.header_bytes = header_reached[4:0];
    state_header.c2h          = header_c2h;
  end

  always_comb begin
    state_setup               = '0;
    state_setup.enable        = pass.flags[2];
    state_setup.header_digest = pass.flags[1];
    state_setup.data_digest   = pass.flags[0];
    state_setup.sync          = pass.flags[2] ? SYNC_IN : SYNC_HUNT;
    state_setup.phase         = PHASE_HEADER;
  end

  // Find a C2HData header at lane 0 of a first pass that leaves no remainder,
  // and give the state it has once it passes, from the lengths worked out
  // with the beat, so that the next beat of the queue can follow at once.
  // The state equals the rotate stage's, and a header that fails only hands
  // on a hunt, which does not use the position fields.
  assign ahead = live && first_pass && (start_lane == 5'd0) && !hunting
               && (state.phase == PHASE_HEADER) && (state.header_bytes == 5'd0)
               && lead.eligible[state.header_digest];

  // A C2HData header continued from the previous beat goes the same way
  // when its PDU ends exactly at the end of the beat, without a data digest
  assign ahead_continued = live && first_pass && (start_lane == 5'd0) && (state.sync != SYNC_HUNT) && state.c2h
                         && (state.phase == PHASE_HEADER) && ends_beat && !state.data_digest;

  // Flag a header continued in the same way whose PDU ends inside the beat.
  // The rest of the beat can then start at once, from the lane after the
  // PDU, on the state the header has if it passes.
  assign remain_early    = live && first_pass && (start_lane == 5'd0) && (state.sync != SYNC_HUNT) && state.c2h
                         && (state.phase == PHASE_HEADER) && continued_short && !state.data_digest && continued.valid
                         && continued.rest[{state.header_digest, state.header_bytes[3:0]}];
  assign remain_lane     = continued.rest_lane[5*{state.header_digest, state.header_bytes[3:0]} +: 5];

  // Flag such a header that ends its PDU at the end of the beat, so that
  // the next beat starts with a header at lane 0
  assign exact = (ahead && !lead.above[state.header_digest] && !state.data_digest) || ahead_continued;

  // Flag a first pass whose header at lane 0 is also its first candidate,
  // which a hunt from this beat would take
  assign convertible = live && first_pass && (start_lane == 5'd0) && !hunting
                     && (state.phase == PHASE_HEADER) && (state.header_bytes == 5'd0)
                     && candidate.whole && (candidate.offset == 5'd0);

  always_comb begin
    state_ahead              = state;
    state_ahead.sync         = sync_header;
    state_ahead.header_bytes = 5'd0;
    state_ahead.c2h          = 1'b0;
    state_ahead.window       = state.data_digest ? lead.rest[5*state.header_digest +: 5] : 5'd0;
    if (ahead_continued) begin
      state_ahead.phase = PHASE_HEADER;
      state_ahead.count = '0;
    end else if (lead.above[state.header_digest]) begin
      state_ahead.phase = PHASE_DATA;
      state_ahead.count = lead.count[24*state.header_digest +: 24];
    end else if (state.data_digest) begin
      state_ahead.phase = PHASE_DIGEST;
      state_ahead.count = 24'd4;
    end else begin
      state_ahead.phase = PHASE_HEADER;
      state_ahead.count = '0;
    end
  end

  // Select the next state; a gap is applied by the rotate stage
  always_comb begin
    if (pass.kind == KIND_SETUP) begin
      state_next = state_setup;
    end else if (!live || (hunting && !header_in)) begin
      state_next = state;
    end else if (ahead || ahead_continued) begin
      state_next = state_ahead;
    end else if (header_in) begin
      state_next = state_header;
    end else begin
      state_next = state_region;
    end
  end

  // Where the header ends
  assign end_c2h  = header_lane + total_c2h - {2'b00, header_done};
  assign complete = header_in && (header_c2h ? at_most(total_c2h, header_reached) : (header_reached >= 7'd8));


  always_comb begin
    result.live            = live;
    result.dropped         = is_beat && first_pass && !state.enable;
    result.gap             = gap;
    result.abort_pdu       = in_sync && in_data && (pass.kind == KIND_SETUP) && state.enable;
    result.pass_end        = split ? distance[5:0] : bytes_total[5:0];
    result.split_span      = avail_new;
    result.split           = split;
    result.needs_check     = (pass.kind == KIND_CONFIRM)
                           || (live && ((header_in && may_complete) || (first_pass && candidate.whole)));
    result.reached_exact   = header_reached == total_c2h;
    result.long_header     = long_header;
    result.remain_early    = remain_early;
    result.remain_lane     = remain_lane;
    result.remain_span     = 7'(subtract_fast({1'b0, bytes_total}, {3'b000, remain_lane}));
    result.ahead           = ahead || ahead_continued;
    result.exact           = exact;
    result.convertible     = convertible;
    result.sync_header     = sync_header;
    result.header_in       = header_in;
    result.header_c2h      = header_c2h;
    result.header_done     = header_done;
    result.header_lane     = header_lane[5:0];
    result.header_position = header_position;
    result.header_select   = 32'(1) << header_position;
    result.header_reached  = header_reached;
    result.complete        = complete;
    result.end_c2h         = end_c2h;
    result.end_other       = header_lane + 7'd8 - {2'b00, header_done};
    result.rest_c2h        = 7'(subtract_fast({1'b0, header_reached}, {1'b0, total_c2h}));
    result.tail_limit      = 7'(subtract_fast({1'b0, header_reached}, {1'b0, total_c2h + (state.data_digest ? 7'd4 : 7'd0)}));
    result.skip_limit      = header_reached;
    result.data_end        = data_ends ? state.count[5:0] : region_bytes[5:0];
    result.pdu_end         = data_ends;
    result.digest_valid    = live && in_sync && state.data_digest && in_region && (state.phase != PHASE_SKIP);
    result.digest_count    = digest_count;
    result.digest_final    = reaches_header;
    result.seq_end         = info.seq_end;
    result.state_next      = state_next;
  end

endmodule
