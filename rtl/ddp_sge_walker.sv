// SGE walker and piece generation

module ddp_sge_walker #(
  parameter int CREDITS = 12,
  parameter int MIN_CREDITS = 2,
  parameter int WORK_TARGET = 12
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          ig_valid,
  input  logic [4:0]    ig_queue,
  input  logic [255:0]  ig_data,
  input  logic [4:0]    ig_lane,
  input  logic [5:0]    ig_count,
  input  logic          ig_hdr,
  input  logic [15:0]   ig_cid,
  input  logic [31:0]   ig_datao,
  input  logic [23:0]   ig_datal,
  input  logic          ig_pdu_end,
  input  logic          ig_abort,
  input  logic          ig_credit,
  input  logic [5:0]    ig_ahead_valid,
  input  logic [29:0]   ig_ahead_queue,
  output logic          be_credit,
  output logic          be_backlog,

  input  logic          sg_valid,
  output logic          sg_ready,
  input  logic [10:0]   sg_index,
  input  logic [123:0]  sg_word,
  input  logic          cs_valid,
  output logic          cs_ready,
  input  logic [10:0]   cs_slot,
  input  logic [10:0]   cs_head,
  input  logic [23:0]   cs_length,
  input  logic [3:0]    cs_generation,
  input  logic          td_valid,
  output logic          td_ready,
  input  logic [10:0]   td_slot,
  output logic          td_done,
  input  logic          slot_mark,
  input  logic          slot_mark_teardown,
  input  logic [4:0]    slot_mark_queue,
  output logic          init_done,
  output logic          ev_lookup_valid,
  output logic [63:0]   ev_lookup_data,
  output logic          cnt_pdu_placed,
  output logic          cnt_pdu_not_placed,
  input  logic          cfg_place_enable,

  output logic          pc_valid,
  input  logic          pc_ready,
  output logic [4:0]    pc_queue,
  output logic [10:0]   pc_slot,
  output logic [3:0]    pc_generation,
  output logic [63:0]   pc_addr,
  output logic [255:0]  pc_data,
  output logic [4:0]    pc_lane,
  output logic [5:0]    pc_count,
  output logic          pc_first,
  output logic          pc_stop,
  output logic          pc_more,
  output logic          td_check,
  output logic [10:0]   td_check_slot,
  input  logic          td_slot_busy
);

  localparam int DEPTH = CREDITS + 8;
  localparam int SLOTS = CREDITS + 5;
  localparam int SLOT_BITS = $clog2(SLOTS);

  localparam logic [2:0] KIND_SETUP = 3'd1;
  localparam logic [2:0] KIND_TEARDOWN = 3'd2;
  localparam logic [2:0] KIND_WRITEBACK = 3'd3;

  typedef enum logic [2:0] {
    MODE_HEAD,
    MODE_WALK,
    MODE_RECHECK,
    MODE_DATA,
    MODE_LINK,
    MODE_NORM
  } mode_t;

  // Cut a piece at the end of its page
  function automatic logic [5:0] page_size(input logic [5:0] size, input logic [11:0] address);
    logic [6:0] page_room;
    page_room = 7'd32 - {2'b00, address[4:0]};
    if (address[11:5] == 7'h7f && page_room < {1'b0, size}) begin
      return page_room[5:0];
    end
    return size;
  endfunction

  // Size a piece by pass, entry and page, with the entry's room given as a
  // flag for under 64 bytes and its low bits
  function automatic logic [5:0] piece_size(input logic [5:0] count, input logic room_short, input logic [5:0] room, input logic [11:0] address);
    if (room_short && room < count) begin
      return page_size(room, address);
    end
    return page_size(count, address);
  endfunction

  // Check a table word
  function automatic logic [3:0] word_reason(input logic enable, input logic [15:6] cid, input logic [27:0] word, input logic [32:0] data_end);
    logic [3:0] reason;
    if (!enable) begin
      reason = 4'd7;
    end else if (cid[15:10] != '0) begin
      reason = 4'd5;
    end else if (word[27:4] == '0) begin
      reason = 4'd1;
    end else if (cid[9:6] != word[3:0]) begin
      reason = 4'd2;
    end else if (data_end > {9'd0, word[27:4]}) begin
      reason = 4'd3;
    end else begin
      reason = 4'd0;
    end
    return reason;
  endfunction

  // Reduce three numbers to a sum and a carry vector, {sum, carry}
  function automatic logic [51:0] carry_save(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c, input logic carry_in);
    return {a ^ b ^ c, (a[24:0] & b[24:0]) | (a[24:0] & c[24:0]) | (b[24:0] & c[24:0]), carry_in};
  endfunction

  // Join neighbouring generate and propagate pairs of the low count
  // elements, {propagate, generate}
  function automatic logic [31:0] carry_join(input logic [31:0] generate_in, input logic [31:0] propagate_in, input int count);
    logic [15:0] generate_out;
    logic [15:0] propagate_out;
    for (int pair = 0; pair < 16; pair++) begin
      if (2 * pair + 1 < count) begin
        generate_out[pair] = generate_in[2 * pair + 1] | (propagate_in[2 * pair + 1] & generate_in[2 * pair]);
        propagate_out[pair] = propagate_in[2 * pair + 1] & propagate_in[2 * pair];
      end else if (2 * pair < count) begin
        generate_out[pair] = generate_in[2 * pair];
        propagate_out[pair] = propagate_in[2 * pair];
      end else begin
        generate_out[pair] = 1'b0;
        propagate_out[pair] = 1'b1;
      end
    end
    return {propagate_out, generate_out};
  endfunction

  // Carry generate and propagate over a span, one level of a 12-bit prefix
  // adder, {propagate, generate}
  function automatic logic [23:0] prefix_level(input logic [11:0] generate_in, input logic [11:0] propagate_in, input int span);
    logic [11:0] generate_out;
    logic [11:0] propagate_out;
    generate_out = generate_in;
    propagate_out = propagate_in;
    for (int bit_index = span; bit_index < 12; bit_index++) begin
      generate_out[bit_index] = generate_in[bit_index] | (propagate_in[bit_index] & generate_in[bit_index - span]);
      propagate_out[bit_index] = propagate_in[bit_index] & propagate_in[bit_index - span];
    end
    return {propagate_out, generate_out};
  endfunction

  // Carry generate and propagate over a span, one level of a 27-bit prefix
  // adder, {propagate, generate}
  function automatic logic [53:0] wide_level(input logic [26:0] generate_in, input logic [26:0] propagate_in, input int span);
    logic [26:0] generate_out;
    logic [26:0] propagate_out;
    generate_out = generate_in;
    propagate_out = propagate_in;
    for (int bit_index = span; bit_index < 27; bit_index++) begin
      generate_out[bit_index] = generate_in[bit_index] | (propagate_in[bit_index] & generate_in[bit_index - span]);
      propagate_out[bit_index] = propagate_in[bit_index] & propagate_in[bit_index - span];
    end
    return {propagate_out, generate_out};
  endfunction

  // Step the high address bits by a carry of -1 to +2
  function automatic logic [39:0] high_step(input logic [2:0] carry, input logic [39:0] high, input logic [39:0] less,
                                            input logic [39:0] more, input logic [39:0] more_two);
    case (carry)
      3'b111: return less;
      3'b001: return more;
      3'b010: return more_two;
      default: return high;
    endcase
  endfunction

  // Spread a one to every higher bit, one level of a prefix OR
  function automatic logic [17:0] spread_level(input logic [17:0] bits, input int span);
    logic [17:0] spread;
    spread = bits;
    for (int bit_index = span; bit_index < 18; bit_index++) begin
      spread[bit_index] = bits[bit_index] | bits[bit_index - span];
    end
    return spread;
  endfunction

  // Queue the descriptors

  logic                   head_valid;
  logic [91:0]            head_descriptor;
  logic [SLOT_BITS-1:0]   head_data_slot;
  logic                   head_slot_used;
  logic [$clog2(DEPTH + 1)-1:0] fifo_count;
  logic                   head_move;
  logic [SLOT_BITS-1:0]   beat_slot;
  logic                   beat_release;
  logic [SLOT_BITS-1:0]   release_slot;
  logic [255:0]           beat_data;
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH*5-1:0]     entry_queue;
  logic [DEPTH-1:0]       entry_data;
  logic [DEPTH-1:0]       entry_abort;

  ddp_walker_fifo #(
    .CREDITS (CREDITS),
    .SLOTS   (SLOTS)
  ) u_fifo (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (ig_valid),
    .push_descriptor ({ig_queue, ig_lane, ig_count, ig_hdr, ig_cid, ig_datao, ig_datal, ig_pdu_end, ig_abort, ig_credit}),
    .push_data       (ig_data),
    .pop             (head_move),
    .head_valid      (head_valid),
    .head_descriptor (head_descriptor),
    .head_data_slot  (head_data_slot),
    .head_slot_used  (head_slot_used),
    .count           (fifo_count),
    .read_slot       (beat_slot),
    .read_data       (beat_data),
    .release_beat    (beat_release),
    .release_slot    (release_slot),
    .entry_valid     (entry_valid),
    .entry_queue     (entry_queue),
    .entry_data      (entry_data),
    .entry_abort     (entry_abort)
  );

  // Declare the stages

  // T holds the header whose table read is in flight
  logic                  t_valid;
  logic [91:0]           t_descriptor;
  logic [SLOT_BITS-1:0]  t_data_slot;
  logic                  t_slot_used;

  // C holds the table word while its cursor entry is read
  logic                  c_valid;
  logic [4:0]            c_queue;
  logic [4:0]            c_lane;
  logic [5:0]            c_count;
  logic                  c_hdr;
  logic [15:0]           c_cid;
  logic [31:0]           c_datao;
  logic                  c_pdu_end;
  logic                  c_abort;
  logic                  c_credit;
  logic [SLOT_BITS-1:0]  c_data_slot;
  logic                  c_slot_used;
  logic [38:0]           c_word;
  logic [3:0]            c_reason;
  logic [32:0]           c_end;
  logic [24:0]           c_pass_end;
  logic                  c_stale;
  logic                  c_have;
  logic                  c_fresh;

  // Keep the cursor entry for C, as read
  logic [125:0]          held_sge;
  logic [10:0]           held_index;
  logic [51:0]           held_inside;
  logic [51:0]           held_over;
  logic [23:0]           held_page;

  // K holds a descriptor that left C while P was busy
  logic                  k_valid;
  logic                  k_full;
  logic [4:0]            k_queue;
  logic [4:0]            k_lane;
  logic [5:0]            k_count;
  logic                  k_hdr;
  logic [15:0]           k_cid;
  logic [31:0]           k_datao;
  logic                  k_pdu_end;
  logic                  k_abort;
  logic                  k_credit;
  logic [SLOT_BITS-1:0]  k_data_slot;
  logic                  k_slot_used;
  logic [38:0]           k_word;
  logic [3:0]            k_reason;
  logic [32:0]           k_end;
  logic [24:0]           k_pass_end;
  logic                  k_stale;
  logic                  k_have;
  logic [125:0]          k_sge;
  logic [10:0]           k_index;
  logic [51:0]           k_inside;
  logic [51:0]           k_over;
  logic [23:0]           k_page;

  // P walks and cuts pieces
  logic                  p_valid;
  mode_t                 p_mode;
  logic [4:0]            p_queue;
  logic [4:0]            p_lane;
  logic [5:0]            p_count;
  logic                  p_hdr;
  logic [15:0]           p_cid;
  logic [31:0]           p_datao;
  logic                  p_pdu_end;
  logic                  p_abort;
  logic                  p_credit;
  logic [SLOT_BITS-1:0]  p_data_slot;
  logic                  p_slot_used;
  logic [38:0]           p_word;
  logic [3:0]            p_reason;
  logic [32:0]           p_end;
  logic [24:0]           p_pass_end;
  logic [1:0]            p_steps;
  logic [5:0]            p_pending;
  logic                  p_at_noff;

  // Hold the entry under test, as read
  logic                  ent_valid;
  logic [125:0]          ent_sge;
  logic [10:0]           ent_index;
  logic [51:0]           ent_inside;
  logic [51:0]           ent_over;
  logic [23:0]           ent_page;

  // Copy the queue state
  logic                  s_in_pdu;
  logic                  s_own;
  logic                  s_first;
  logic                  s_whole;
  logic [5:0]            s_cid;
  logic [23:0]           s_tlen;
  logic [3:0]            s_tgen;
  logic [10:0]           s_index;
  logic [63:0]           s_addr;
  logic [23:0]           s_left;
  logic [23:0]           s_noff;
  logic [10:0]           s_link;
  logic                  s_last;

  // Take P's next state from the link fit's two outcomes
  typedef struct packed {
    logic                 p_valid;
    logic [2:0]           p_mode;
    logic [4:0]           p_queue;
    logic [4:0]           p_lane;
    logic [5:0]           p_count;
    logic                 p_pdu_end;
    logic                 p_abort;
    logic                 p_credit;
    logic [SLOT_BITS-1:0] p_data_slot;
    logic                 p_slot_used;
    logic                 k_valid;
    logic [4:0]           in_queue;
    logic                 p_queue_hit;
    logic                 p_walk_arrive;
    logic                 p_at_noff;
    logic [3:0]           s_control;
    logic [168:0]         s_data;
    logic                 save_valid;
    logic [3:0]           save_control;
    logic [168:0]         save_data;
    logic                 beat_release;
    logic                 beat_done;
    logic                 pc_valid;
    logic                 cnt_pdu_placed;
  } p_next_t;

  p_next_t               p_next;

  // Track SGE reads in flight
  logic                  p_walk_arrive;
  logic                  idle_arrive;
  logic [7:0]            read_bank;
  logic [10:0]           read_index;

  // Unpack the fields

  logic [4:0]  head_queue;
  logic        head_hdr;
  logic [5:0]  head_cid;

  assign head_queue = head_descriptor[91:87];
  assign head_hdr = head_descriptor[75];
  assign head_cid = head_descriptor[64:59];

  logic [4:0]  t_queue;
  logic [5:0]  t_count;
  logic        t_hdr;
  logic [15:0] t_cid;
  logic [31:0] t_datao;
  logic [23:0] t_datal;
  logic [32:0] t_end;
  logic [24:0] t_pass_end;

  assign t_queue = t_descriptor[91:87];
  assign t_count = t_descriptor[81:76];
  assign t_hdr = t_descriptor[75];
  assign t_cid = t_descriptor[74:59];
  assign t_datao = t_descriptor[58:27];
  assign t_datal = t_descriptor[26:3];
  assign t_end = {1'b0, t_datao} + {9'd0, t_datal};
  assign t_pass_end = {1'b0, t_datao[23:0]} + {19'd0, t_count};

  // Look up the command table

  logic        write_valid;
  logic [2:0]  write_kind;
  logic [10:0] write_slot;
  logic [38:0] write_word;
  logic [10:0] other_slot;
  logic        stage_ready;
  logic [38:0] stage_word;
  logic [3:0]  stage_reason;
  logic        writeback_valid;
  logic [10:0] writeback_slot;
  logic [38:0] writeback_word;
  logic        walk_write_valid;
  logic [10:0] walk_write_slot;
  logic [38:0] walk_write_word;
  logic        walk_write_taken;
  logic        sge_write_pending;
  logic        lookup_ready;
  logic        order_retire;
  logic        order_clear;
  logic        t_hold;

  ddp_cmd_lookup u_lookup (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_place_enable  (cfg_place_enable),
    .init_done         (init_done),
    .cs_valid          (cs_valid),
    .cs_ready          (cs_ready),
    .cs_slot           (cs_slot),
    .cs_head           (cs_head),
    .cs_length         (cs_length),
    .cs_generation     (cs_generation),
    .sge_write_pending (sge_write_pending),
    .td_valid          (td_valid),
    .td_ready          (td_ready),
    .td_slot           (td_slot),
    .td_done           (td_done),
    .td_check          (td_check),
    .td_check_slot     (td_check_slot),
    .td_slot_busy      (td_slot_busy),
    .order_retire      (order_retire),
    .order_clear       (order_clear),
    .piece_valid       (pc_valid),
    .piece_slot        (pc_slot),
    .writeback_valid   (writeback_valid),
    .writeback_slot    (writeback_slot),
    .writeback_word    (writeback_word),
    .walk_write_valid  (walk_write_valid),
    .walk_write_slot   (walk_write_slot),
    .walk_write_word   (walk_write_word),
    .walk_write_taken  (walk_write_taken),
    .write_valid       (write_valid),
    .write_kind        (write_kind),
    .write_slot        (write_slot),
    .write_word        (write_word),
    .other_slot        (other_slot),
    .head_read         (head_valid && head_hdr),
    .head_slot         ({head_queue, head_cid}),
    .head_move         (head_move),
    .stage_valid       (t_valid && t_hdr),
    .stage_slot        ({t_queue, t_cid[5:0]}),
    .stage_cid         (t_cid[15:6]),
    .stage_end         (t_end),
    .stage_ready       (lookup_ready),
    .stage_word        (stage_word),
    .stage_reason      (stage_reason)
  );

  // Read the SGE pool

  logic [7:0]    sge_enable;
  logic [7:0]    sge_write;
  logic [63:0]   sge_address;
  logic [127:0]  sge_write_data;
  logic [1023:0] sge_read_data;
  logic [125:0]  entry_word;
  logic [63:0]   q_address;
  logic [23:0]   q_length;
  logic [23:0]   q_start;
  logic [10:0]   q_link;
  logic          q_last;

  ddp_sram_sge u_pool (
    .clk        (clk),
    .enable     (sge_enable),
    .write      (sge_write),
    .address    (sge_address),
    .write_data (sge_write_data),
    .read_data  (sge_read_data)
  );

  // Select the bank read last cycle, one-hot to keep the select fanout low
  always_comb begin
    entry_word = '0;
    for (int bank = 0; bank < 8; bank++) begin
      entry_word = entry_word | (sge_read_data[128*bank +: 126] & {126{read_bank[bank]}});
    end
  end
  assign q_address = entry_word[123:60];
  assign q_length = entry_word[59:36];
  assign q_start = entry_word[35:12];
  assign q_link = entry_word[11:1];
  assign q_last = entry_word[0];

  // Start the entry tests as the entry arrives, with one carry-save row each
  // against the offsets of the header that will test it, so that only the
  // carry trees are left for P. Inside is start + length - DATAO - 1, and
  // over is the pass end - start - length - 1.
  logic [23:0] arrive_datao;
  logic [24:0] arrive_pass_end;
  logic [51:0] arrive_inside;
  logic [51:0] arrive_over;
  logic [23:0] arrive_page;

  assign arrive_datao = c_fresh ? c_datao[23:0] : p_datao[23:0];
  assign arrive_pass_end = c_fresh ? c_pass_end : p_pass_end;
  assign arrive_inside = carry_save({2'b00, q_start}, {2'b00, q_length}, ~{2'b00, arrive_datao}, 1'b0);
  assign arrive_over = carry_save({1'b0, arrive_pass_end}, ~{2'b00, q_start}, ~{2'b00, q_length}, 1'b1);

  // Start the low 12 bits of the host address the same way, for the page
  // test, as {sum, carry} of address + DATAO - start
  logic [51:0] arrive_address;

  assign arrive_address = carry_save({14'd0, q_address[11:0]}, {14'd0, arrive_datao[11:0]}, {14'd0, ~q_start[11:0]}, 1'b1);
  assign arrive_page = {arrive_address[37:26], arrive_address[11:0]};

  // Watch the table writes

  logic snoop_c;
  logic snoop_c_cursor;
  logic snoop_c_command;
  logic snoop_k;
  logic snoop_k_cursor;
  logic snoop_k_command;
  logic snoop_p;
  logic drop_write;
  logic drop_teardown;
  logic drop_p;
  logic p_queue_hit;
  logic p_cid_hit;

  assign snoop_c = write_valid && c_valid && c_hdr && write_slot == {c_queue, c_cid[5:0]};
  assign snoop_c_cursor = snoop_c && write_kind == KIND_WRITEBACK;
  assign snoop_c_command = snoop_c && write_kind != KIND_WRITEBACK;
  assign snoop_k = write_valid && k_valid && k_hdr && write_slot == {k_queue, k_cid[5:0]};
  assign snoop_k_cursor = snoop_k && write_kind == KIND_WRITEBACK;
  assign snoop_k_command = snoop_k && write_kind != KIND_WRITEBACK;
  assign snoop_p = write_valid && p_valid && p_hdr && p_queue_hit && p_cid_hit && (p_mode == MODE_HEAD || p_mode == MODE_WALK || p_mode == MODE_RECHECK);
  assign drop_write = write_valid && (write_kind == KIND_SETUP || write_kind == KIND_TEARDOWN);
  assign drop_teardown = (write_kind == KIND_TEARDOWN);
  assign drop_p = drop_write && p_valid && write_slot == {p_queue, s_cid};

  // Move the stages. C moves on when K is empty, into P if P takes a
  // descriptor in this cycle and into K otherwise, so that no stage before P
  // waits for P's decision.

  logic pc_free;
  logic c_wants;
  logic c_needs;
  logic c_entry;
  logic c_ready;
  logic c_move;
  logic c_free;
  logic k_needs;
  logic t_move;
  logic t_free;

  assign pc_free = !pc_valid || pc_ready;
  assign c_wants = c_valid && c_hdr && c_reason == 4'd0 && !c_stale;
  assign c_needs = c_wants && !snoop_c_command;
  assign c_entry = (c_have || c_fresh) && !snoop_c_cursor;
  assign c_ready = c_valid && (!c_needs || c_entry);
  assign c_move = c_ready && !k_valid;
  assign c_free = !c_valid || c_move;
  assign k_needs = k_hdr && k_reason == 4'd0 && !k_stale && !snoop_k_command;
  assign stage_ready = lookup_ready && !t_hold;
  assign t_move = t_valid && (!t_hdr || stage_ready) && c_free && !t_hold;
  assign t_free = !t_valid || t_move;
  assign head_move = head_valid && t_free;

  // Cut pieces in P

  logic        own_match;
  logic [5:0]  a_piece;
  logic        a_all;
  logic        a_entry_end;
  logic [63:0] a_addr_next;
  logic [63:0] ent_address;
  logic [23:0] ent_length;
  logic [23:0] ent_start;
  logic [10:0] ent_link;
  logic        ent_last;
  logic [25:0] e_left;
  logic        e_ahead;
  logic        e_inside;
  logic [5:0]  e_room;
  logic [11:0] e_page;
  logic [63:0] e_addr;
  logic [5:0]  e_piece;
  logic        e_all;
  logic        e_entry_end;
  logic        e_found;
  logic        e_before;

  assign own_match = s_own && s_cid == p_cid[5:0];

  // Size a piece from the queue state
  // Find whether the piece takes the whole pass or ends the entry from the
  // cuts themselves, which is shallower than comparing the piece size
  logic a_short;
  logic a_page_end;

  assign a_piece = piece_size(p_count, s_left[23:6] == '0, s_left[5:0], s_addr[11:0]);
  assign a_short = s_left[23:6] == '0;
  assign a_page_end = s_addr[11:5] == 7'h7f;
  assign a_all = !(a_short && s_left[5:0] < p_count)
                 && !(a_page_end && {2'b00, s_addr[4:0]} + {1'b0, p_count} > 7'd32);
  assign a_entry_end = a_short && s_left[5:0] <= p_count
                       && !(a_page_end && {2'b00, s_addr[4:0]} + {1'b0, s_left[5:0]} > 7'd32);
  assign a_addr_next = a_all ? s_addr + {58'd0, p_count} : {s_addr[63:12] + 52'd1, 12'd0};

  // Unpack the walked entry
  assign ent_address = ent_sge[123:60];
  assign ent_length = ent_sge[59:36];
  assign ent_start = ent_sge[35:12];
  assign ent_link = ent_sge[11:1];
  assign ent_last = ent_sge[0];

  // Place the header's offset in the walked entry. Each test is the sign of
  // a sum of two vectors, found by a carry tree whose levels are kept nets,
  // so that synthesis keeps it shallow. Test 0 is DATAO - start, test 1 the
  // entry's inside and test 2 the pass over its end.
  logic [25:0] test_sum [3];
  logic [25:0] test_carry [3];
  logic        test_generate [3];
  logic        test_propagate [3];

  assign test_sum[0] = {2'b00, p_datao[23:0]};
  assign test_carry[0] = ~{2'b00, ent_start};
  assign {test_sum[1], test_carry[1]} = ent_inside;
  assign {test_sum[2], test_carry[2]} = ent_over;

  for (genvar test = 0; test < 3; test++) begin : g_test
    logic [31:0]            level_1;
    logic [31:0]            level_2;
    logic [31:0]            level_3;
    logic [31:0]            level_4;
    logic [31:0]            level_5;
    (* keep *) logic [12:0] generate_1;
    (* keep *) logic [12:0] propagate_1;
    (* keep *) logic [6:0]  generate_2;
    (* keep *) logic [6:0]  propagate_2;
    (* keep *) logic [3:0]  generate_3;
    (* keep *) logic [3:0]  propagate_3;
    (* keep *) logic [1:0]  generate_4;
    (* keep *) logic [1:0]  propagate_4;

    assign level_1 = carry_join({7'd0, test_sum[test][24:0] & test_carry[test][24:0]},
                                {7'h7f, test_sum[test][24:0] | test_carry[test][24:0]}, 25);
    assign generate_1 = level_1[12:0];
    assign propagate_1 = level_1[28:16];
    assign level_2 = carry_join({19'd0, generate_1}, {19'h7ffff, propagate_1}, 13);
    assign generate_2 = level_2[6:0];
    assign propagate_2 = level_2[22:16];
    assign level_3 = carry_join({25'd0, generate_2}, {25'h1ffffff, propagate_2}, 7);
    assign generate_3 = level_3[3:0];
    assign propagate_3 = level_3[19:16];
    assign level_4 = carry_join({28'd0, generate_3}, {28'hfffffff, propagate_3}, 4);
    assign generate_4 = level_4[1:0];
    assign propagate_4 = level_4[17:16];
    assign level_5 = carry_join({30'd0, generate_4}, {30'h3fffffff, propagate_4}, 2);
    assign test_generate[test] = level_5[0];
    assign test_propagate[test] = level_5[16];
  end

  // Test with the carry into the sign bit, one in for test 0, none for test
  // 1, and both for test 2, whose sum with one in is the pass end - end
  logic e_over;
  logic e_reach_end;

  assign e_ahead = test_sum[0][25] ^ test_carry[0][25] ^ (test_generate[0] | test_propagate[0]);
  assign e_inside = !(test_sum[1][25] ^ test_carry[1][25] ^ test_generate[1]);
  assign e_over = !(test_sum[2][25] ^ test_carry[2][25] ^ test_generate[2]);
  assign e_reach_end = !(test_sum[2][25] ^ test_carry[2][25] ^ (test_generate[2] | test_propagate[2]));

  // Finish the entry's sums with prefix trees of kept levels. Adder 0 gives
  // the bytes left, 1 the pass end - end - 1, and 2 and 3 the low 24 bits of
  // the host address at DATAO and at the pass end, with the carry into the
  // high bits as a small signed number above them.
  logic [26:0] wide_a [4];
  logic [26:0] wide_b [4];
  logic        wide_in [4];
  logic [26:0] wide_sum [4];

  for (genvar adder = 0; adder < 4; adder++) begin : g_wide
    logic [26:0]            generate_0;
    logic [26:0]            propagate_0;
    (* keep *) logic [26:0] generate_1;
    (* keep *) logic [26:0] propagate_1;
    (* keep *) logic [26:0] generate_2;
    (* keep *) logic [26:0] propagate_2;
    (* keep *) logic [26:0] generate_4;
    (* keep *) logic [26:0] propagate_4;
    (* keep *) logic [26:0] generate_8;
    (* keep *) logic [26:0] propagate_8;
    logic [53:0]            level_16;
    (* keep *) logic [26:0] generate_16;

    assign generate_0 = (wide_a[adder] & wide_b[adder]) | {26'd0, (wide_a[adder][0] ^ wide_b[adder][0]) & wide_in[adder]};
    assign propagate_0 = wide_a[adder] ^ wide_b[adder];
    assign {propagate_1, generate_1} = wide_level(generate_0, propagate_0, 1);
    assign {propagate_2, generate_2} = wide_level(generate_1, propagate_1, 2);
    assign {propagate_4, generate_4} = wide_level(generate_2, propagate_2, 4);
    assign {propagate_8, generate_8} = wide_level(generate_4, propagate_4, 8);
    assign level_16 = wide_level(generate_8, propagate_8, 16);
    assign generate_16 = level_16[26:0];
    assign wide_sum[adder] = propagate_0 ^ {generate_16[25:0], wide_in[adder]};
  end

  // Find the bytes left
  assign wide_a[0] = {1'b0, test_sum[1]};
  assign wide_b[0] = {1'b0, test_carry[1]};
  assign wide_in[0] = 1'b1;
  assign e_left = wide_sum[0][25:0];
  assign e_room = e_left[5:0];
  assign wide_a[1] = {1'b0, test_sum[2]};
  assign wide_b[1] = {1'b0, test_carry[2]};
  assign wide_in[1] = 1'b0;

  // Finish the low host address bits with a prefix tree of kept levels
  logic [11:0]            page_generate;
  logic [11:0]            page_propagate;
  logic [23:0]            page_carry_1;
  (* keep *) logic [11:0] page_generate_1;
  (* keep *) logic [11:0] page_propagate_1;
  logic [23:0]            page_carry_2;
  (* keep *) logic [11:0] page_generate_2;
  (* keep *) logic [11:0] page_propagate_2;
  logic [23:0]            page_carry_4;
  (* keep *) logic [11:0] page_generate_4;
  (* keep *) logic [11:0] page_propagate_4;
  logic [23:0]            page_carry_8;
  (* keep *) logic [11:0] page_generate_8;

  assign page_generate = ent_page[23:12] & ent_page[11:0];
  assign page_propagate = ent_page[23:12] ^ ent_page[11:0];
  assign page_carry_1 = prefix_level(page_generate, page_propagate, 1);
  assign {page_propagate_1, page_generate_1} = page_carry_1;
  assign page_carry_2 = prefix_level(page_generate_1, page_propagate_1, 2);
  assign {page_propagate_2, page_generate_2} = page_carry_2;
  assign page_carry_4 = prefix_level(page_generate_2, page_propagate_2, 4);
  assign {page_propagate_4, page_generate_4} = page_carry_4;
  assign page_carry_8 = prefix_level(page_generate_4, page_propagate_4, 8);
  assign page_generate_8 = page_carry_8[11:0];
  assign e_page = page_propagate ^ {page_generate_8[10:0], 1'b0};

  // Add the host address terms in one carry-save row each, address + DATAO
  // - start and address + pass end - start, for the low 24 bits
  logic [26:0] address_low;
  logic [26:0] datao_low;
  logic [26:0] pass_low;
  logic [26:0] start_low;

  assign address_low = {3'd0, ent_address[23:0]};
  assign datao_low = {3'd0, p_datao[23:0]};
  assign pass_low = {2'd0, p_pass_end};
  assign start_low = ~{3'd0, ent_start};
  assign wide_a[2] = address_low ^ datao_low ^ start_low;
  assign wide_b[2] = {(address_low[25:0] & datao_low[25:0]) | (address_low[25:0] & start_low[25:0]) | (datao_low[25:0] & start_low[25:0]), 1'b1};
  assign wide_in[2] = 1'b0;
  assign wide_a[3] = address_low ^ pass_low ^ start_low;
  assign wide_b[3] = {(address_low[25:0] & pass_low[25:0]) | (address_low[25:0] & start_low[25:0]) | (pass_low[25:0] & start_low[25:0]), 1'b1};
  assign wide_in[3] = 1'b0;

  // Step the high 40 bits by the carry, -1 to +2, from values ready early
  (* keep *) logic [39:0] high_less;
  (* keep *) logic [39:0] high_more;
  (* keep *) logic [39:0] high_more_two;
  logic [63:0]            pass_addr;

  assign high_less = ent_address[63:24] - 40'd1;
  assign high_more = ent_address[63:24] + 40'd1;
  assign high_more_two = ent_address[63:24] + 40'd2;

  assign e_addr = {high_step(wide_sum[2][26:24], ent_address[63:24], high_less, high_more, high_more_two), wide_sum[2][23:0]};
  assign pass_addr = {high_step(wide_sum[3][26:24], ent_address[63:24], high_less, high_more, high_more_two), wide_sum[3][23:0]};

  // Size a piece from the walked entry. It ends at the pass, the entry's end
  // or the page's end, and the results for each are found before the late
  // tests pick one.
  logic [6:0]             page_room;
  logic                   page_last;
  logic                   pick_count;
  logic                   pick_room;
  logic [5:0]             low_borrow;
  logic [5:0]             low_carry;
  (* keep *) logic [18:0] datao_more;
  (* keep *) logic [18:0] left_less;
  (* keep *) logic [23:0] entry_end;
  (* keep *) logic [23:0] count_left;
  (* keep *) logic [23:0] page_noff;
  (* keep *) logic [23:0] page_left;

  assign page_room = 7'd32 - {2'b00, e_page[4:0]};
  assign page_last = e_page[11:5] == 7'h7f;
  assign pick_count = !e_over && !(page_last && page_room < {1'b0, p_count});
  assign pick_room = e_over && !(page_last && page_room < {1'b0, e_room});
  assign e_piece = pick_count ? p_count : pick_room ? e_room : page_room[5:0];
  assign e_all = pick_count;
  assign e_entry_end = e_reach_end && !(page_last && page_room < {1'b0, e_room});

  // Offset and bytes left at the entry's end, at the pass and at the page's end
  assign entry_end = ent_start + ent_length;
  assign count_left = ~wide_sum[1][23:0];
  assign datao_more = p_datao[23:5] + 19'd1;
  assign left_less = e_left[23:5] - 19'd1;
  assign low_borrow = {1'b0, p_datao[4:0]} - {1'b0, e_page[4:0]};
  assign low_carry = {1'b0, e_left[4:0]} + {1'b0, e_page[4:0]};
  assign page_noff = {low_borrow[5] ? p_datao[23:5] : datao_more, low_borrow[4:0]};
  assign page_left = {low_carry[5] ? e_left[23:5] : left_less, low_carry[4:0]};
  assign e_found = !e_ahead && e_inside;
  assign e_before = (p_steps == 2'd0) && e_ahead;

  // Declare the next values. The kept ones leave the case below as nets of
  // their own, so that the late entry and link tests can select after them.
  (* keep *) mode_t       pn_mode;
  (* keep *) logic        pn_done;
  (* keep *) logic [4:0]  pn_lane;
  (* keep *) logic [5:0]  pn_count;
  logic [38:0]            pn_word;
  logic [3:0]             pn_reason;
  logic [1:0]             pn_steps;
  (* keep *) logic [5:0]  pn_pending;
  logic                   pn_ent_valid;
  logic                   pn_ent_load;
  (* keep *) logic        sn_in_pdu;
  (* keep *) logic        sn_own;
  (* keep *) logic        sn_first;
  (* keep *) logic        sn_whole;
  (* keep *) logic [5:0]  sn_cid;
  (* keep *) logic [23:0] sn_tlen;
  (* keep *) logic [3:0]  sn_tgen;
  (* keep *) logic [10:0] sn_index;
  (* keep *) logic [63:0] sn_addr;
  (* keep *) logic [23:0] sn_left;
  (* keep *) logic [23:0] sn_noff;
  (* keep *) logic [10:0] sn_link;
  (* keep *) logic        sn_last;

  // Declare the piece out
  (* keep *) logic        emit;
  (* keep *) logic [63:0] emit_addr;
  (* keep *) logic [5:0]  emit_count;
  (* keep *) logic        emit_first;
  (* keep *) logic        emit_stop;
  (* keep *) logic        emit_continues;
  (* keep *) logic [9:0]  emit_cid;

  // Declare the requests and results
  (* keep *) logic        p_loop;
  logic                   p_read;
  logic                   p_read_link;
  (* keep *) logic        case_read;
  (* keep *) logic        case_read_link;
  logic                   not_placed;
  logic [3:0]             not_placed_reason;
  (* keep *) logic        placed_full;
  logic                   idle_start;
  logic                   idle_active;

  always_comb begin
    pn_mode = p_mode;
    pn_done = 1'b0;
    pn_lane = p_lane;
    pn_count = p_count;
    pn_word = p_word;
    pn_reason = p_reason;
    pn_steps = p_steps;
    pn_pending = p_pending;
    pn_ent_valid = ent_valid;
    pn_ent_load = 1'b0;
    sn_in_pdu = s_in_pdu;
    sn_own = s_own;
    sn_first = s_first;
    sn_whole = s_whole;
    sn_cid = s_cid;
    sn_tlen = s_tlen;
    sn_tgen = s_tgen;
    sn_index = s_index;
    sn_addr = s_addr;
    sn_left = s_left;
    sn_noff = s_noff;
    sn_link = s_link;
    sn_last = s_last;
    emit = 1'b0;
    emit_addr = s_addr;
    emit_count = a_piece;
    emit_first = s_first;
    emit_stop = 1'b0;
    emit_continues = 1'b0;
    emit_cid = {s_tgen, s_cid};
    case_read = 1'b0;
    case_read_link = 1'b0;
    not_placed = 1'b0;
    not_placed_reason = p_reason;
    placed_full = 1'b0;
    idle_start = 1'b0;

    if (p_valid) begin
      case (p_mode)

        MODE_RECHECK: begin
          if (snoop_p) begin
            pn_word = write_word;
          end else begin
            pn_reason = word_reason(cfg_place_enable, p_cid[15:6], p_word[27:0], p_end);
            pn_ent_valid = 1'b0;
            pn_mode = MODE_HEAD;
          end
        end

        MODE_HEAD, MODE_WALK: begin
          if (snoop_p) begin
            // Walk again when a table write races the lookup, because the cursor
            // entry read earlier is stale. Only a setup or teardown needs a recheck.
            pn_word = write_word;
            pn_ent_valid = 1'b0;
            if (write_kind == KIND_WRITEBACK) begin
              pn_mode = MODE_HEAD;
            end else begin
              pn_mode = MODE_RECHECK;
            end
          end else if (p_mode == MODE_HEAD && p_reason != 4'd0) begin
            not_placed = 1'b1;
            sn_in_pdu = 1'b0;
            pn_done = 1'b1;
          end else if (p_mode == MODE_HEAD && own_match && p_at_noff) begin
            // Continue the queue's own command
            if (s_left == '0 && s_last) begin
              not_placed = 1'b1;
              not_placed_reason = 4'd6;
              sn_in_pdu = 1'b0;
              pn_done = 1'b1;
            end else if (p_count == '0) begin
              sn_in_pdu = 1'b1;
              sn_first = 1'b1;
              sn_whole = 1'b1;
              pn_done = 1'b1;
            end else if (s_left == '0) begin
              sn_in_pdu = 1'b1;
              sn_first = 1'b1;
              sn_whole = 1'b1;
              case_read = 1'b1;
              case_read_link = 1'b1;
              pn_mode = MODE_LINK;
            end else if (pc_free) begin
              emit = 1'b1;
              emit_addr = s_addr;
              emit_count = a_piece;
              emit_first = 1'b1;
              emit_stop = a_entry_end || (p_pdu_end && a_all);
              emit_continues = !a_all;
              sn_in_pdu = 1'b1;
              sn_whole = 1'b1;
              sn_first = 1'b0;
              sn_noff = s_noff + {18'd0, a_piece};
              sn_left = s_left - {18'd0, a_piece};
              sn_addr = a_addr_next;
              pn_lane = p_lane + a_piece[4:0];
              pn_count = p_count - a_piece;
              pn_mode = MODE_DATA;
              if (a_all) begin
                pn_done = 1'b1;
                if (p_pdu_end) begin
                  sn_in_pdu = 1'b0;
                  placed_full = 1'b1;
                end
              end else if (a_entry_end) begin
                if (s_last) begin
                  sn_whole = 1'b0;
                  pn_done = 1'b1;
                  if (p_pdu_end) begin
                    sn_in_pdu = 1'b0;
                  end
                end else begin
                  case_read = 1'b1;
                  case_read_link = 1'b1;
                  pn_mode = MODE_LINK;
                end
              end
            end
          end else if (p_mode == MODE_HEAD && (own_match || !ent_valid)) begin
            // Restart the walk at the cursor
            case_read = 1'b1;
            pn_ent_valid = 1'b0;
            pn_steps = '0;
            pn_mode = MODE_WALK;
          end else if (!ent_valid) begin
            // Take the first entry of a restart
            if (p_walk_arrive) begin
              pn_ent_load = 1'b1;
              pn_ent_valid = 1'b1;
            end
          end else if (e_before) begin
            not_placed = 1'b1;
            not_placed_reason = 4'd8;
            sn_in_pdu = 1'b0;
          end else if (e_found) begin
            // Take the entry after this case
          end else if (ent_last) begin
            not_placed = 1'b1;
            not_placed_reason = 4'd6;
            sn_in_pdu = 1'b0;
          end else if (p_steps == 2'd3) begin
            // Leave the long walk to idle cycles
            not_placed = 1'b1;
            not_placed_reason = 4'd4;
            sn_in_pdu = 1'b0;
            idle_start = 1'b1;
            if (own_match && !idle_active) begin
              sn_own = 1'b0;
            end
          end else begin
            pn_steps = p_steps + 2'd1;
            pn_mode = MODE_WALK;
            if (p_walk_arrive) begin
              pn_ent_load = 1'b1;
            end else begin
              case_read = 1'b1;
              pn_ent_valid = 1'b0;
            end
          end
        end

        MODE_NORM: begin
          sn_addr = s_addr + {58'd0, p_pending};
          pn_mode = MODE_DATA;
        end

        // Take the next entry as read. The rest of the pass goes into it
        // below, after this case, when it fits.
        MODE_LINK: begin
          if (!s_in_pdu) begin
            pn_done = 1'b1;
          end else begin
            sn_index = read_index;
            sn_link = q_link;
            sn_last = q_last;
            sn_addr = q_address;
            sn_left = q_length;
            pn_mode = MODE_DATA;
          end
        end

        default: begin
          if (p_abort) begin
            sn_in_pdu = 1'b0;
            pn_done = 1'b1;
          end else if (!s_in_pdu || p_count == '0) begin
            pn_done = 1'b1;
            if (p_pdu_end) begin
              sn_in_pdu = 1'b0;
              placed_full = s_in_pdu && s_whole;
            end
          end else if (s_left == '0) begin
            if (s_last) begin
              // Drop the bytes past the list
              sn_whole = 1'b0;
              pn_done = 1'b1;
              if (p_pdu_end) begin
                sn_in_pdu = 1'b0;
              end
            end else begin
              case_read = 1'b1;
              case_read_link = 1'b1;
              pn_mode = MODE_LINK;
            end
          end else if (pc_free) begin
            emit = 1'b1;
            emit_addr = s_addr;
            emit_count = a_piece;
            emit_first = s_first;
            emit_stop = a_entry_end || (p_pdu_end && a_all);
            emit_continues = !a_all;
            sn_first = 1'b0;
            sn_noff = s_noff + {18'd0, a_piece};
            sn_left = s_left - {18'd0, a_piece};
            sn_addr = a_addr_next;
            pn_lane = p_lane + a_piece[4:0];
            pn_count = p_count - a_piece;
            if (a_all) begin
              pn_done = 1'b1;
              if (p_pdu_end) begin
                sn_in_pdu = 1'b0;
                placed_full = s_whole;
              end
            end else if (a_entry_end) begin
              if (s_last) begin
                sn_whole = 1'b0;
                pn_done = 1'b1;
                if (p_pdu_end) begin
                  sn_in_pdu = 1'b0;
                end
              end else begin
                case_read = 1'b1;
                case_read_link = 1'b1;
                pn_mode = MODE_LINK;
              end
            end
          end
        end

      endcase

      // Drop the slot on setup or teardown
      if (drop_p) begin
        sn_own = 1'b0;
        if (drop_teardown) begin
          sn_in_pdu = 1'b0;
        end
      end
    end
  end

  // Take the walked entry that holds the header's offset. Its tests finish
  // late in the cycle, so the case above leaves this branch empty and the
  // values are chosen here, through kept nets, after everything else.
  logic                   walk_test;
  (* keep *) logic        found_taken;
  logic                   found_done;
  logic                   found_read;
  logic                   found_whole;
  logic                   found_in_pdu;
  (* keep *) logic [63:0] found_addr;
  (* keep *) logic [23:0] found_left;
  (* keep *) logic [23:0] found_noff;
  (* keep *) logic [4:0]  found_lane;
  (* keep *) logic [5:0]  found_count;
  mode_t                  found_mode;
  logic [5:0]             found_pending;

  assign walk_test = p_valid && !snoop_p && ent_valid
                     && (p_mode == MODE_WALK || (p_mode == MODE_HEAD && p_reason == 4'd0 && !own_match));
  assign found_taken = walk_test && e_found && (pc_free || p_count == '0);

  always_comb begin
    found_done = 1'b0;
    found_read = 1'b0;
    found_whole = 1'b1;
    found_in_pdu = 1'b1;
    found_addr = e_addr;
    found_left = e_left[23:0];
    found_noff = p_datao[23:0];
    found_lane = p_lane;
    found_count = p_count;
    found_mode = MODE_DATA;
    found_pending = p_pending;
    if (p_count == '0) begin
      found_done = 1'b1;
    end else begin
      if (pick_count) begin
        found_left = count_left;
        found_noff = p_pass_end[23:0];
        found_lane = p_lane + p_count[4:0];
        found_count = '0;
      end else if (pick_room) begin
        found_left = '0;
        found_noff = entry_end;
        found_lane = p_lane + e_room[4:0];
        found_count = p_count - e_room;
      end else begin
        found_left = page_left;
        found_noff = page_noff;
        found_lane = p_lane + page_room[4:0];
        found_count = p_count - page_room[5:0];
      end
      if (e_all) begin
        found_addr = pass_addr;
        found_done = 1'b1;
        found_in_pdu = !p_pdu_end;
      end else if (e_entry_end) begin
        if (ent_last) begin
          found_whole = 1'b0;
          found_done = 1'b1;
          found_in_pdu = !p_pdu_end;
        end else begin
          found_read = 1'b1;
          found_mode = MODE_LINK;
        end
      end else begin
        found_pending = e_piece;
        found_mode = MODE_NORM;
      end
    end
  end

  // Merge the walked entry into the next state
  logic [4:0]  step_lane;
  logic [5:0]  step_count;
  mode_t       step_mode;
  logic [5:0]  step_pending;
  logic        next_own;
  logic        next_whole;
  logic [5:0]  next_cid;
  logic [23:0] next_tlen;
  logic [3:0]  next_tgen;
  logic [10:0] next_index;
  logic [10:0] next_link;
  logic        next_last;
  logic [63:0] step_addr;
  logic [23:0] step_left;
  logic [23:0] step_noff;
  logic        step_first;
  logic        step_in_pdu;

  assign step_lane = found_taken ? found_lane : pn_lane;
  assign step_count = found_taken ? found_count : pn_count;
  assign step_mode = found_taken ? found_mode : pn_mode;
  assign step_pending = found_taken ? found_pending : pn_pending;
  assign next_own = found_taken || sn_own;
  assign next_whole = found_taken ? found_whole : sn_whole;
  assign next_cid = found_taken ? p_cid[5:0] : sn_cid;
  assign next_tlen = found_taken ? p_word[27:4] : sn_tlen;
  assign next_tgen = found_taken ? p_word[3:0] : sn_tgen;
  assign next_index = found_taken ? ent_index : sn_index;
  assign next_link = found_taken ? ent_link : sn_link;
  assign next_last = found_taken ? ent_last : sn_last;
  assign step_addr = found_taken ? found_addr : sn_addr;
  assign step_left = found_taken ? found_left : sn_left;
  assign step_noff = found_taken ? found_noff : sn_noff;
  assign step_first = found_taken ? p_count == '0 : sn_first;
  assign step_in_pdu = found_taken ? found_in_pdu : sn_in_pdu;

  assign p_read = case_read || (found_taken && found_read);

  // Sort the entry tests into four outcomes: the entry starts after DATAO,
  // holds it with the pass going over its end, holds it with the pass
  // inside, or ends before it. The port's requests are found for each
  // outcome from early terms, and the tests pick one last.
  logic [1:0] test_case;

  assign test_case = e_ahead ? 2'd0 : !e_inside ? 2'd3 : e_over ? 2'd1 : 2'd2;

  // Read the next link as an entry arrives during a walk, the first entry of
  // a restart or one that neither holds DATAO nor starts after it. This is
  // the case's walk step written out, because it selects the SGE port.
  logic                  loop_base;
  logic                  loop_restart;
  logic                  loop_walk;
  (* keep *) logic [3:0] loop_when;

  assign loop_base = p_valid && !snoop_p && p_walk_arrive;
  assign loop_restart = p_mode == MODE_WALK && !ent_valid;
  assign loop_walk = walk_test && !ent_last && p_steps != 2'd3;
  assign loop_when[0] = loop_base && (loop_restart || (loop_walk && p_steps != 2'd0));
  assign loop_when[1] = loop_base && loop_restart;
  assign loop_when[2] = loop_base && loop_restart;
  assign loop_when[3] = loop_base && (loop_restart || loop_walk);
  assign p_loop = loop_when[test_case];
  assign p_read_link = case_read_link || (found_taken && found_read);
  assign writeback_valid = found_taken && s_own && s_cid != p_cid[5:0] && !drop_p;

  // Finish a link step whose pass fits the next entry. Its fit test comes
  // from the bank data, so it selects between finished values, and the kept
  // nets stop synthesis from moving it back into the logic before them.
  (* keep *) logic        link_ready;
  logic [3:0][7:0]        fit_bank;
  (* keep *) logic [3:0]  link_fit_copy;
  logic                   link_fit;
  logic [9:0]             piece_cid;
  logic                   piece_valid;
  logic [63:0]            piece_addr;
  logic [5:0]             piece_count;
  logic                   piece_first;
  logic                   piece_stop;
  logic                   piece_continues;

  assign link_ready = p_valid && p_mode == MODE_LINK && s_in_pdu && pc_free;

  // Test the rest of the pass against the next entry with stored flags and a
  // 5-bit compare in a carry tree of kept levels. An entry that starts in the
  // last 32 bytes of a page goes through MODE_DATA. The test is made four
  // times, each from its own copy of the bank select flops and each for a
  // quarter of P's next state, because one copy would fan out to every
  // register that P loads.
  for (genvar copy = 0; copy < 4; copy++) begin : g_fit
    logic [6:0]            fit_entry;
    logic [31:0]           fit_level_1;
    logic [31:0]           fit_level_2;
    logic [31:0]           fit_level_3;
    (* keep *) logic [2:0] fit_generate_1;
    (* keep *) logic [2:0] fit_propagate_1;
    (* keep *) logic [1:0] fit_generate_2;
    (* keep *) logic [1:0] fit_propagate_2;

    // Select the flags and the low length bits
    always_comb begin
      fit_entry = '0;
      for (int bank = 0; bank < 8; bank++) begin
        fit_entry = fit_entry | ({sge_read_data[128*bank + 124 +: 2], sge_read_data[128*bank + 36 +: 5]} & {7{fit_bank[copy][bank]}});
      end
    end

    assign fit_level_1 = carry_join({27'd0, fit_entry[4:0] & ~p_count[4:0]}, {27'h7ffffff, fit_entry[4:0] | ~p_count[4:0]}, 5);
    assign fit_generate_1 = fit_level_1[2:0];
    assign fit_propagate_1 = fit_level_1[18:16];
    assign fit_level_2 = carry_join({29'd0, fit_generate_1}, {29'h1fffffff, fit_propagate_1}, 3);
    assign fit_generate_2 = fit_level_2[1:0];
    assign fit_propagate_2 = fit_level_2[17:16];
    assign fit_level_3 = carry_join({30'd0, fit_generate_2}, {30'h3fffffff, fit_propagate_2}, 2);
    assign link_fit_copy[copy] = link_ready && !fit_entry[6] && (fit_entry[5] || (!p_count[5] && (fit_level_3[0] || fit_level_3[16])));
  end

  assign link_fit = link_fit_copy[0];

  // Take the pass from the entry's length in two parts, the low six bits and
  // a decrement of the rest on their borrow. The decrement flips the bits up
  // to the lowest one, found by a prefix OR of kept levels.
  logic [6:0]             link_low;
  logic [17:0]            link_high;
  (* keep *) logic [17:0] link_ones_1;
  (* keep *) logic [17:0] link_ones_2;
  (* keep *) logic [17:0] link_ones_4;
  (* keep *) logic [17:0] link_ones_8;
  (* keep *) logic [17:0] link_ones_16;
  logic [23:0]            link_left;

  assign link_low = {1'b0, q_length[5:0]} - {1'b0, p_count};
  assign link_high = q_length[23:6];
  assign link_ones_1 = spread_level(link_high, 1);
  assign link_ones_2 = spread_level(link_ones_1, 2);
  assign link_ones_4 = spread_level(link_ones_2, 4);
  assign link_ones_8 = spread_level(link_ones_4, 8);
  assign link_ones_16 = spread_level(link_ones_8, 16);
  assign link_left = {link_low[6] ? link_high ^ ~{link_ones_16[16:0], 1'b0} : link_high, link_low[5:0]};

  // Add in the low 12 bits only, because an entry that fits starts before
  // the last 32 bytes of its page. The carries come from a prefix tree of
  // kept levels.
  logic [11:0]            link_generate;
  logic [11:0]            link_propagate;
  logic [23:0]            link_carry_1;
  (* keep *) logic [11:0] link_generate_1;
  (* keep *) logic [11:0] link_propagate_1;
  logic [23:0]            link_carry_2;
  (* keep *) logic [11:0] link_generate_2;
  (* keep *) logic [11:0] link_propagate_2;
  logic [23:0]            link_carry_4;
  (* keep *) logic [11:0] link_generate_4;
  (* keep *) logic [11:0] link_propagate_4;
  logic [23:0]            link_carry_8;
  (* keep *) logic [11:0] link_generate_8;
  logic [11:0]            link_address;

  assign link_generate = q_address[11:0] & {6'd0, p_count};
  assign link_propagate = q_address[11:0] ^ {6'd0, p_count};
  assign link_carry_1 = prefix_level(link_generate, link_propagate, 1);
  assign {link_propagate_1, link_generate_1} = link_carry_1;
  assign link_carry_2 = prefix_level(link_generate_1, link_propagate_1, 2);
  assign {link_propagate_2, link_generate_2} = link_carry_2;
  assign link_carry_4 = prefix_level(link_generate_2, link_propagate_2, 4);
  assign {link_propagate_4, link_generate_4} = link_carry_4;
  assign link_carry_8 = prefix_level(link_generate_4, link_propagate_4, 8);
  assign link_generate_8 = link_carry_8[11:0];
  assign link_address = link_propagate ^ {link_generate_8[10:0], 1'b0};

  // Take the piece's fields by mode, because they are unused without a piece
  logic link_mode;

  assign link_mode = p_mode == MODE_LINK;
  assign piece_valid = emit || link_fit || (found_taken && p_count != '0);
  always_comb begin
    if (link_mode) begin
      piece_addr = q_address;
      piece_count = p_count;
      piece_first = s_first;
      piece_stop = q_length == {18'd0, p_count} || p_pdu_end;
      piece_continues = 1'b0;
      piece_cid = {s_tgen, s_cid};
    end else if (walk_test) begin
      piece_addr = e_addr;
      piece_count = e_piece;
      piece_first = 1'b1;
      piece_stop = e_entry_end || (p_pdu_end && e_all);
      piece_continues = !e_all;
      piece_cid = p_cid[9:0];
    end else begin
      piece_addr = emit_addr;
      piece_count = emit_count;
      piece_first = emit_first;
      piece_stop = emit_stop;
      piece_continues = emit_continues;
      piece_cid = emit_cid;
    end
  end

  // Finish P in the walk's outcome
  logic walk_done;
  logic p_done_rest;

  assign walk_done = walk_test && (test_case == 2'd0 ? p_steps == 2'd0 || ent_last || p_steps == 2'd3
                                   : test_case == 2'd3 ? ent_last || p_steps == 2'd3
                                   : found_taken && found_done);
  assign p_done_rest = pn_done || walk_done;
  assign writeback_slot = {p_queue, s_cid};
  assign writeback_word = {s_index, s_tlen, s_tgen};

  // Walk long lists in idle cycles

  logic        idle_read_request;
  logic [10:0] idle_read_index;
  logic        idle_read_grant;

  ddp_walker_idle u_idle (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (idle_start),
    .start_slot    ({p_queue, p_cid[5:0]}),
    .start_command (p_word[27:0]),
    .start_target  (p_end[23:0]),
    .start_index   (ent_link),
    .active        (idle_active),
    .read_request  (idle_read_request),
    .read_index    (idle_read_index),
    .read_grant    (idle_read_grant),
    .arrive        (idle_arrive),
    .entry_start   (q_start),
    .entry_length  (q_length),
    .entry_link    (q_link),
    .entry_last    (q_last),
    .write_request (walk_write_valid),
    .write_slot    (walk_write_slot),
    .write_word    (walk_write_word),
    .write_taken   (walk_write_taken),
    .cancel_valid  (drop_write),
    .cancel_slot   (write_slot)
  );

  // Share the SGE port, P first

  logic          sge_write_valid;
  logic [10:0]   sge_write_index;
  logic [123:0]  sge_write_word;
  logic [1:0]    sge_write_flags;
  logic          c_spec;
  logic          c_reread;
  logic          t_cursor;
  logic          sge_read;
  logic          sge_store;
  logic [10:0]   port_index;

  // Claim the port for P from its registers alone, because the exact read
  // decision waits for the entry tests, the piece size and the writer's ready.
  // A claim covers every read P makes, with its index, and at times reads an
  // entry for nothing.
  logic                  p_continues;
  logic                  claim_state;
  logic                  claim_entry;
  logic                  claim_cursor;
  logic                  claim_rest;
  (* keep *) logic [3:0] claim_when;
  (* keep *) logic       p_claim;
  logic [10:0]           p_claim_index;

  assign p_continues = p_mode == MODE_HEAD && own_match && p_at_noff && p_reason == 4'd0;
  assign claim_state = p_valid && (p_mode == MODE_DATA ? !p_abort && s_in_pdu : p_continues)
                       && !s_last && p_count != '0 && s_left[23:6] == '0 && s_left[5:0] < p_count;
  assign claim_entry = p_valid && (p_mode == MODE_WALK || (p_mode == MODE_HEAD && !own_match)) && ent_valid && !ent_last;
  assign claim_cursor = p_valid && p_mode == MODE_HEAD && p_reason == 4'd0 && (own_match || !ent_valid)
                        && !(own_match && p_at_noff);
  assign claim_rest = claim_state || claim_cursor;

  // Claim for each outcome of the entry tests
  assign claim_when[0] = claim_rest || (claim_entry && p_steps != 2'd0 && p_steps != 2'd3 && !p_walk_arrive);
  assign claim_when[1] = claim_rest || claim_entry;
  assign claim_when[2] = claim_rest;
  assign claim_when[3] = claim_rest || (claim_entry && p_steps != 2'd3 && !p_walk_arrive);
  assign p_claim = claim_when[test_case];

  // Pick the claim's index by mode, which needs none of the claim's tests
  always_comb begin
    if (p_mode == MODE_DATA || (p_mode == MODE_HEAD && own_match && p_at_noff)) begin
      p_claim_index = s_link;
    end else if (p_mode == MODE_WALK || (p_mode == MODE_HEAD && !own_match && ent_valid)) begin
      p_claim_index = ent_link;
    end else if (own_match) begin
      p_claim_index = s_index;
    end else begin
      p_claim_index = p_word[38:28];
    end
  end

  // Leave the table-write snoop out of C's reads, because it would reach the
  // bank address. A read that a snoop spoils is dropped when it returns.
  assign c_reread = c_wants && !c_have && !c_fresh && !p_loop && !p_claim;
  assign t_cursor = t_valid && t_hdr && stage_ready && !p_loop && !p_claim && !c_reread;
  assign c_spec = c_fresh && c_wants && !p_claim && !t_cursor;
  assign idle_read_grant = idle_read_request && !p_loop && !p_claim && !c_spec && !c_reread && !t_cursor && !sge_write_valid;

  // Take the port's use from the requests before their priority, because P's
  // claim comes late and must reach the bank enables in few gates
  assign sge_read = p_loop || p_claim || (c_wants && !c_have && !c_fresh)
                  || (t_valid && t_hdr && stage_ready) || (c_fresh && c_wants)
                  || (idle_read_request && !sge_write_valid);
  assign sge_store = sge_write_valid && !sge_read;

  // Order the other reads and the write without P's claim and loop, which
  // never come together, so that those two select last, the loop last of all
  logic                   c_loop;
  (* keep *) logic [3:0]  select_when;
  (* keep *) logic        loop_select;
  (* keep *) logic [10:0] rest_index;

  assign c_loop = c_fresh && c_wants && !(t_valid && t_hdr && stage_ready);
  assign select_when = loop_when | ({4{c_loop}} & ~claim_when);
  assign loop_select = select_when[test_case];

  always_comb begin
    if (c_wants && !c_have && !c_fresh) begin
      rest_index = c_word[38:28];
    end else if (t_valid && t_hdr && stage_ready) begin
      rest_index = stage_word[38:28];
    end else if (sge_write_valid) begin
      rest_index = sge_write_index;
    end else begin
      rest_index = idle_read_index;
    end
  end

  // Take the read's index for the entry registers
  assign port_index = loop_select ? q_link : p_claim ? p_claim_index : rest_index;

  // Decode the bank of each request apart, so that the loop and the claim
  // select last here too
  logic       rest_active;
  logic [7:0] claim_bank;
  logic [7:0] rest_bank;
  logic [7:0] store_bank;

  assign rest_active = (c_wants && !c_have && !c_fresh) || (t_valid && t_hdr && stage_ready)
                       || sge_write_valid || idle_read_request;
  assign claim_bank = 8'd1 << p_claim_index[2:0];
  assign rest_bank = rest_active ? 8'd1 << rest_index[2:0] : 8'd0;
  assign store_bank = (sge_write_valid && !(c_wants && !c_have && !c_fresh) && !(t_valid && t_hdr && stage_ready))
                      ? 8'd1 << sge_write_index[2:0] : 8'd0;

  // Close the walk loop in one cycle: bank data, link, then the address.
  // Each pair of banks facing a pin channel takes its own copy of the link
  // mux and the port select, from its own copy of the bank select flops, so
  // that the loop stays beside the pool and each address drives two banks.
  logic [3:0][7:0] pair_bank;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic [10:0] link;
    logic [10:0] index;

    always_comb begin
      link = '0;
      for (int bank = 0; bank < 8; bank++) begin
        link = link | (sge_read_data[128*bank + 1 +: 11] & {11{pair_bank[pair][bank]}});
      end
    end

    assign index = loop_select ? link : p_claim ? p_claim_index : rest_index;

    for (genvar side = 0; side < 2; side++) begin : g_side
      localparam int BANK = 2 * pair + side;

      assign sge_address[8*BANK +: 8] = index[10:3];
      assign sge_enable[BANK] = loop_select ? link[2:0] == 3'(BANK) : p_claim ? claim_bank[BANK] : rest_bank[BANK];
      assign sge_write[BANK] = !loop_select && !p_claim && store_bank[BANK];
    end
  end

  // Hold an SGE write for a free port
  assign sg_ready = init_done && !sge_write_valid;
  assign sge_write_pending = sge_write_valid;

  assign sge_write_data = {2'd0, sge_write_flags, sge_write_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sge_write_valid <= 1'b0;
    end else if (sg_valid && sg_ready) begin
      sge_write_valid <= 1'b1;
    end else if (sge_store) begin
      sge_write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sg_valid && sg_ready) begin
      sge_write_index <= sg_index;
      sge_write_word <= sg_word;

      // Flag entries that start in the last 32 bytes of a page and entries of
      // 32 bytes or more, for the link step. The flags are registered, because
      // the write data runs the length of the pool.
      sge_write_flags <= {sg_word[71:65] == 7'h7f, sg_word[59:41] != '0};
    end
  end

  // Mark the owner of the next entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_fresh <= 1'b0;
      p_walk_arrive <= 1'b0;
      idle_arrive <= 1'b0;
    end else begin
      c_fresh <= (t_cursor && t_move) || (c_reread && !c_move && !snoop_c);
      p_walk_arrive <= p_next.p_walk_arrive;
      idle_arrive <= idle_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= 8'd1 << port_index[2:0];
    pair_bank <= {4{8'd1 << port_index[2:0]}};
    fit_bank <= {4{8'd1 << port_index[2:0]}};
    read_index <= port_index;
  end

  // Store the queue state

  logic [3:0]   queue_control;
  logic [168:0] queue_data;
  logic         save_valid;
  logic [4:0]   save_queue;
  logic [3:0]   save_control;
  logic [168:0] save_data;
  logic         drop_save;
  logic         forward;
  logic         forward_save;
  logic [3:0]   other_control;
  logic [168:0] other_data;
  logic         drop_in;

  // Name the queue of the descriptor that P takes next, from K before C. It
  // is found a cycle ahead from the next values of K and C, because it
  // selects the store's read across the whole bank of queues.
  logic [4:0]   in_queue;
  logic [7:0][4:0] read_select;

  // Register a copy of the queue number for each slice of the store's read,
  // because one copy fans out across the whole bank of queues
  always_ff @(posedge clk) begin
    in_queue <= p_next.in_queue;
    read_select <= {8{p_next.in_queue}};
  end

  ddp_walker_queues u_queues (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_queue    (read_select),
    .read_control  (queue_control),
    .read_data     (queue_data),
    .write_enable  (save_valid),
    .write_queue   (save_queue),
    .write_control (save_control & {!(drop_save && drop_teardown), !drop_save, 2'b11}),
    .write_data    (save_data),
    .drop_valid    (drop_write),
    .drop_teardown (drop_teardown),
    .drop_slot     (write_slot)
  );

  // Save the state of a finished descriptor for one cycle before the store,
  // because the store's write bus spans the whole bank of queues
  assign drop_save = drop_write && write_slot == {save_queue, save_data[168:163]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_valid <= 1'b0;
    end else begin
      save_valid <= p_next.save_valid;
    end
  end

  // Load the save registers on every P cycle, because only the cycle after
  // a finish is used and the enable then stays off the done decision
  always_ff @(posedge clk) begin
    if (p_valid) begin
      save_queue <= p_queue;
    end
    save_control <= p_next.save_control;
    save_data <= p_next.save_data;
  end

  // Apply each slot message behind every descriptor pushed up to ORDER_WINDOW
  // edges after its acceptance on cmd_. Its mark arrives at the edge after the
  // acceptance, and a beat is pushed at least ORDER_WINDOW edges after its own
  // acceptance on rx_, so no beat accepted after the message counts as ahead
  // of it. A later descriptor of its queue waits in T until the table write,
  // so that P never places it with the old command. Every message has its
  // own mark, so that one that waits in the command port or behind another in
  // the lookup keeps its place.
  //
  // A pass that waits in the parser behind a header of its queue is pushed
  // late, and a teardown must not drop any of a PDU that arrived in full
  // before it. So when ingress held a pass of the teardown's queue in the
  // cycle before the mark, keep its window open while ingress still holds one,
  // up to EXTEND_WINDOW cycles in all. A setup is not extended, because the
  // beats that keep the window open can be the new command's own.
  //
  // A window never closes before the one ahead of it, so that a later
  // message never holds in T a descriptor that an earlier one waits for.
  // Four marks cover the port's two slots, its staged message and the lookup.
  localparam int MARKS = 4;
  localparam int ORDER_WINDOW = 5;
  localparam int EXTEND_WINDOW = 16;

  logic [31:0]      ingress_queues;
  logic [31:0]      ingress_seen;
  logic [5:0]       in_flight;
  logic [1:0]       mark_next;
  logic [1:0]       mark_oldest;
  logic [MARKS-1:0] mark_valid;
  logic [MARKS-1:0] mark_start;
  logic [MARKS-1:0] mark_open;
  logic [MARKS-1:0] mark_was_open;
  logic [MARKS-1:0] mark_extend;
  logic [MARKS-1:0] mark_older_pop;
  logic [MARKS-1:0] mark_clear;
  logic [MARKS-1:0] mark_retire;
  logic [MARKS-1:0] t_newer;
  logic [4:0]       mark_queue [MARKS];
  logic [2:0]       mark_window [MARKS];
  logic [3:0]       mark_cycles [MARKS];
  logic [5:0]       mark_queued [MARKS];
  logic [5:0]       mark_placed [MARKS];
  logic [5:0]       queued_base [MARKS];
  logic [5:0]       placed_base [MARKS];

  // Find the queues with a pass in ingress, a cycle late, because the inputs cross the block
  always_comb begin
    ingress_queues = '0;
    if (ig_valid) begin
      ingress_queues[ig_queue] = 1'b1;
    end
    for (int stage = 0; stage < 6; stage++) begin
      if (ig_ahead_valid[stage]) begin
        ingress_queues[ig_ahead_queue[5*stage +: 5]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    ingress_seen <= ingress_queues;
  end

  // Count the descriptors in the FIFO and in T, C, K and P
  assign in_flight = 6'(fifo_count) + 6'(t_valid) + 6'(c_valid) + 6'(k_valid) + 6'(p_valid);

  // Take marks in order and release them in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_next <= '0;
      mark_oldest <= '0;
      mark_valid <= '0;
    end else begin
      if (slot_mark) begin
        mark_next <= mark_next + 2'd1;
      end
      if (order_retire) begin
        mark_oldest <= mark_oldest + 2'd1;
      end
      mark_valid <= (mark_valid | mark_start) & ~mark_retire;
    end
  end

  assign order_clear = mark_clear[mark_oldest];

  for (genvar mark = 0; mark < MARKS; mark++) begin : g_mark
    localparam int AHEAD = (mark + MARKS - 1) % MARKS;

    assign mark_start[mark] = slot_mark && mark_next == 2'(mark);
    assign mark_retire[mark] = order_retire && mark_oldest == 2'(mark);
    assign mark_open[mark] = mark_start[mark] || mark_window[mark] != '0
                             || (mark_extend[mark] && ingress_seen[mark_queue[mark]])
                             || (mark_valid[mark] && mark_oldest != 2'(mark) && mark_was_open[AHEAD]);
    assign mark_clear[mark] = !mark_open[mark] && mark_placed[mark] == '0;
    assign queued_base[mark] = mark_start[mark] ? 6'(fifo_count) : mark_queued[mark];
    assign placed_base[mark] = mark_start[mark] ? in_flight : mark_placed[mark];
    assign mark_older_pop[mark] = head_move && (mark_open[mark] || queued_base[mark] != '0);

    always_ff @(posedge clk) begin
      if (mark_start[mark]) begin
        mark_queue[mark] <= slot_mark_queue;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mark_window[mark] <= '0;
        mark_extend[mark] <= 1'b0;
        mark_cycles[mark] <= '0;
        mark_was_open[mark] <= 1'b0;
        mark_queued[mark] <= '0;
        mark_placed[mark] <= '0;
      end else begin
        mark_was_open[mark] <= mark_open[mark] && !mark_retire[mark];

        if (mark_start[mark]) begin
          mark_window[mark] <= 3'(ORDER_WINDOW - 2);
        end else if (mark_window[mark] != '0) begin
          mark_window[mark] <= mark_window[mark] - 3'd1;
        end

        // Close the extended window at the first cycle without the queue in ingress
        if (mark_start[mark]) begin
          mark_extend[mark] <= slot_mark_teardown && ingress_seen[slot_mark_queue];
          mark_cycles[mark] <= '0;
        end else if (mark_extend[mark]) begin
          mark_cycles[mark] <= mark_cycles[mark] + 4'd1;
          if ((mark_window[mark] == '0 && !ingress_seen[mark_queue[mark]]) || mark_cycles[mark] == 4'(EXTEND_WINDOW - 2)) begin
            mark_extend[mark] <= 1'b0;
          end
        end

        // Count the descriptors ahead that are still to enter T and to leave P
        mark_queued[mark] <= queued_base[mark] + 6'(mark_open[mark] && ig_valid) - 6'(mark_older_pop[mark]);
        mark_placed[mark] <= placed_base[mark] + 6'(mark_open[mark] && ig_valid)
                             - 6'(!mark_start[mark] && save_valid && mark_placed[mark] != '0);
      end
    end

    // Mark a descriptor of the mark's queue that entered T after its place
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        t_newer[mark] <= 1'b0;
      end else if (mark_retire[mark]) begin
        t_newer[mark] <= 1'b0;
      end else if (head_move) begin
        t_newer[mark] <= mark_valid[mark] && !mark_older_pop[mark] && head_queue == mark_queue[mark];
      end
    end
  end

  assign t_hold = |t_newer;

  // Forward the state of the queue in P, or the one being saved
  assign forward = p_valid && p_queue == in_queue;
  assign forward_save = save_valid && save_queue == in_queue;

  assign other_control = forward_save ? save_control : queue_control;
  assign other_data = forward_save ? save_data : queue_data;
  assign drop_in = drop_write && write_slot == {in_queue, forward ? next_cid : other_data[168:163]};

  // Compare the taken header's DATAO with its queue's next offset as P takes
  // it, because P's port claim needs the result early. Neither changes while
  // P can be at the header.
  logic [23:0] in_datao;

  assign in_datao = k_valid ? k_datao[23:0] : c_datao[23:0];

  logic            at_link;
  (* keep *) logic at_found;
  (* keep *) logic at_case;
  logic            at_step;
  logic            at_save;
  logic            at_queue;
  logic            at_other;

  assign at_link = in_datao == s_noff + {18'd0, p_count};
  assign at_found = in_datao == found_noff;
  assign at_case = in_datao == sn_noff;
  assign at_step = found_taken ? at_found : at_case;
  assign at_save = in_datao == save_data[35:12];
  assign at_queue = in_datao == queue_data[35:12];
  assign at_other = forward_save ? at_save : at_queue;

  always_ff @(posedge clk) begin
    p_at_noff <= p_next.p_at_noff;
  end

  // Update the stages

  // Load T
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
    end else if (t_free) begin
      t_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_move) begin
      t_descriptor <= head_descriptor;
      t_data_slot <= head_data_slot;
      t_slot_used <= head_slot_used;
    end
  end

  // Load C
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_stale <= 1'b0;
      c_have <= 1'b0;
    end else if (c_free) begin
      c_valid <= t_move;
      c_stale <= 1'b0;
      c_have <= 1'b0;
    end else begin
      c_stale <= c_stale || snoop_c_command;
      c_have <= (c_have || c_fresh) && !snoop_c_cursor;
    end
  end

  always_ff @(posedge clk) begin
    if (t_move) begin
      c_queue <= t_queue;
      c_lane <= t_descriptor[86:82];
      c_count <= t_count;
      c_hdr <= t_hdr;
      c_cid <= t_cid;
      c_datao <= t_datao;
      c_pdu_end <= t_descriptor[2];
      c_abort <= t_descriptor[1];
      c_credit <= t_descriptor[0];
      c_data_slot <= t_data_slot;
      c_slot_used <= t_slot_used;
      c_reason <= stage_reason;
      c_end <= t_end;
      c_pass_end <= t_pass_end;
    end
    if (t_move) begin
      c_word <= stage_word;
    end else if (snoop_c) begin
      c_word <= write_word;
    end
    if (c_fresh) begin
      held_sge <= entry_word;
      held_inside <= arrive_inside;
      held_over <= arrive_over;
      held_page <= arrive_page;
      held_index <= read_index;
    end
  end

  // Load K from C whenever K is empty, so that only its valid flag waits for
  // P's decision. K's own enable takes a copy of the flag, k_full, which
  // halves the load on each.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_valid <= 1'b0;
      k_full <= 1'b0;
    end else begin
      k_valid <= p_next.k_valid;
      k_full <= p_next.k_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!k_full) begin
      k_queue <= c_queue;
      k_lane <= c_lane;
      k_count <= c_count;
      k_hdr <= c_hdr;
      k_cid <= c_cid;
      k_datao <= c_datao;
      k_pdu_end <= c_pdu_end;
      k_abort <= c_abort;
      k_credit <= c_credit;
      k_data_slot <= c_data_slot;
      k_slot_used <= c_slot_used;
      k_word <= snoop_c ? write_word : c_word;
      k_reason <= c_reason;
      k_end <= c_end;
      k_pass_end <= c_pass_end;
      k_stale <= c_stale || snoop_c_command;
      k_have <= c_entry;
    end else begin
      if (snoop_k) begin
        k_word <= write_word;
      end
      k_stale <= k_stale || snoop_k_command;
      k_have <= k_have && !snoop_k_cursor;
    end
  end

  // Pick the entry arriving from the pool last for K's and P's entry
  // registers, because it comes late. The pick is AND-OR, so that synthesis
  // does not turn the hold back into a flop enable ahead of it.
  logic [264:0]            arrive_entry;
  (* keep *) logic         k_arrive;
  (* keep *) logic [264:0] k_other;
  (* keep *) logic         ent_arrive;
  (* keep *) logic [264:0] ent_other;
  logic [264:0]            ent_next;

  assign arrive_entry = {entry_word, arrive_inside, arrive_over, arrive_page, read_index};
  assign k_arrive = !k_full && c_fresh;
  assign k_other = k_full ? {k_sge, k_inside, k_over, k_page, k_index} : {held_sge, held_inside, held_over, held_page, held_index};

  always_ff @(posedge clk) begin
    {k_sge, k_inside, k_over, k_page, k_index} <= (arrive_entry & {265{k_arrive}}) | (k_other & {265{!k_arrive}});
  end

  // Open the registers that only a header's walk uses whenever P is free or
  // past its walk, because they are unused after it. The link step's late
  // finish then leaves them out.
  logic walk_open;

  assign walk_open = !p_valid || p_done_rest
                     || (p_mode != MODE_HEAD && p_mode != MODE_WALK && p_mode != MODE_RECHECK);

  // Compare the next table write with P's next slot a cycle ahead, because
  // the compare after the write slot register comes too late for P's walk
  // test. The queue loads when P is free and the CID when the walk registers
  // open, so each half follows its own enable, and every outcome is found
  // before the late selects.
  logic [2:0] back_queue_hit;
  logic [2:0] other_queue_hit;
  logic [2:0] back_cid_hit;
  logic [2:0] other_cid_hit;
  logic       next_back_cid_hit;
  logic       next_other_cid_hit;

  assign back_queue_hit = {writeback_slot[10:6] == c_queue, writeback_slot[10:6] == k_queue, writeback_slot[10:6] == p_queue};
  assign other_queue_hit = {other_slot[10:6] == c_queue, other_slot[10:6] == k_queue, other_slot[10:6] == p_queue};
  assign back_cid_hit = {writeback_slot[5:0] == c_cid[5:0], writeback_slot[5:0] == k_cid[5:0], writeback_slot[5:0] == p_cid[5:0]};
  assign other_cid_hit = {other_slot[5:0] == c_cid[5:0], other_slot[5:0] == k_cid[5:0], other_slot[5:0] == p_cid[5:0]};

  assign next_back_cid_hit = !walk_open ? back_cid_hit[0] : k_valid ? back_cid_hit[1] : back_cid_hit[2];
  assign next_other_cid_hit = !walk_open ? other_cid_hit[0] : k_valid ? other_cid_hit[1] : other_cid_hit[2];

  always_ff @(posedge clk) begin
    p_queue_hit <= p_next.p_queue_hit;
    p_cid_hit <= writeback_valid ? next_back_cid_hit : next_other_cid_hit;
  end

  // Find P's next state twice, once for each outcome of the link fit, from
  // the early terms alone. The fit comes from the bank data, so it then
  // picks between finished values in front of the flops. The pick is written
  // as AND-OR, because synthesis would pull a flop enable back across a mux.

  logic [2:0]           k_mode;
  logic [2:0]           c_mode;

  assign k_mode = !k_hdr ? MODE_DATA : (k_stale || snoop_k_command) ? MODE_RECHECK : MODE_HEAD;
  assign c_mode = !c_hdr ? MODE_DATA : (c_stale || snoop_c_command) ? MODE_RECHECK : MODE_HEAD;

  for (genvar fit = 0; fit < 2; fit++) begin : g_link
    logic               valid;
    logic               open;
    logic               done;
    logic               free;
    logic               held;
    logic [3:0]         control;
    logic [168:0]       data;
    logic [3:0]         taken;
    (* keep *) p_next_t next;

    // Take P as valid and past its walk with a fit, because a link step fits
    // only then, which leaves the fit's finish no other select
    assign valid = p_valid || fit != 0;
    assign open = walk_open || fit != 0;
    assign done = p_done_rest || fit != 0;
    assign free = !valid || done;
    assign held = k_valid ? !free : c_move && !free;

    // Step the queue state
    assign control = {step_in_pdu && !(fit != 0 && p_pdu_end), next_own, step_first && fit == 0, next_whole};
    assign data = {next_cid, next_tlen, next_tgen, next_index, step_addr[63:12],
                   fit != 0 ? link_address : step_addr[11:0],
                   fit != 0 ? link_left : step_left,
                   fit != 0 ? s_noff + {18'd0, p_count} : step_noff,
                   next_link, next_last};
    assign taken = forward ? control : other_control;

    // Load P and its queue state when P frees
    always_comb begin
      next.p_valid = free ? k_valid || c_ready : valid;
      next.p_mode = free ? (k_valid ? k_mode : c_mode) : step_mode;
      if (free) begin
        {next.p_queue, next.p_lane, next.p_count, next.p_pdu_end, next.p_abort, next.p_credit, next.p_data_slot, next.p_slot_used}
          = k_valid ? {k_queue, k_lane, k_count, k_pdu_end, k_abort, k_credit, k_data_slot, k_slot_used}
                    : {c_queue, c_lane, c_count, c_pdu_end, c_abort, c_credit, c_data_slot, c_slot_used};
      end else begin
        {next.p_queue, next.p_lane, next.p_count, next.p_pdu_end, next.p_abort, next.p_credit, next.p_data_slot, next.p_slot_used}
          = {p_queue, step_lane, step_count, p_pdu_end, p_abort, p_credit, p_data_slot, p_slot_used};
      end
      next.k_valid = held;
      next.in_queue = held ? (k_valid ? k_queue : c_queue) : (t_move ? t_queue : c_queue);
      next.p_queue_hit = writeback_valid ? (!free ? back_queue_hit[0] : k_valid ? back_queue_hit[1] : back_queue_hit[2])
                                         : (!free ? other_queue_hit[0] : k_valid ? other_queue_hit[1] : other_queue_hit[2]);
      next.p_walk_arrive = p_loop || (p_read && !p_read_link) || (c_spec && c_move && c_needs && free);
      next.p_at_noff = open ? (forward ? (fit != 0 ? at_link : at_step) : at_other) : p_at_noff;

      if (free) begin
        next.s_control = {taken[3] && !(drop_in && drop_teardown), taken[2] && !drop_in, taken[1:0]};
      end else if (valid) begin
        next.s_control = control;
      end else begin
        next.s_control = {s_in_pdu, s_own, s_first, s_whole};
      end
      if (free && !forward) begin
        next.s_data = other_data;
      end else if (valid) begin
        next.s_data = data;
      end else begin
        next.s_data = {s_cid, s_tlen, s_tgen, s_index, s_addr, s_left, s_noff, s_link, s_last};
      end

      // Save a finished descriptor's state and free its beat
      next.save_valid = valid && done;
      next.save_control = valid ? control : save_control;
      next.save_data = valid ? data : save_data;
      next.beat_release = valid && done && p_credit && p_slot_used;
      next.beat_done = valid && done && p_credit;

      // Send the piece
      next.pc_valid = pc_free || fit != 0 ? emit || fit != 0 || (found_taken && p_count != '0) : pc_valid;
      next.cnt_pdu_placed = valid && (placed_full || (fit != 0 && p_pdu_end && s_whole)
                                        || (found_taken && p_count != '0 && e_all && p_pdu_end));
    end
  end

  // Give each copy of the fit test its quarter of the next state
  p_next_t fit_select;

  always_comb begin
    fit_select = p_next_t'({$bits(p_next_t){link_fit_copy[0]}});
    fit_select.s_control = {4{link_fit_copy[1]}};
    fit_select.s_data = {{84{link_fit_copy[1]}}, {85{link_fit_copy[2]}}};
    fit_select.save_control = {4{link_fit_copy[3]}};
    fit_select.save_data = {169{link_fit_copy[3]}};
  end

  assign p_next = p_next_t'((g_link[1].next & fit_select) | (g_link[0].next & ~fit_select));

  // Load P control. A descriptor whose cursor entry a write-back spoiled in K
  // comes without its entry, and P then walks from the cursor itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_mode <= MODE_DATA;
    end else begin
      p_valid <= p_next.p_valid;
      p_mode <= mode_t'(p_next.p_mode);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ent_valid <= 1'b0;
    end else if (walk_open) begin
      ent_valid <= k_valid ? k_needs && k_have && !snoop_k_cursor : c_needs;
    end else begin
      ent_valid <= pn_ent_valid;
    end
  end

  // Load P data in every cycle that P is free, even with nothing to take,
  // because the fields are unused while P is empty and the enable then
  // leaves out K and C
  always_ff @(posedge clk) begin
    p_queue <= p_next.p_queue;
    p_lane <= p_next.p_lane;
    p_count <= p_next.p_count;
    p_pdu_end <= p_next.p_pdu_end;
    p_abort <= p_next.p_abort;
    p_credit <= p_next.p_credit;
    p_data_slot <= p_next.p_data_slot;
    p_slot_used <= p_next.p_slot_used;
  end

  always_ff @(posedge clk) begin
    if (walk_open) begin
      if (k_valid) begin
        p_hdr <= k_hdr;
        p_cid <= k_cid;
        p_datao <= k_datao;
        p_word <= snoop_k ? write_word : k_word;
        p_reason <= k_reason;
        p_end <= k_end;
        p_pass_end <= k_pass_end;
      end else begin
        p_hdr <= c_hdr;
        p_cid <= c_cid;
        p_datao <= c_datao;
        p_word <= snoop_c ? write_word : c_word;
        p_reason <= c_reason;
        p_end <= c_end;
        p_pass_end <= c_pass_end;
      end
      p_steps <= '0;
      p_pending <= '0;
    end else begin
      p_word <= pn_word;
      p_reason <= pn_reason;
      p_steps <= pn_steps;
      p_pending <= step_pending;
    end
  end

  // Load the entry under test whenever P is free or past its walk
  assign ent_arrive = walk_open ? !k_valid && c_fresh : pn_ent_load;
  assign ent_next = (arrive_entry & {265{ent_arrive}}) | (ent_other & {265{!ent_arrive}});
  assign ent_other = !walk_open ? {ent_sge, ent_inside, ent_over, ent_page, ent_index}
                     : k_valid ? {k_sge, k_inside, k_over, k_page, k_index}
                     : {held_sge, held_inside, held_over, held_page, held_index};

  always_ff @(posedge clk) begin
    {ent_sge, ent_inside, ent_over, ent_page, ent_index} <= ent_next;
  end

  // Load the queue state copy. The state forwarded from P is P's own next
  // state, so it takes the same path as P's update.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_in_pdu <= 1'b0;
      s_own <= 1'b0;
      s_first <= 1'b0;
      s_whole <= 1'b0;
    end else begin
      {s_in_pdu, s_own, s_first, s_whole} <= p_next.s_control;
    end
  end

  always_ff @(posedge clk) begin
    {s_cid, s_tlen, s_tgen, s_index, s_addr, s_left, s_noff, s_link, s_last} <= p_next.s_data;
  end

  // Register the piece

  logic later_data;
  logic later_abort;
  logic ahead;

  // Find later beats of the queue
  always_comb begin
    later_data = 1'b0;
    later_abort = 1'b0;
    ahead = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entry_valid[entry] && entry_queue[5*entry +: 5] == p_queue) begin
        later_data = later_data || entry_data[entry];
        later_abort = later_abort || entry_abort[entry];
      end
    end
    if (t_valid && t_queue == p_queue) begin
      later_data = later_data || (!t_hdr && !t_descriptor[1] && t_count != '0);
      later_abort = later_abort || t_descriptor[1];
    end
    if (c_valid && c_queue == p_queue) begin
      later_data = later_data || (!c_hdr && !c_abort && c_count != '0);
      later_abort = later_abort || c_abort;
    end
    if (k_valid && k_queue == p_queue) begin
      later_data = later_data || (!k_hdr && !k_abort && k_count != '0);
      later_abort = later_abort || k_abort;
    end
    if (ig_valid && ig_queue == p_queue) begin
      later_data = later_data || (!ig_hdr && !ig_abort && ig_count != '0);
      later_abort = later_abort || ig_abort;
    end
    for (int stage = 0; stage < 6; stage++) begin
      if (ig_ahead_valid[stage] && ig_ahead_queue[5*stage +: 5] == p_queue) begin
        ahead = 1'b1;
      end
    end
  end

  assign beat_slot = p_data_slot;

  // Release a finished beat's slot a cycle late, to keep P's decision off
  // the FIFO's slot flags. The FIFO has a spare slot for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_release <= 1'b0;
    end else begin
      beat_release <= p_next.beat_release;
    end
  end

  always_ff @(posedge clk) begin
    release_slot <= p_data_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_valid <= 1'b0;
    end else begin
      pc_valid <= p_next.pc_valid;
    end
  end

  logic piece_clock;

  // Clock the piece register whenever it can take a piece, because emit is
  // too late for a clock gate. The fields are don't-care while pc_valid is low.
  ddp_clock_gate u_piece_gate (
    .clk       (clk),
    .enable    (p_valid && pc_free),
    .scan_en   (scan_en),
    .gated_clk (piece_clock)
  );

  always_ff @(posedge piece_clock) begin
    pc_queue <= p_queue;
    pc_slot <= {p_queue, piece_cid[5:0]};
    pc_generation <= piece_cid[9:6];
    pc_addr <= piece_addr;
    pc_data <= beat_data;
    pc_lane <= p_lane;
    pc_count <= piece_count;
    pc_first <= piece_first;
    pc_stop <= piece_stop;
    pc_more <= !piece_stop && (piece_continues || ((later_data || ahead) && !later_abort));
  end

  // Report events and counts

  localparam int HELD_BITS = $clog2(CREDITS + 1);
  localparam int OUT_BITS = $clog2(CREDITS + 5);
  localparam int HOLD_MAX = (CREDITS > MIN_CREDITS) ? CREDITS - MIN_CREDITS : 0;
  localparam int IDLE_RELEASE = 64;
  localparam int START_COST = 15;
  localparam int START_FIT = (WORK_TARGET / START_COST < 2) ? 1
                           : (WORK_TARGET / START_COST > CREDITS + 4) ? CREDITS + 4 : WORK_TARGET / START_COST;
  localparam int WINDOW = HOLD_MAX + 2;

  logic [3:0]           busy_cycles;
  logic [3:0]           cost;
  logic [31:0]          recent_costs;
  logic [6:0]           cost_sum;
  logic [7:0]           cost_live;
  logic [4:0]           excess;
  logic [HELD_BITS-1:0] credits_held;
  logic [OUT_BITS-1:0]  credits_out;
  logic                 t_popped;
  logic                 credit_due;
  logic                 pass_done;
  logic                 p_busy;
  logic [1:0]           extras_run;
  logic [2:0]           beat_units;
  logic [3*WINDOW-1:0]  recent_units;
  logic [3*WINDOW-1:0]  shifted_units;
  logic [3:0]           window;
  logic [2:0]           oldest_units;
  logic [5:0]           units_held;
  logic [6:0]           units_out;
  logic                 credit_now;
  logic                 credit_hold;
  logic                 credit_send;
  logic                 credit_release;
  logic                 credit_defer;
  logic                 credit_deferred;
  logic                 deferred_send;
  logic                 deferred_hold;
  logic [6:0]           waiting;
  logic                 idle;
  logic [OUT_BITS-1:0]  fit;
  logic [OUT_BITS-1:0]  credits_fit;
  logic [OUT_BITS-1:0]  fit_live;
  logic [OUT_BITS-1:0]  credits_fit_live;
  logic                 quiet;
  logic                 quiet_release;
  logic [5:0]           quiet_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_lookup_valid <= 1'b0;
      cnt_pdu_not_placed <= 1'b0;
      cnt_pdu_placed <= 1'b0;
    end else begin
      ev_lookup_valid <= p_valid && not_placed;
      cnt_pdu_not_placed <= p_valid && not_placed;
      cnt_pdu_placed <= p_next.cnt_pdu_placed;
    end
  end

  // Load the event data in every cycle, because the command port takes it
  // only with ev_lookup_valid and the not-placed decision comes late
  always_ff @(posedge clk) begin
    ev_lookup_data <= {p_datao, 3'd0, not_placed_reason, p_cid, p_queue, 4'd5};
  end

  // Keep the work of the descriptors out on credit near WORK_TARGET cycles of
  // P, and hold credits while two descriptors wait ahead of the pipeline,
  // because a backlog here breaks the latency budget. The work of a descriptor
  // is the mean P cycles of the last eight, and the credits that fit are found
  // a cycle late to keep the products off the credit path. Held credits go back
  // in free cycles when nothing waits.
  //
  // Keep the costs through idle cycles, so that a burst after a pause finds only
  // the credits its predecessors earned. After reset the costs start at the
  // most that P counts, so that credits are held until real costs are known. After IDLE_RELEASE quiet cycles release
  // one held credit anyway, because ingress may keep a beat on its credit until
  // the queue's next beat and could otherwise wait for ever.
  //
  // Return or hold a credit in the cycle after its pass pops into T, from
  // registers alone. Waiting for P to finish the beat would add two cycles to
  // the credit loop and put P's done decision on the credit path. The FIFO
  // keeps spare beat slots for the beats still in T, C, K and P, and those
  // beats still count as out on credit here. P's cycles are counted a cycle
  // late, for the same reason.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_popped <= 1'b0;
      pass_done <= 1'b0;
      p_busy <= 1'b0;
    end else begin
      t_popped <= head_move;
      pass_done <= p_next.save_valid;
      p_busy <= p_valid;
    end
  end

  // Count held credits in the units that ingress charged for them. Ingress
  // charges a beat one credit for each descriptor and pops the charges in
  // order, so the credits held or deferred here stand for the charges of the
  // beats that went last into T.
  assign beat_units = 3'd1 + {1'b0, extras_run};
  assign shifted_units = credit_due ? {recent_units[3*WINDOW-4:0], beat_units} : recent_units;
  assign window = 4'(credits_held) + 4'(credit_deferred) + 4'(credit_due);
  assign oldest_units = shifted_units[3*(window - 4'd1) +: 3];
  assign credit_now = credit_send || deferred_send || credit_release;

  assign cost = busy_cycles + 4'd1;
  assign units_out = 7'(CREDITS) - 7'(units_held)
                   + 7'(t_valid && !t_popped && t_descriptor[0])
                   + 7'(c_valid && c_credit) + 7'(k_valid && k_credit)
                   + 7'(p_valid && p_credit);
  assign credits_out = units_out[6] ? '0 : OUT_BITS'(units_out);
  assign credit_due = t_popped && t_descriptor[0];
  assign waiting = 7'(fifo_count);
  assign idle = !head_valid && !t_valid && !c_valid && !k_valid && !p_valid;
  assign credit_hold = credit_due && (credits_out > credits_fit || waiting > 7'd1) && credits_held < HELD_BITS'(HOLD_MAX);
  assign credit_send = credit_due && !credit_hold && !credit_defer;
  assign credit_release = !credit_send && !deferred_send && credits_held != '0 && waiting == '0 && (credits_out < credits_fit || quiet_release);

  // Defer a credit due while K holds a beat until K is empty, so that no
  // more beats wait past the FIFO on returned credits than without K. Hold
  // it back instead if by then the credits out exceed the fit, with P's
  // descriptor counted at the cycles it has run past the mean, because the
  // mean alone learns of a long lookup only once it ends.
  assign credit_defer = credit_due && !credit_hold && k_valid && !credit_deferred;
  assign deferred_hold = credit_deferred && !k_valid && !credit_due && credits_out > credits_fit_live
                       && credits_held < HELD_BITS'(HOLD_MAX);
  assign deferred_send = credit_deferred && !k_valid && !credit_send && !credit_hold && !deferred_hold;
  assign quiet = idle && !ig_valid && ig_ahead_valid == '0;
  assign quiet_release = quiet && quiet_cycles == 6'(IDLE_RELEASE - 1);

  // Find how many credits of the mean work fit the target
  always_comb begin
    fit = OUT_BITS'(1);
    for (int beats = 2; beats <= CREDITS + 4; beats++) begin
      if (12'(beats) * 12'(cost_sum) <= 12'(8 * WORK_TARGET)) begin
        fit = OUT_BITS'(beats);
      end
    end
  end

  // Count the cycles by which P's descriptor has already outrun the mean
  assign excess = {1'b0, busy_cycles} + 5'd1 - {1'b0, cost_sum[6:3]};
  assign cost_live = {1'b0, cost_sum} + (excess[4] ? 8'd0 : 8'(excess[3:0]));

  always_comb begin
    fit_live = OUT_BITS'(1);
    for (int beats = 2; beats <= CREDITS + 4; beats++) begin
      if (12'(beats) * 12'(cost_live) <= 12'(8 * WORK_TARGET)) begin
        fit_live = OUT_BITS'(beats);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      be_credit <= 1'b0;
      be_backlog <= 1'b0;
      credits_held <= '0;
      extras_run <= '0;
      recent_units <= '0;
      units_held <= '0;
      credit_deferred <= 1'b0;
      busy_cycles <= '0;
      recent_costs <= {8{4'(START_COST)}};
      cost_sum <= 7'(8 * START_COST);
      credits_fit <= OUT_BITS'(START_FIT);
      credits_fit_live <= OUT_BITS'(START_FIT);
      quiet_cycles <= '0;
    end else begin
      be_credit <= credit_now;
      credit_deferred <= credit_deferred ? !(deferred_send || deferred_hold) : credit_defer;
      credits_held <= credits_held + HELD_BITS'(credit_hold) + HELD_BITS'(deferred_hold) - HELD_BITS'(credit_release);

      // Flag a backlog to ingress while the work out on credit reaches the
      // target, a descriptor waits or a credit is held
      be_backlog <= (credits_out >= credits_fit) || (waiting != '0) || (credits_held != '0);
      credits_fit <= fit;
      credits_fit_live <= fit_live;

      // Track the units of the held credits
      if (t_popped) begin
        extras_run <= t_descriptor[0] ? 2'd0 : extras_run + 2'(extras_run != 2'd3);
      end
      recent_units <= shifted_units;
      units_held <= units_held + (credit_due ? 6'(beat_units) : 6'd0) - (credit_now ? 6'(oldest_units) : 6'd0);

      // Count the P cycles of each descriptor
      if (pass_done) begin
        busy_cycles <= '0;
      end else if (p_busy && busy_cycles != 4'd14) begin
        busy_cycles <= busy_cycles + 4'd1;
      end

      // Average over the last eight descriptors
      if (pass_done) begin
        recent_costs <= {recent_costs[27:0], cost};
        cost_sum <= cost_sum + 7'(cost) - 7'(recent_costs[31:28]);
      end

      // Count quiet cycles
      if (!quiet || quiet_release) begin
        quiet_cycles <= '0;
      end else begin
        quiet_cycles <= quiet_cycles + 6'd1;
      end
    end
  end

endmodule
