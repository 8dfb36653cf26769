// Receive parser pipeline

module ddp_parser
  import ddp_ingress_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         backlog,

  input  logic         head_valid,
  input  pass_t        head,
  input  logic [31:0]  head_seq_end,
  input  logic [31:0]  head_beat_seq,
  input  logic [5:0]   head_beat_bytes,
  input  logic [31:0]  head_select,
  input  logic [4:0]   head_queue,
  output logic         head_take,
  output logic         take_next,

  output logic         context_read_enable,
  output logic [4:0]   context_read_queue,
  input  logic [137:0] context_read_data,
  output logic         context_write_enable,
  output logic [4:0]   context_write_queue,
  output logic [137:0] context_write_data,

  output logic         ig_valid,
  output logic [4:0]   ig_queue,
  output logic [255:0] ig_data,
  output logic [4:0]   ig_lane,
  output logic [5:0]   ig_count,
  output logic         ig_hdr,
  output logic [15:0]  ig_cid,
  output logic [31:0]  ig_datao,
  output logic [23:0]  ig_datal,
  output logic         ig_pdu_end,
  output logic         ig_abort,
  output logic         ig_credit,
  output logic [2:0]   ahead_valid,
  output logic [14:0]  ahead_queue,

  output logic         credit_return,
  output logic         credit_extra,
  output logic         credit_push,
  output logic [1:0]   credit_push_extra,

  output logic         request_push,
  output logic [4:0]   request_queue,
  output logic [31:0]  request_seq,

  output logic         ev_ig_valid,
  output logic [63:0]  ev_ig_data,
  output logic         cnt_header_error,
  output logic         cnt_data_digest_error,
  output logic         cnt_sequence_gap,
  output logic         cnt_confirmation_dropped,
  output logic         cnt_beat_dropped
);

  // Stage 3 results that depend on the header digest
  typedef struct packed {
    logic       descriptor_valid;
    logic       credit_push;
    logic       credit_extra;
    logic       credit_return;
    logic [4:0] lane;
    logic [5:0] count;
    logic       hdr;
    logic       pdu_end;
    logic       abort_pdu;
    logic       request;
    logic       header_error;
  } outcome_t;

  // Per-queue parse state
  queue_state_t state_array [32];
  queue_state_t head_state;
  candidate_t [3:0] head_candidates;
  beat_info_t   head_info;
  lead_t        head_lead;
  continued_t   head_continued;
  logic [23:0]  head_datal;

  // Waiting pass
  logic         s1_valid;
  logic         s1_beat_valid;
  pass_t        s1_pass;
  beat_info_t   s1_info;
  queue_state_t s1_state;
  queue_state_t s1_state_next;
  logic         s1_from_head;
  logic         locate_from_head;
  candidate_t [3:0] s1_candidates;
  lead_t        s1_lead;
  continued_t   s1_continued;
  logic [31:0]  s1_next_seq;
  logic         s1_gated_clk;

  // Locate stage
  logic         from_s1;
  logic         from_s2;
  logic         from_s3;
  logic         from_s4;
  logic         locate_valid;
  logic         data_from_s4;
  logic         locate_gated_clk;
  pass_tag_t    locate_tag;
  logic [71:0]  locate_limits;
  beat_info_t   locate_info;
  lead_t        locate_lead;
  continued_t   locate_continued;
  candidate_t [3:0] locate_candidates;
  logic [4:0]   locate_lane;
  logic [6:0]   locate_span;
  logic         locate_first;
  logic [1:0]   locate_inherit;
  candidate_t   locate_candidate;
  logic         locate_pushed_before;
  logic [1:0]   locate_extras;
  queue_state_t locate_state;
  queue_state_t older_state;
  logic         older_match;
  logic [5:0]   context_match_first;
  logic [5:0]   context_match_nearest;
  logic [5:0]   seq_equal_next;
  logic         seq_from_read;
  logic         seq_from_read_next;
  logic         gap_forward;
  logic         gap_forward_next;
  logic         seq_differs;
  (* keep *) logic [7:0] seq_group_differs;
  context_t     context_read;
  context_t     context_capture;
  locate_t      locate;
  logic         locate_writes_state;
  logic         locate_writes_context;
  logic [3:0]   state_match;
  logic [3:0]   match_copy [10];
  logic [3:0]   source_split;
  logic [3:0]   source_needs_check;
  logic [3:0]   source_ahead;
  logic [3:0]   source_exact;
  logic [3:0]   source_convertible;
  logic [3:0]   source_remain;
  logic         fast_split;
  logic         fast_needs_check;
  logic         fast_ahead;
  logic         fast_exact;
  logic         fast_convertible;
  logic         fast_remain;
  queue_state_t source_state [4];
  logic [5:0]   source_count [4];
  logic [5:0]   s2_fit_count;
  logic [5:0]   s3_fit_count;
  logic [5:0]   s4_fit_count;
  logic [5:0]   older_fit_count;
  queue_state_t older_fast_state;
  queue_state_t fast_state [4];
  logic [17:0]  source_high_less [4];
  logic [17:0]  count_high_less;
  logic         count_high_zero;
  logic [5:1]   context_match;
  logic [2:0]   state_match_near;
  logic [3:0]   state_match_next;
  logic [5:1]   context_match_next;

  // Stage 2, rotate
  logic         s2_valid;
  logic         s2_beat_valid;
  pass_tag_t    s2_tag;
  logic [255:0] s2_data;
  pass_t        s2_pass;
  logic         s2_data_gated_clk;
  logic [4:0]   s2_lane;
  candidate_t   s2_candidate;
  beat_info_t   s2_info;
  queue_state_t s2_state_in;
  locate_t      s2_locate;
  logic [63:0]  s2_fine_select;
  logic [63:0]  s2_coarse_select;
  context_t     s2_context;
  logic [1:0]   s2_inherit;
  logic         s2_pushed_before;
  logic [1:0]   s2_extras;
  logic         s2_split_pending;
  logic         s2_split_served;
  logic         s2_squash;
  logic         s2_replay_due;
  logic         s2_convert;
  logic         s2_convertible;
  logic         squash_now;
  logic         s2_writes_state;
  logic         s2_writes_context;
  logic         s2_state_match;
  logic         s2_context_match;
  logic         s2_length_match;
  queue_state_t s2_forward_state;
  queue_state_t s2_forward_use;
  context_t     context_use;
  queue_state_t state_use;
  rotate_t      rotated;

  // Stage 3, check
  logic         s3_valid;
  logic         s3_beat_valid;
  pass_t        s3_pass;
  candidate_t   s3_candidate;
  beat_info_t   s3_info;
  rotate_t      s3_rotated;
  logic [1:0]   s3_inherit;
  logic         s3_pushed_before;
  logic [1:0]   s3_extras;
  logic         s3_writes_state;
  logic         s3_writes_context;
  logic         s3_gap;
  logic         s3_late_squash;
  logic         s3_convert;
  logic         s3_converted;
  logic         s3_plain;
  logic         s3_launched;
  logic         s3_in_place;
  logic         s3_fails;
  rotate_t      s3_checked;
  logic         late_squash_now;
  logic         s3_speculate_here;
  logic         s3_dropped;
  logic [31:0]  s3_crc_in;
  logic [31:0]  s3_crc_in_next;
  logic [31:0]  s3_check_in;
  logic         digest_match;
  logic [127:0] s3_digest_sums;
  logic [127:0] s3_state_sums;
  logic [127:0] s3_store_sums;
  logic         outcome_digest_match;
  logic         state_digest_match;
  logic         store_digest_match;
  check_t       check_pass;
  check_t       check_fail;
  check_t       check_decided;
  check_t       check;
  logic         check_pushed_before;
  logic [1:0]   check_extras;
  logic         stage3_beat;
  logic         stage3_setup;
  logic         stage3_last;
  outcome_t     outcome;

  // Stage 4, window sums
  logic         s4_valid;
  logic [4:0]   s4_queue;
  check_t       s4_check;
  queue_state_t s4_store_state;
  logic [255:0] digest_turned;
  logic [255:0] digest_current;
  logic [255:0] digest_next;
  logic [255:0] s4_current;
  logic [255:0] s4_next;
  logic         s4_writes_state;
  logic         s4_writes_context;
  logic         s4_pushed_before;
  logic [1:0]   s4_extras;
  logic [31:0]  s4_crc_in;
  logic [31:0]  sum_current;
  logic [31:0]  sum_wrapped;

  // Stage 5, combine
  logic         s5_valid;
  logic [4:0]   s5_queue;
  queue_state_t s5_state;
  logic         s5_writes_state;
  logic         s5_writes_context;
  context_t     s5_context;
  logic [31:0]  s5_crc_in;
  logic [3:0]   s5_take_plain;
  logic [3:0]   s5_take_wrapped;
  logic [2:0]   s5_take_raw;
  logic         s5_take_held;
  logic         s5_digest_valid;
  logic         s5_digest_final;
  logic         s5_wrap;
  logic [4:0]   s5_window_end;
  logic [31:0]  s5_sum_current;
  logic [31:0]  s5_sum_wrapped;
  logic [15:0]  s5_event_cid;
  logic [31:0]  s5_event_datao;
  logic [2:0]   partial_select_next;
  logic [3:0]   combine_select_next;
  logic [3:0]   s5_partial_select;
  logic [31:0]  partial_next;
  logic [31:0]  partial_out;

  // Stage 6, context write, and the copy of the last write
  logic         s6_valid;
  logic [4:0]   s6_queue;
  logic         s6_writes_context;
  context_t     s6_context;
  logic         s6_final;
  logic [31:0]  s6_partial;
  logic [4:0]   s6_window_end;
  logic [15:0]  s6_event_cid;
  logic [31:0]  s6_event_datao;
  logic         final_good;
  logic         s7_valid;
  logic [4:0]   s7_queue;
  context_t     s7_context;

  // Slot control
  logic         select_s4;
  logic         select_s3;
  logic         s2_remain;
  logic         select_s2;
  logic         select_s1;
  logic         s1_next_valid;
  logic [4:0]   s1_next_queue;
  logic         rotate_blocks;
  logic         next_is_beat;
  logic         early_block;
  logic         locate_block;
  logic         next_clear;
  logic         next_zero;
  logic         next_across;
  logic         locate_dependent;
  logic         s2_dependent;
  logic         retrack_now;
  logic         s2_retrack;
  logic         lead_go;
  logic         backlog_seen;
  logic         remain_hold;
  logic         remain_take;
  logic         remain_block;
  logic         select_early;
  logic         from_early;
  logic         s2_early;
  logic         s3_launched_here;
  queue_state_t remain_state;

  // Read the state of the arriving pass by its one-hot queue
  always_comb begin
    head_state = '0;
    for (int queue_index = 0; queue_index < 32; queue_index++) begin
      head_state = head_state | (state_array[queue_index] & {$bits(queue_state_t){head_select[queue_index]}});
    end
  end

  // Search the arriving beat for the first resync candidate of each digest
  // setting, as the queue's settings may still change. The byte count is
  // taken from the beat's capture register, because only a beat uses
  // candidates and the select of the arriving pass comes late.
  ddp_parser_hunt u_hunt (
    .data       (head.data),
    .bytes      (head_beat_bytes),
    .candidates (head_candidates),
    .clear      (head_lead.clear),
    .zero       (head_lead.zero),
    .across     (head_lead.across)
  );

  // Work out the beat facts that need no parse state
  assign head_info.seq_end = head_seq_end;

  for (genvar lane = 0; lane < 32; lane++) begin : g_type
    assign head_info.type_lane[lane] = head.data[8*lane +: 8] == TYPE_C2H_DATA;
  end

  // Flag the header positions whose DATAL keeps the PDU past this beat. A
  // header at lane 13 or below starts here and leaves at most 8 bytes after
  // it, so a DATAL of 8 or more is enough. A position of 16 or more belongs
  // to a header that started in the previous beat, which can leave up to 31
  // bytes, so its DATAL must be 32 or more.
  for (genvar lane = 0; lane < 32; lane++) begin : g_long
    if (lane < 14) begin : g_inside
      assign head_info.long_lane[lane] = (head.data[8*(lane+16)+3 +: 5] != 5'd0)
                                       || (head.data[8*(lane+17) +: 16] != 16'd0);
    end else if (lane >= 16) begin : g_continued
      assign head_info.long_lane[lane] = (head.data[8*(lane-16)+5 +: 3] != 3'd0)
                                       || (head.data[8*(lane-15) +: 16] != 16'd0);
    end else begin : g_straddle
      assign head_info.long_lane[lane] = 1'b0;
    end
  end

  // Work out the state after a C2HData header at lane 0 for each header
  // digest setting, so that the locate stage need not wait for the rotate
  // stage to read DATAL. A beat with no candidate at any offset, whole or
  // not, cannot start a hunt replay or a hunt across beats, which a beat
  // that goes ahead of a header must not need.
  assign head_datal = head.data[8*16 +: 24];

  for (genvar setting = 0; setting < 2; setting++) begin : g_lead
    localparam logic [5:0] TOTAL = (setting == 1) ? 6'd28 : 6'd24;
    logic [5:0] rest;

    assign rest = head_beat_bytes - TOTAL;

    assign head_lead.eligible[setting]   = head_info.type_lane[0] && (head_beat_bytes >= TOTAL)
                                         && (head_info.long_lane[0] || (head_beat_bytes == TOTAL));
    assign head_lead.above[setting]      = (head_datal[23:6] != '0) || (head_datal[5:0] > rest);
    assign head_lead.count[24*setting +: 24] = head_datal - {18'd0, rest};
    assign head_lead.rest[5*setting +: 5]    = rest[4:0];
  end

  // Load the waiting pass when it has left for the locate stage
  assign head_take = !s1_valid || from_s1;

  ddp_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (head_take),
    .scan_en   (scan_en),
    .gated_clk (s1_gated_clk)
  );

  always_ff @(posedge s1_gated_clk) begin
    s1_pass       <= head;
    s1_info       <= head_info;
    s1_candidates <= head_candidates;
    s1_lead       <= head_lead;
  end

  // A waiting pass picks up the state written at the edge it waits through
  always_comb begin
    if (head_take) begin
      s1_state_next = head_state;
    end else if (s5_valid && s5_writes_state && (s5_queue == s1_pass.queue_id)) begin
      s1_state_next = s5_state;
    end else begin
      s1_state_next = s1_state;
    end
  end

  always_ff @(posedge clk) begin
    s1_state <= s1_state_next;
  end

  // Keep copies of the load enable, to steer the next waiting pass without
  // loading the enable itself. The copy for the wide locate input has no
  // reset, as that input is not used until a pass is chosen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_from_head <= 1'b1;
    end else begin
      s1_from_head <= take_next;
    end
  end

  always_ff @(posedge clk) begin
    locate_from_head <= take_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid      <= 1'b0;
      s1_beat_valid <= 1'b0;
    end else if (head_take) begin
      s1_valid      <= head_valid;
      s1_beat_valid <= head_valid && (head.kind == KIND_BEAT);
    end
  end

  // Flag the continued headers whose PDU ends exactly at the end of the beat
  // or inside it, and keep the lane after the PDU. A header that started at position p of the previous beat
  // has its DATAL at lane p - 16 and ends at lane p - 8, or p - 4 with a
  // header digest. The flags are indexed by the header bytes already seen,
  // so that the locate stage picks them straight from its state. The waiting
  // pass compares with its own byte count. The arriving beat compares with a
  // full beat only, from its data alone, to keep its byte count off these
  // compares and the take decision, so its flags hold only for a full beat.
  for (genvar lane = 16; lane < 32; lane++) begin : g_continued
    localparam int SEEN = (32 - lane) % 16;
    logic [23:0] datal;
    logic        short_datal;
    logic [23:0] head_datal_here;
    logic        head_short;

    assign datal       = s1_pass.data[8*(lane-16) +: 24];
    assign short_datal = (datal[23:6] == '0) && (datal[5:0] != 6'd0);

    assign head_datal_here = head.data[8*(lane-16) +: 24];
    assign head_short      = (head_datal_here[23:6] == '0) && (head_datal_here[5:0] != 6'd0);

    for (genvar setting = 0; setting < 2; setting++) begin : g_setting
      localparam int HEADER_END = lane - 8 + 4 * setting;
      logic [6:0] pdu_end;
      logic [6:0] head_pdu_end;

      assign pdu_end      = {1'b0, datal[5:0]} + 7'(HEADER_END);
      assign head_pdu_end = {1'b0, head_datal_here[5:0]} + 7'(HEADER_END);

      assign s1_continued.rest_lane[5*(16*setting + SEEN) +: 5]   = pdu_end[4:0];
      assign head_continued.rest_lane[5*(16*setting + SEEN) +: 5] = head_pdu_end[4:0];

      assign s1_continued.ends_beat[16*setting + SEEN]   = short_datal && (pdu_end == {1'b0, s1_pass.bytes});
      assign s1_continued.rest[16*setting + SEEN]        = short_datal && (pdu_end < {1'b0, s1_pass.bytes});
      assign head_continued.ends_beat[16*setting + SEEN] = head_short && (head_pdu_end == 7'd32);
      assign head_continued.rest[16*setting + SEEN]      = head_short && (head_pdu_end < 7'd32);
    end
  end

  assign s1_continued.valid   = 1'b1;
  assign head_continued.valid = head_beat_bytes[5];

  // Load the locate input a cycle ahead: a remainder of an earlier beat goes
  // first, and a split remainder keeps the beat it has
  ddp_clock_gate u_locate_gate (
    .clk       (clk),
    .enable    (!select_s2 && !remain_take),
    .scan_en   (scan_en),
    .gated_clk (locate_gated_clk)
  );

  always_ff @(posedge locate_gated_clk) begin
    if (select_s4) begin
      locate_tag        <= tag_of(s3_pass);
      locate_info       <= s3_info;
      locate_candidates <= {4{s3_candidate}};
      locate_limits     <= fit_limits(s3_pass.bytes);
    end else if (s2_remain) begin
      locate_tag        <= s2_tag;
      locate_info       <= s2_info;
      locate_candidates <= '0;
      locate_limits     <= fit_limits(s2_tag.bytes);
    end else if (locate_from_head) begin
      locate_tag        <= tag_of(head);
      locate_info       <= head_info;
      locate_candidates <= head_candidates;
      locate_limits     <= fit_limits(head.bytes);
    end else begin
      locate_tag        <= tag_of(s1_pass);
      locate_info       <= s1_info;
      locate_candidates <= s1_candidates;
      locate_limits     <= fit_limits(s1_pass.bytes);
    end
  end

  // A remainder is never a first pass, so it takes the lead facts unused
  always_ff @(posedge locate_gated_clk) begin
    locate_lead      <= locate_from_head ? head_lead : s1_lead;
    locate_continued <= locate_from_head ? head_continued : s1_continued;
  end

  always_ff @(posedge clk) begin
    if (select_s4) begin
      locate_lane    <= s3_rotated.remainder_lane;
      locate_span    <= {1'b0, s3_pass.bytes} - {2'b00, s3_rotated.remainder_lane};
      locate_first   <= 1'b0;
      locate_inherit <= 2'd0;
    end else if (select_s3) begin
      locate_lane    <= rotated.remainder_lane;
      locate_span    <= rotated.remain_span;
      locate_first   <= 1'b0;
      locate_inherit <= 2'd2;
    end else if (select_s2) begin
      locate_lane    <= locate.pass_end[4:0];
      locate_span    <= locate.split_span;
      locate_first   <= 1'b0;
      locate_inherit <= 2'd1;
    end else if (remain_take) begin
      locate_lane    <= locate.remain_lane;
      locate_span    <= locate.remain_span;
      locate_first   <= 1'b0;
      locate_inherit <= 2'd1;
    end else begin
      locate_lane    <= 5'd0;
      locate_span    <= {1'b0, locate_from_head ? head.bytes : s1_pass.bytes};
      locate_first   <= 1'b1;
      locate_inherit <= 2'd0;
    end
  end

  // Take the first candidate for the queue's digest settings
  assign locate_candidate = locate_candidates[{locate_state.header_digest, locate_state.data_digest}];

  // Carry the descriptor counts of a remainder's parent
  always_comb begin
    locate_pushed_before = 1'b0;
    locate_extras        = 2'd0;
    if (from_s4) begin
      locate_pushed_before = s4_pushed_before || s4_check.push;
      locate_extras        = s4_extras + {1'b0, s4_check.push};
    end
  end

  // Forward the newest state of the queue, with selects worked out a cycle
  // ahead. A remainder always takes its parent's state from here. The state
  // written back at the coming edge joins the waiting pass's own a cycle early.
  assign older_match = s4_valid && s4_writes_state && (s4_queue == s1_next_queue);

  always_ff @(posedge clk) begin
    older_state      <= older_match ? s4_store_state : s1_state_next;
    older_fast_state <= older_match ? s4_store_state : s1_state_next;
    older_fit_count  <= older_match ? s4_store_state.count[5:0] : s1_state_next.count[5:0];
  end

  // Select with a one-hot code and gates, and bring the high count bits
  // already decremented and tested for zero, so that the region walk of the
  // locate stage needs no carry chain after the select. Every group of about
  // eight select gates has its own copy of the match flops, because a single
  // copy needs a wide buffer tree ahead of the locate logic.
  assign source_state[0] = s2_forward_use;
  assign source_state[1] = s3_rotated.state_forward;
  assign source_state[2] = s4_check.state;
  assign source_state[3] = older_state;

  // Give every source's low count bits from a copy of their register, which
  // only the fast copies of the locate logic load. The older state, which is
  // loaded from the far side of the state array, has a whole copy for its
  // fast copy.
  assign fast_state[0] = s2_forward_use;
  assign fast_state[1] = s3_rotated.state_forward;
  assign fast_state[2] = s4_check.state;
  assign fast_state[3] = older_fast_state;

  assign source_count[0] = s2_fit_count;
  assign source_count[1] = s3_fit_count;
  assign source_count[2] = s4_fit_count;
  assign source_count[3] = older_fit_count;

  for (genvar source = 0; source < 4; source++) begin : g_source
    assign source_high_less[source] = source_state[source].count[23:6] - 18'd1;
  end

  always_comb begin
    locate_state = '0;
    for (int bit_index = 0; bit_index < $bits(queue_state_t); bit_index++) begin
      for (int source = 0; source < 4; source++) begin
        locate_state[bit_index] = locate_state[bit_index]
                                | (source_state[source][bit_index] & match_copy[bit_index / 8][source]);
      end
    end
  end

  always_comb begin
    count_high_less = '0;
    count_high_zero = 1'b0;
    for (int source = 0; source < 4; source++) begin
      for (int bit_index = 0; bit_index < 18; bit_index++) begin
        count_high_less[bit_index] = count_high_less[bit_index]
                                   | (source_high_less[source][bit_index] & match_copy[6 + bit_index / 9][source]);
      end
      count_high_zero = count_high_zero || ((source_state[source].count[23:6] == '0) && match_copy[8][source]);
    end
  end

  // Compare the sequence number of the waiting pass with the one that each
  // later stage will forward to it, a cycle ahead; only a register-file read
  // is compared in the locate cycle
  assign context_read = context_t'(context_read_data);
  assign s1_next_seq  = s1_from_head ? head_beat_seq : s1_pass.seq;

  assign seq_equal_next[0] = locate_info.seq_end == s1_next_seq;
  assign seq_equal_next[1] = s2_locate.seq_end == s1_next_seq;
  assign seq_equal_next[2] = s3_rotated.saved_context.seq == s1_next_seq;
  assign seq_equal_next[3] = s4_check.saved_context.seq == s1_next_seq;
  assign seq_equal_next[4] = s5_context.seq == s1_next_seq;
  assign seq_equal_next[5] = s6_context.seq == s1_next_seq;

  // Only a first pass checks for a gap, so the matches of a waiting pass
  // serve even when a remainder is chosen instead
  always_comb begin
    logic nearer_found;
    nearer_found = 1'b0;
    for (int stage = 0; stage < 6; stage++) begin
      context_match_nearest[stage] = context_match_first[stage] && !nearer_found;
      nearer_found                 = nearer_found || context_match_first[stage];
    end
  end

  assign seq_from_read_next = context_match_first == '0;
  assign gap_forward_next   = |(context_match_nearest & ~seq_equal_next);

  always_ff @(posedge clk) begin
    seq_from_read <= seq_from_read_next;
    gap_forward   <= gap_forward_next;
  end

  // Compare the register-file read in 4-bit groups that are kept nets, to
  // hold synthesis to a two-level tree after the read
  for (genvar group = 0; group < 8; group++) begin : g_seq_group
    assign seq_group_differs[group] = locate_tag.seq[4*group +: 4] != context_read.seq[4*group +: 4];
  end

  assign seq_differs = seq_from_read ? (|seq_group_differs) : gap_forward;

  // Forward the newest context from the stages whose writes the read missed
  always_comb begin
    if (context_match[1]) begin
      context_capture = s3_checked.saved_context;
    end else if (context_match[2]) begin
      context_capture = s4_check.saved_context;
    end else if (context_match[3]) begin
      context_capture = s5_context;
    end else if (context_match[4]) begin
      context_capture = s6_context;
    end else if (context_match[5]) begin
      context_capture = s7_context;
    end else begin
      context_capture = context_read;
    end
  end

  ddp_parser_locate u_locate (
    .pass         (locate_tag),
    .start_lane   (locate_lane),
    .span         (locate_span),
    .first_pass   (locate_first),
    .first_bytes  (locate_tag.bytes),
    .limits       (locate_limits),
    .fit_count    (locate_state.count[5:0]),
    .candidate    (locate_candidate),
    .info         (locate_info),
    .lead         (locate_lead),
    .continued    (locate_continued),
    .state        (locate_state),
    .high_less    (count_high_less),
    .high_zero    (count_high_zero),
    .seq_differs  (seq_differs),
    .count_merged (!state_match[0]),
    .result       (locate)
  );

  // Work out the split and check flags on the state of every source at once
  // and pick them by the match last, because the take decision waits on
  // them. Synthesis keeps only the logic of these two flags in the copies.
  for (genvar source = 0; source < 4; source++) begin : g_fast
    candidate_t candidate;
    locate_t    result;

    assign candidate = locate_candidates[{fast_state[source].header_digest, fast_state[source].data_digest}];

    ddp_parser_locate u_locate (
      .pass         (locate_tag),
      .start_lane   (locate_lane),
      .span         (locate_span),
      .first_pass   (locate_first),
      .first_bytes  (locate_tag.bytes),
      .limits       (locate_limits),
      .fit_count    (source_count[source]),
      .candidate    (candidate),
      .info         (locate_info),
      .lead         (locate_lead),
      .continued    (locate_continued),
      .state        (fast_state[source]),
      .high_less    (source_high_less[source]),
      .high_zero    (fast_state[source].count[23:6] == '0),
      .seq_differs  (seq_differs),
      .count_merged (source != 0),
      .result       (result)
    );

    assign source_split[source]       = result.split;
    assign source_needs_check[source] = result.needs_check;
    assign source_ahead[source]       = result.ahead;
    assign source_exact[source]       = result.exact;
    assign source_convertible[source] = result.convertible;
    assign source_remain[source]      = result.remain_early;
  end

  assign fast_split       = |(source_split & match_copy[9]);
  assign fast_needs_check = |(source_needs_check & match_copy[9]);
  assign fast_ahead       = |(source_ahead & match_copy[9]);
  assign fast_exact       = |(source_exact & match_copy[9]);
  assign fast_convertible = |(source_convertible & match_copy[9]);
  assign fast_remain      = |(source_remain & match_copy[9]);

  // Pick the next locate input. A remainder of an older beat goes first, once
  // its parent has been checked. A pass waits while an older pass of its
  // queue may still complete a header or leave a remainder; a header check
  // resolves at stage 4. A beat goes a cycle early behind a header that
  // cannot leave a remainder, on the state the header has if it passes.
  // Every case that can leave a remainder is covered by registered flags, so
  // the rotate stage is not waited for. A split remainder whose first part
  // was squashed leaves a replay as well.
  assign select_s4     = s3_valid && s3_rotated.remainder && !s3_plain && !s3_launched;
  assign select_s2     = locate_valid && fast_split && !select_s4;

  // Hand the rest of a beat after a header back from the rotate stage when
  // the locate stage is free. Every waiting pass holds back for that cycle.
  assign s2_remain = s2_valid && rotated.remain_ahead && !locate_valid;
  assign select_s3 = s2_remain && rotated.remain_now && !late_squash_now && !select_s4;

  // Hand the rest of a beat straight back from the locate stage after a
  // header continued from the previous beat whose PDU ends inside the beat,
  // when no pass of another queue waits. The locate inputs hold the beat on
  // these terms alone, as no other pass can enter then. The rest does not go
  // while an older pass of its queue in the rotate stage can still fail or
  // showed a gap, or while the header's own beat may show a gap, so that
  // only the header can squash it.
  //
  // The rest also waits while placement flags a backlog. Ingress then sets
  // no pace, and a beat taken sooner would only wait longer in placement,
  // which lengthens the header latency.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog_seen <= 1'b1;
    end else begin
      backlog_seen <= backlog;
    end
  end

  assign remain_hold  = locate_valid && fast_remain && !backlog_seen
                      && (!s1_next_valid || (s1_next_queue == locate_tag.queue_id));
  assign remain_take  = remain_hold && !select_s4;
  assign remain_block = (s2_valid && (s2_pass.queue_id == locate_tag.queue_id) && (s2_locate.needs_check || s2_locate.gap))
                      || seq_from_read || gap_forward;
  assign select_early = remain_take && !remain_block && !squash_now;
  assign s1_next_valid = head_take ? head_valid : s1_valid;
  assign s1_next_queue = s1_from_head ? head_queue : s1_pass.queue_id;
  assign next_is_beat  = (s1_from_head ? head.kind : s1_pass.kind) == KIND_BEAT;
  assign next_clear    = s1_from_head ? head_lead.clear : s1_lead.clear;
  assign next_zero     = s1_from_head ? head_lead.zero : s1_lead.zero;
  assign next_across   = s1_from_head ? head_lead.across : s1_lead.across;

  // A beat that goes ahead of a header and is squashed hunts as after a gap,
  // where a candidate that runs past the beat is not taken. A beat that may
  // hold such a candidate waits for the check instead, so that its hunt
  // takes the candidate as the next beat after a failed header must.
  assign rotate_blocks = s2_valid && ((s2_locate.needs_check && !((rotated.speculate || s2_early) && next_is_beat && !next_across))
                                      || s2_split_pending || s2_replay_due);

  // Let a beat follow a lane 0 header straight into the locate stage when
  // the beat cannot need a hunt replay and the header cannot meet a sequence
  // gap. A beat needs no replay when it holds no candidate, or when its
  // first candidate is a whole header at lane 0 that the header ahead leads
  // to.
  // An older header of the queue that can still fail must leave the header
  // here a hunt in place. A beat that went ahead with a candidate lets one
  // more lane 0 header follow it, and two such beats hold the next beat back
  // until the older header is checked. Every term but the header's own comes
  // from registers. A header whose rest of the beat went ahead may also fail
  // and squash the beat here as a gap would, and that beat may then need a
  // hunt replay unless it holds no candidate or is a hunt in place.
  assign s3_speculate_here = s3_valid && (s3_rotated.speculate || s3_in_place)
                           && (s3_pass.queue_id == locate_tag.queue_id);
  assign s3_launched_here  = s3_valid && s3_launched && (s3_pass.queue_id == locate_tag.queue_id);
  assign lead_go           = fast_ahead && next_is_beat
                           && ((next_clear && !locate_dependent)
                               || (next_zero && fast_exact && !(locate_dependent && s2_dependent)))
                           && !seq_from_read && !gap_forward && (!s3_speculate_here || fast_convertible)
                           && (!s3_launched_here || fast_convertible || locate_lead.clear);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locate_dependent <= 1'b0;
    end else begin
      locate_dependent <= select_s1 && locate_valid && fast_needs_check && lead_go && !next_clear
                        && (locate_tag.queue_id == s1_next_queue);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_dependent <= 1'b0;
    end else begin
      s2_dependent <= locate_dependent;
    end
  end

  // The locate results join the take decision last
  assign early_block  = select_s4 || s2_remain || (rotate_blocks && (s2_pass.queue_id == s1_next_queue));
  assign locate_block = locate_valid
                      && (fast_split || (fast_needs_check && !lead_go && (locate_tag.queue_id == s1_next_queue)));
  assign select_s1    = s1_next_valid && !early_block && !locate_block;
  assign take_next    = !s1_next_valid || (!early_block && !locate_block);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_s1      <= 1'b0;
      from_s2      <= 1'b0;
      from_s3      <= 1'b0;
      from_s4      <= 1'b0;
      from_early   <= 1'b0;
      s2_early     <= 1'b0;
      locate_valid <= 1'b0;
      data_from_s4 <= 1'b0;
    end else begin
      from_s1      <= select_s1;
      from_s2      <= select_s2;
      from_s3      <= select_s3;
      from_s4      <= select_s4;
      from_early   <= select_early;
      s2_early     <= select_early;
      locate_valid <= select_s1 || select_s2 || select_s3 || select_s4 || select_early;
      data_from_s4 <= !select_s1;
    end
  end

  // Read the context of the waiting pass every cycle. A remainder takes its
  // context from its parent, so the read is only used when the waiting pass
  // moves on, and the address needs no locate result.
  assign context_read_enable = s1_next_valid;
  assign context_read_queue  = s1_next_queue;

  // Work out now which later stage will forward to the next locate pass;
  // every stage moves one place on at the edge
  assign locate_writes_state   = locate.live || (locate_tag.kind != KIND_BEAT);
  assign locate_writes_context = locate.live || (locate_tag.kind == KIND_SETUP);

  // Find the stages ahead that hold the waiting pass's queue
  assign context_match_first[0] = locate_valid && locate_writes_context && (locate_tag.queue_id == s1_next_queue);
  assign context_match_first[1] = s2_valid && s2_writes_context && (s2_pass.queue_id == s1_next_queue);
  assign context_match_first[2] = s3_valid && s3_writes_context && (s3_pass.queue_id == s1_next_queue);
  assign context_match_first[3] = s4_valid && s4_writes_context && (s4_queue == s1_next_queue);
  assign context_match_first[4] = s5_valid && s5_writes_context && (s5_queue == s1_next_queue);
  assign context_match_first[5] = s6_valid && s6_writes_context && (s6_queue == s1_next_queue);

  assign state_match_near[0] = locate_valid && locate_writes_state && (locate_tag.queue_id == s1_next_queue);
  assign state_match_near[1] = s2_valid && s2_writes_state && (s2_pass.queue_id == s1_next_queue);
  assign state_match_near[2] = s3_valid && s3_writes_state && (s3_pass.queue_id == s1_next_queue);

  // A remainder's parent is the newest pass of its queue and sits in the
  // stage right after the one it is read from
  always_comb begin
    if (select_s4) begin
      state_match_next   = 4'b0100;
      context_match_next = 5'b00010;
    end else if (select_s3) begin
      state_match_next   = 4'b0010;
      context_match_next = 5'b00001;
    end else if (select_s2 || remain_take) begin
      state_match_next   = 4'b0001;
      context_match_next = '0;
    end else begin
      state_match_next[0] = state_match_near[0];
      state_match_next[1] = state_match_near[1] && !state_match_near[0];
      state_match_next[2] = state_match_near[2] && !state_match_near[1] && !state_match_near[0];
      state_match_next[3] = state_match_near == '0;
      context_match_next  = context_match_first[5:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_match   <= '0;
      match_copy    <= '{default: '0};
      context_match <= '0;
    end else begin
      state_match   <= state_match_next;
      match_copy    <= '{default: state_match_next};
      context_match <= context_match_next;
    end
  end

  // Stage 2. The wide data holds for a split remainder, which is the same
  // beat, and for the rest of a beat handed back from here, and is steered
  // by a register of its own, so that the locate selects keep a light load.
  ddp_clock_gate u_s2_data_gate (
    .clk       (clk),
    .enable    (!from_s2 && !from_s3 && !from_early && !s2_remain),
    .scan_en   (scan_en),
    .gated_clk (s2_data_gated_clk)
  );

  always_ff @(posedge s2_data_gated_clk) begin
    s2_data <= data_from_s4 ? ig_data : s1_pass.data;
  end

  assign s2_pass = pass_of(s2_tag, s2_data);

  always_ff @(posedge clk) begin
    s2_tag           <= locate_tag;
    s2_lane          <= locate_lane;
    s2_candidate     <= from_early ? '0 : locate_candidate;
    s2_info          <= locate_info;
    s2_state_in      <= locate_state;
    s2_locate        <= locate;
    s2_fine_select   <= {16{4'(1) << locate.header_position[1:0]}};
    s2_coarse_select <= {8{8'(1) << locate.header_position[4:2]}};
    s2_context       <= context_capture;
    s2_inherit       <= locate_inherit;
    s2_pushed_before <= locate_pushed_before;
    s2_extras        <= locate_extras;
    s2_split_pending <= locate.split && !select_s2;
    s2_split_served  <= locate.split && select_s2;
    s2_state_match   <= s2_valid && s2_writes_state && (s2_pass.queue_id == locate_tag.queue_id);
    s2_context_match <= s2_valid && s2_writes_context && (s2_pass.queue_id == locate_tag.queue_id);
    s2_length_match  <= s2_valid && s2_writes_context && (s2_pass.queue_id == locate_tag.queue_id);
  end

  // Mark a beat that went ahead of a header of its queue that has just
  // failed, or of a hunt in place that has found no candidate
  assign squash_now = s3_fails
                    && locate_valid && (locate_tag.kind == KIND_BEAT) && (locate_tag.queue_id == s3_pass.queue_id);

  // A lane 0 header that went ahead of the header in the rotate stage is
  // tracked, not squashed, when that header becomes a hunt in place. The
  // hunt takes the older header, and this one follows it as after the check.
  assign retrack_now = squash_now && late_squash_now && s2_convertible && locate_dependent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_squash  <= 1'b0;
      s2_convert <= 1'b0;
      s2_retrack <= 1'b0;
    end else begin
      s2_squash  <= squash_now && !retrack_now;
      s2_convert <= squash_now && !retrack_now && locate.convertible;
      s2_retrack <= retrack_now;
    end
  end

  always_ff @(posedge clk) begin
    s2_convertible <= locate.convertible;
  end

  // A squashed beat hands a hunt on to the pass behind it. Its position
  // fields are left as they are, because a hunting queue does not use them.
  // A hunt in place hands on the tracking state its header has if it passes.
  always_comb begin
    s2_forward_use = s2_forward_state;
    if (s2_squash) begin
      s2_forward_use.sync = s2_convert ? SYNC_TRACK : SYNC_HUNT;
      s2_forward_use.c2h  = 1'b0;
    end
    if (s2_retrack) begin
      s2_forward_use.sync = SYNC_TRACK;
    end
  end

  // The state a younger pass takes from here; a gap leaves the position as it
  // was. Only the rest of its beat follows a header continued into the beat
  // whose PDU ends inside it, and it takes the state the header has if it
  // passes.
  always_comb begin
    remain_state              = locate_state;
    remain_state.phase        = PHASE_HEADER;
    remain_state.count        = '0;
    remain_state.header_bytes = 5'd0;
    remain_state.c2h          = 1'b0;
    remain_state.window       = 5'd0;
  end

  always_ff @(posedge clk) begin
    s2_forward_state <= locate.state_next;
    s2_fit_count     <= locate.state_next.count[5:0];
    if (locate.remain_early) begin
      s2_forward_state <= remain_state;
      s2_fit_count     <= 6'd0;
    end
    if (locate.gap) begin
      s2_forward_state      <= locate_state;
      s2_forward_state.sync <= SYNC_HUNT;
      s2_forward_state.c2h  <= 1'b0;
      s2_fit_count          <= locate_state.count[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid      <= 1'b0;
      s2_beat_valid <= 1'b0;
    end else begin
      s2_valid      <= locate_valid;
      s2_beat_valid <= locate_valid && (locate_tag.kind == KIND_BEAT);
    end
  end

  assign s2_writes_state   = s2_locate.live || (s2_pass.kind != KIND_BEAT);
  assign s2_writes_context = s2_locate.live || (s2_pass.kind == KIND_SETUP);

  // The pass just ahead in the same queue has merged its header bytes by now.
  // The stored length field has a copy of the match to itself, because the
  // region decisions wait on it.
  always_comb begin
    context_use     = s2_context_match ? s3_checked.saved_context : s2_context;
    context_use.aux = s2_length_match ? s3_rotated.saved_context.aux : s2_context.aux;
  end

  assign state_use = s2_state_match ? s3_rotated.state_forward : s2_state_in;

  // A split remainder whose parent showed a gap is followed by a replay of
  // the beat from lane 0. The queue's next pass waits for that replay, which
  // would otherwise write the older beat's state over its own.
  assign s2_replay_due = (s2_inherit == 2'd1) && s3_rotated.replay_due;

  ddp_parser_rotate u_rotate (
    .pass          (s2_pass),
    .start_lane    (s2_lane),
    .candidate     (s2_candidate),
    .state_in      (state_use),
    .window_in     (s2_state_in.window),
    .locate        (s2_locate),
    .fine_select   (s2_fine_select),
    .coarse_select (s2_coarse_select),
    .context_in    (context_use),
    .split_pending (s2_split_pending),
    .split_served  (s2_split_served),
    .replay_due    (s2_replay_due),
    .squash        (s2_squash),
    .convert       (s2_convert),
    .retrack       (s2_retrack),
    .result        (rotated)
  );

  // Squash a beat that went ahead of a lane 0 header of its queue one stage
  // later than a beat behind the rotate stage, when the header fails. A beat
  // that met a gap of its own is already hunting and is left as it is.
  assign s3_in_place = s3_convert || s3_converted;
  assign s3_fails    = s3_valid && (((s3_rotated.speculate || s3_launched) && check.header_error)
                                    || (s3_in_place && !check.request));

  assign late_squash_now = s3_fails && s2_valid && (s2_pass.kind == KIND_BEAT) && (s2_pass.queue_id == s3_pass.queue_id)
                         && !s2_locate.gap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_late_squash <= 1'b0;
      s3_convert     <= 1'b0;
      s3_converted   <= 1'b0;
      s3_launched    <= 1'b0;
    end else begin
      s3_late_squash <= late_squash_now;
      s3_convert     <= late_squash_now && s2_convertible;
      s3_converted   <= s2_convert;
      s3_launched    <= select_s3 || s2_early;
    end
  end

  assign s3_plain = s3_late_squash && !s3_convert;

  // Stage 3. A late squashed beat forwards a hunt, or the tracking state of
  // its hunt in place.
  always_ff @(posedge clk) begin
    s3_pass           <= s2_pass;
    s3_candidate      <= s2_candidate;
    s3_info           <= s2_info;
    s3_rotated        <= rotated;
    if (late_squash_now) begin
      s3_rotated.state_forward.sync <= s2_convertible ? SYNC_TRACK : SYNC_HUNT;
      s3_rotated.state_forward.c2h  <= 1'b0;
    end
    s3_fit_count      <= rotated.state_forward.count[5:0];
    s3_digest_sums    <= rotated.digest_partial;
    s3_state_sums     <= rotated.digest_partial;
    s3_store_sums     <= rotated.digest_partial;
    s3_inherit        <= s2_inherit;
    s3_pushed_before  <= s2_pushed_before;
    s3_extras         <= s2_extras;
    if (s2_inherit == 2'd2) begin
      s3_pushed_before <= s4_pushed_before || s4_check.push;
      s3_extras        <= s4_extras + {1'b0, s4_check.push};
    end
    s3_writes_state   <= s2_writes_state;
    s3_writes_context <= s2_writes_context;
    s3_gap            <= s2_locate.gap;
    s3_dropped        <= s2_locate.dropped;
    s3_crc_in         <= s3_crc_in_next;
  end

  always_comb begin
    if (s4_valid && s4_writes_context && (s4_queue == s2_pass.queue_id)) begin
      s3_crc_in_next = s4_check.saved_context.crc;
    end else if (s5_valid && s5_writes_context && (s5_queue == s2_pass.queue_id)) begin
      s3_crc_in_next = s5_context.crc;
    end else if (s6_valid && s6_writes_context && (s6_queue == s2_pass.queue_id)) begin
      s3_crc_in_next = s6_context.crc;
    end else if (s7_valid && (s7_queue == s2_pass.queue_id)) begin
      s3_crc_in_next = s7_context.crc;
    end else begin
      s3_crc_in_next = s2_context.crc;
    end
  end

  // The header check value goes straight into its register: the pass just
  // ahead in the same queue adds to it in the cycle of this edge
  always_ff @(posedge clk) begin
    if (s3_valid && s3_writes_context && (s3_pass.queue_id == s2_pass.queue_id)) begin
      s3_check_in <= check.saved_context.crc;
    end else begin
      s3_check_in <= s3_crc_in_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid      <= 1'b0;
      s3_beat_valid <= 1'b0;
    end else begin
      s3_valid      <= s2_valid;
      s3_beat_valid <= s2_valid && (s2_pass.kind == KIND_BEAT);
    end
  end

  // Compare the header digest three times more, from copies of its sums, for
  // the descriptor and credit outcome, for the parse state forwarded to the
  // locate stage and for the copy of that state that is stored. One compare
  // cannot drive the selects of every result without a buffer tree.
  assign outcome_digest_match = header_digest_good(s3_digest_sums, s3_rotated.check_first, s3_check_in);
  assign state_digest_match   = header_digest_good(s3_state_sums, s3_rotated.check_first, s3_check_in);
  assign store_digest_match   = header_digest_good(s3_store_sums, s3_rotated.check_first, s3_check_in);

  // Take the header of a late hunt in place as a hunt candidate, which is
  // tracked and not placed, and whose sequence number goes to the context
  always_comb begin
    s3_checked = s3_rotated;
    if (s3_convert) begin
      s3_checked.hunt_header        = 1'b1;
      s3_checked.state_base.sync    = SYNC_TRACK;
      s3_checked.state_post.sync    = SYNC_TRACK;
      s3_checked.saved_context.datao = s3_rotated.request_seq;
      s3_checked.pre_push           = 1'b0;
      s3_checked.abort_pdu          = 1'b0;
      s3_checked.digest_pre         = 1'b0;
      s3_checked.digest_post        = 1'b0;
    end
  end

  // Check the header digest
  ddp_parser_check u_check (
    .rotated      (s3_checked),
    .check_in     (s3_check_in),
    .digest_match (digest_match),
    .result_pass  (check_pass),
    .result_fail  (check_fail)
  );

  assign check_decided = digest_match ? check_pass : check_fail;

  // A late squashed beat without a hunt in place places nothing and hands
  // on a hunt. It has no candidate to replay.
  always_comb begin
    check = check_decided;
    if (s3_plain) begin
      check.push          = 1'b0;
      check.header_accept = 1'b0;
      check.request       = 1'b0;
      check.header_error  = 1'b0;
      check.digest_valid  = 1'b0;
      check.digest_new    = 1'b0;
      check.digest_final  = 1'b0;
    end
  end

  // A pass split off in the next cycle takes its parent's descriptor counts
  // here, from the stage just ahead
  assign check_pushed_before = (s3_inherit == 2'd1) ? (s4_pushed_before || s4_check.push) : s3_pushed_before;
  assign check_extras        = (s3_inherit == 2'd1) ? (s4_extras + {1'b0, s4_check.push}) : s3_extras;

  // Work out the descriptor for either digest outcome, so that the compare
  // selects it last. The last pass of a beat that pushed earlier carries its
  // credit even when it has nothing else to place. A setup brings its own
  // credit from the input stage, which goes back at once unless the setup
  // pushes an abort.
  assign stage3_beat  = s3_pass.kind == KIND_BEAT;
  assign stage3_setup = s3_pass.kind == KIND_SETUP;
  assign stage3_last  = s3_rotated.last || (s3_plain && s3_rotated.remainder && !s3_launched);

  for (genvar digest = 0; digest < 2; digest++) begin : g_outcome
    check_t   decided;
    outcome_t result;
    logic     push;

    assign decided = (digest == 1) ? check_pass : check_fail;
    assign push    = decided.push && !s3_plain;

    always_comb begin
      result.descriptor_valid = s3_valid && (push || (stage3_last && check_pushed_before));
      result.credit_push      = result.descriptor_valid && (!stage3_beat || stage3_last);
      result.credit_extra     = result.descriptor_valid && stage3_beat && !stage3_last;
      result.credit_return    = s3_valid && !result.descriptor_valid && (stage3_beat ? stage3_last : stage3_setup);
      result.lane             = decided.lane;
      result.count            = push ? decided.count : 6'd0;
      result.hdr              = push && decided.header_accept;
      result.pdu_end          = push && decided.pdu_end;
      result.abort_pdu        = push && decided.abort_pdu;
      result.request          = s3_valid && decided.request && !s3_plain;
      result.header_error     = s3_valid && decided.header_error && !s3_plain;
    end
  end

  assign outcome = outcome_digest_match ? g_outcome[1].result : g_outcome[0].result;

  // Credit changes reach the counter one cycle after the push, to keep the
  // check stage off the rx_ready path. Spare descriptor entries cover the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_push   <= 1'b0;
      credit_extra  <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      credit_push   <= outcome.credit_push;
      credit_extra  <= outcome.credit_extra;
      credit_return <= outcome.credit_return;
    end
  end

  always_ff @(posedge clk) begin
    credit_push_extra <= stage3_beat ? check_extras : 2'd0;
  end

  always_ff @(posedge clk) begin
    ig_queue   <= s3_pass.queue_id;
    ig_data    <= s3_pass.data;
    ig_lane    <= outcome.lane;
    ig_count   <= outcome.count;
    ig_hdr     <= outcome.hdr;
    ig_cid     <= check.cid;
    ig_datao   <= check.datao;
    ig_datal   <= check.datal;
    ig_pdu_end <= outcome.pdu_end;
    ig_abort   <= outcome.abort_pdu;
    ig_credit  <= outcome.credit_push;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ig_valid                 <= 1'b0;
      cnt_header_error         <= 1'b0;
      cnt_sequence_gap         <= 1'b0;
      cnt_beat_dropped         <= 1'b0;
      cnt_confirmation_dropped <= 1'b0;
    end else begin
      ig_valid                 <= outcome.descriptor_valid;
      cnt_header_error         <= outcome.header_error;
      cnt_sequence_gap         <= s3_valid && s3_gap;
      cnt_beat_dropped         <= s3_valid && s3_dropped;
      cnt_confirmation_dropped <= s3_valid && check.confirm_drop;
    end
  end

  // Send accepted candidates to the request queue a cycle later, from
  // registers beside the check. The queue counts the held one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_push <= 1'b0;
    end else begin
      request_push <= outcome.request;
    end
  end

  always_ff @(posedge clk) begin
    request_queue <= s3_pass.queue_id;
    request_seq   <= check.request_seq;
  end

  // Stage 4. The data digest range is turned to its window lanes here, in
  // parallel with the header check, and split where the window ends. The
  // split masks do not depend on the header digest, so they are taken from
  // the passing result. The beat itself stays in ig_data.
  assign digest_turned = rotate_bytes(s3_pass.data, s3_rotated.digest_shift);

  for (genvar lane = 0; lane < 32; lane++) begin : g_digest_split
    assign digest_current[8*lane +: 8] = check_pass.digest_current[lane] ? digest_turned[8*lane +: 8] : 8'h00;
    assign digest_next[8*lane +: 8]    = check_pass.digest_next[lane] ? digest_turned[8*lane +: 8] : 8'h00;
  end

  always_ff @(posedge clk) begin
    s4_queue          <= s3_pass.queue_id;
    s4_check          <= check;
    s4_check.state    <= state_digest_match ? check_pass.state : check_fail.state;
    s4_store_state    <= store_digest_match ? check_pass.state : check_fail.state;
    if (s3_plain) begin
      s4_check.state.sync <= SYNC_HUNT;
      s4_check.state.c2h  <= 1'b0;
      s4_store_state.sync <= SYNC_HUNT;
      s4_store_state.c2h  <= 1'b0;
    end
    s4_fit_count      <= state_digest_match ? check_pass.state.count[5:0] : check_fail.state.count[5:0];
    s4_current        <= digest_current;
    s4_next           <= digest_next;
    s4_writes_state   <= s3_writes_state;
    s4_writes_context <= s3_writes_context;
    s4_pushed_before  <= check_pushed_before;
    s4_extras         <= check_extras;
    if (s5_valid && s5_writes_context && (s5_queue == s3_pass.queue_id)) begin
      s4_crc_in <= s5_context.crc;
    end else if (s6_valid && s6_writes_context && (s6_queue == s3_pass.queue_id)) begin
      s4_crc_in <= s6_context.crc;
    end else if (s7_valid && (s7_queue == s3_pass.queue_id)) begin
      s4_crc_in <= s7_context.crc;
    end else begin
      s4_crc_in <= s3_crc_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  // Write the parse state back from its own copy of the stage 4 state, so
  // that the copy forwarded to the locate stage keeps a light load
  for (genvar queue_index = 0; queue_index < 32; queue_index++) begin : g_queue
    logic         write_here;
    logic         gated_clk;
    queue_state_t entry;

    assign write_here = (s4_valid && s4_writes_state && (s4_queue == 5'(queue_index))) || !rst_n;

    ddp_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_here),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        entry.enable <= 1'b0;
      end else begin
        entry <= s4_store_state;
      end
    end

    assign state_array[queue_index] = entry;
  end

  // Reduce the data digest range to window sums, then combine them
  ddp_crc32c u_data_digest (
    .current_bytes  (s4_current),
    .next_bytes     (s4_next),
    .sum_current    (sum_current),
    .sum_wrapped    (sum_wrapped),
    .partial_from   ({s5_crc_in, s7_context.crc, s6_context.crc}),
    .partial_held   (s5_context.crc),
    .combine_select (s5_partial_select),
    .combine_wrap   (s5_wrap),
    .take_plain     (s5_take_plain),
    .take_wrapped   (s5_take_wrapped),
    .take_raw       (s5_take_raw),
    .take_held      (s5_take_held),
    .sums_current   (s5_sum_current),
    .sums_wrapped   (s5_sum_wrapped),
    .partial_out    (partial_out),
    .partial_next   (partial_next),
    .final_value    (s6_partial),
    .final_window   (s6_window_end),
    .final_good     (final_good)
  );

  // Stage 5. The source of the partial digest is also kept one-hot for the
  // window combine, with the start value as a fourth source for a new
  // digest, and joined with the outcome of the pass for the context value.
  assign partial_select_next[0] = s5_valid && s5_writes_context && (s5_queue == s4_queue);
  assign partial_select_next[1] = s6_valid && s6_writes_context && (s6_queue == s4_queue) && !partial_select_next[0];
  assign partial_select_next[2] = partial_select_next[1:0] == 2'b00;
  assign combine_select_next    = s4_check.digest_new ? 4'b1000 : {1'b0, partial_select_next};

  always_ff @(posedge clk) begin
    s5_queue          <= s4_queue;
    s5_state          <= s4_store_state;
    s5_writes_state   <= s4_writes_state;
    s5_writes_context <= s4_writes_context;
    s5_context        <= s4_check.saved_context;
    s5_digest_valid   <= s4_check.digest_valid;
    s5_digest_final   <= s4_check.digest_final;
    s5_wrap           <= s4_check.digest_wrap;
    s5_window_end     <= s4_check.digest_end;
    s5_sum_current    <= sum_current;
    s5_sum_wrapped    <= sum_wrapped;
    s5_event_cid      <= s4_check.event_cid;
    s5_event_datao    <= s4_check.event_datao;
    s5_partial_select <= combine_select_next;
    s5_take_plain     <= combine_select_next & {4{s4_check.crc_from_data && s4_check.digest_valid && !s4_check.digest_wrap}};
    s5_take_wrapped   <= combine_select_next & {4{s4_check.crc_from_data && s4_check.digest_valid && s4_check.digest_wrap}};
    s5_take_raw       <= partial_select_next & {3{s4_check.crc_from_data && !s4_check.digest_valid}};
    s5_take_held      <= !s4_check.crc_from_data;
    if (s6_valid && s6_writes_context && (s6_queue == s4_queue)) begin
      s5_crc_in <= s6_context.crc;
    end else if (s7_valid && (s7_queue == s4_queue)) begin
      s5_crc_in <= s7_context.crc;
    end else begin
      s5_crc_in <= s4_crc_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  // Stage 6
  always_ff @(posedge clk) begin
    s6_queue          <= s5_queue;
    s6_writes_context <= s5_writes_context;
    s6_context        <= s5_context;
    s6_context.crc    <= partial_next;
    s6_final       <= s5_digest_valid && s5_digest_final;
    s6_partial     <= partial_out;
    s6_window_end  <= s5_window_end;
    s6_event_cid   <= s5_event_cid;
    s6_event_datao <= s5_event_datao;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  // Write the context and keep a copy for passes that read it at this edge
  assign context_write_enable = s6_valid && s6_writes_context;
  assign context_write_queue  = s6_queue;
  assign context_write_data   = s6_context;

  always_ff @(posedge clk) begin
    s7_queue   <= s6_queue;
    s7_context <= s6_context;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid              <= 1'b0;
      ev_ig_valid           <= 1'b0;
      cnt_data_digest_error <= 1'b0;
    end else begin
      s7_valid              <= s6_valid && s6_writes_context;
      ev_ig_valid           <= s6_valid && s6_final && !final_good;
      cnt_data_digest_error <= s6_valid && s6_final && !final_good;
    end
  end

  // Report a bad data digest
  always_ff @(posedge clk) begin
    ev_ig_data <= {s6_event_datao, 7'd0, s6_event_cid, s6_queue, 4'd3};
  end

  // The beat flags have registers of their own, as placement decodes them
  // at the far side of the block
  assign ahead_valid = {s3_beat_valid, s2_beat_valid, s1_beat_valid};
  assign ahead_queue = {s3_pass.queue_id, s2_pass.queue_id, s1_pass.queue_id};

endmodule
