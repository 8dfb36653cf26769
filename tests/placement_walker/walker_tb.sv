// Walker unit bench

`timescale 1ns/1ps

module walker_tb;

  localparam int CREDITS = 8;
  localparam int LATENCY_LIMIT = 12;

  typedef struct {
    logic [4:0]   queue;
    logic [4:0]   lane;
    logic [5:0]   count;
    logic         hdr;
    logic [15:0]  cid;
    logic [31:0]  datao;
    logic [23:0]  datal;
    logic         pdu_end;
    logic         abort;
    logic         credit;
    logic [255:0] data;
    int           beat;
    int           release_cycle;
    bit           kept;
  } pass_t;

  typedef struct {
    logic [4:0]   queue;
    logic [10:0]  slot;
    logic [3:0]   generation;
    logic [63:0]  addr;
    logic [4:0]   lane;
    logic [5:0]   count;
    logic         first;
    logic         stop;
    logic [255:0] data;
    int           beat;
  } piece_t;

  typedef struct packed {
    logic [63:0] addr;
    logic [23:0] length;
    logic [23:0] start;
    logic [10:0] link;
    logic        last;
  } entry_t;

  // Drive the clock, reset and unit

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4265 clk = ~clk;

  logic          ig_valid = 1'b0;
  logic [4:0]    ig_queue = '0;
  logic [255:0]  ig_data = '0;
  logic [4:0]    ig_lane = '0;
  logic [5:0]    ig_count = '0;
  logic          ig_hdr = 1'b0;
  logic [15:0]   ig_cid = '0;
  logic [31:0]   ig_datao = '0;
  logic [23:0]   ig_datal = '0;
  logic          ig_pdu_end = 1'b0;
  logic          ig_abort = 1'b0;
  logic          ig_credit = 1'b0;
  logic [5:0]    ig_ahead_valid = '0;
  logic [29:0]   ig_ahead_queue = '0;
  logic          be_credit;
  logic          sg_valid = 1'b0;
  logic          sg_ready;
  logic [10:0]   sg_index = '0;
  logic [123:0]  sg_word = '0;
  logic          cs_valid = 1'b0;
  logic          cs_ready;
  logic [10:0]   cs_slot = '0;
  logic [10:0]   cs_head = '0;
  logic [23:0]   cs_length = '0;
  logic [3:0]    cs_generation = '0;
  logic          td_valid = 1'b0;
  logic          td_ready;
  logic [10:0]   td_slot = '0;
  logic          td_done;
  logic          slot_mark = 1'b0;
  logic          slot_mark_teardown = 1'b0;
  logic [4:0]    slot_mark_queue = '0;
  logic          init_done;
  logic          ev_lookup_valid;
  logic [63:0]   ev_lookup_data;
  logic          cnt_pdu_placed;
  logic          cnt_pdu_not_placed;
  logic          cfg_place_enable = 1'b1;
  logic          pc_valid;
  logic          pc_ready;
  logic [4:0]    pc_queue;
  logic [10:0]   pc_slot;
  logic [3:0]    pc_generation;
  logic [63:0]   pc_addr;
  logic [255:0]  pc_data;
  logic [4:0]    pc_lane;
  logic [5:0]    pc_count;
  logic          pc_first;
  logic          pc_stop;
  logic          pc_more;
  logic          td_check;
  logic [10:0]   td_check_slot;
  logic          td_slot_busy;
  logic          stall_enable = 1'b0;
  logic          writer_block = 1'b0;

  ddp_sge_walker #(
    .CREDITS (CREDITS)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .ig_valid           (ig_valid),
    .ig_queue           (ig_queue),
    .ig_data            (ig_data),
    .ig_lane            (ig_lane),
    .ig_count           (ig_count),
    .ig_hdr             (ig_hdr),
    .ig_cid             (ig_cid),
    .ig_datao           (ig_datao),
    .ig_datal           (ig_datal),
    .ig_pdu_end         (ig_pdu_end),
    .ig_abort           (ig_abort),
    .ig_credit          (ig_credit),
    .ig_ahead_valid     (ig_ahead_valid),
    .ig_ahead_queue     (ig_ahead_queue),
    .be_credit          (be_credit),
    .sg_valid           (sg_valid),
    .sg_ready           (sg_ready),
    .sg_index           (sg_index),
    .sg_word            (sg_word),
    .cs_valid           (cs_valid),
    .cs_ready           (cs_ready),
    .cs_slot            (cs_slot),
    .cs_head            (cs_head),
    .cs_length          (cs_length),
    .cs_generation      (cs_generation),
    .td_valid           (td_valid),
    .td_ready           (td_ready),
    .td_slot            (td_slot),
    .td_done            (td_done),
    .slot_mark          (slot_mark),
    .slot_mark_teardown (slot_mark_teardown),
    .slot_mark_queue    (slot_mark_queue),
    .init_done          (init_done),
    .ev_lookup_valid    (ev_lookup_valid),
    .ev_lookup_data     (ev_lookup_data),
    .cnt_pdu_placed     (cnt_pdu_placed),
    .cnt_pdu_not_placed (cnt_pdu_not_placed),
    .cfg_place_enable   (cfg_place_enable),
    .pc_valid           (pc_valid),
    .pc_ready           (pc_ready),
    .pc_queue           (pc_queue),
    .pc_slot            (pc_slot),
    .pc_generation      (pc_generation),
    .pc_addr            (pc_addr),
    .pc_data            (pc_data),
    .pc_lane            (pc_lane),
    .pc_count           (pc_count),
    .pc_first           (pc_first),
    .pc_stop            (pc_stop),
    .pc_more            (pc_more),
    .td_check           (td_check),
    .td_check_slot      (td_check_slot),
    .td_slot_busy       (td_slot_busy)
  );

  walker_writer_stub u_writer (
    .clk           (clk),
    .stall_enable  (stall_enable),
    .block         (writer_block),
    .pc_valid      (pc_valid),
    .pc_ready      (pc_ready),
    .pc_slot       (pc_slot),
    .td_check      (td_check),
    .td_check_slot (td_check_slot),
    .td_slot_busy  (td_slot_busy)
  );

  // Keep the bench state

  int     cycle = 0;
  int     errors = 0;
  int     inject = 0;
  int     inject_event = 0;
  int     expected_count = 0;
  string  test_name = "";

  pass_t  source [$];
  pass_t  pipe [$];
  piece_t expected [$];
  logic [63:0] expected_events [$];
  int     accept_cycle [int];
  int     beat_number = 0;
  int     credits = CREDITS;
  int     last_release = 0;
  bit     rx_enable = 1'b1;
  int     rx_gap = 0;
  int     pass_spread = 0;
  int     kept_beats [32];
  bit     beat_pushed [int];
  int     pushing_beat = -1;
  int     latency_max = 0;
  int     latency_steady = 0;
  int     steady_beat = 0;
  int     pieces_seen = 0;
  int     placed_seen = 0;
  int     not_placed_seen = 0;
  int     placed_expected = 0;
  int     first_piece_cycle = 0;
  int     last_piece_cycle = 0;
  int     torn_slot = -1;
  int     racing_slot = -1;
  bit     racing_answered = 1'b0;
  int     racing_late = 0;
  int     racing_events = 0;

  // Model the tables and queues
  logic [38:0] model_table [2048];
  entry_t      model_pool [2048];
  bit          model_in_pdu [32];
  bit          model_own [32];
  bit          model_first [32];
  bit          model_whole [32];
  logic [5:0]  model_cid [32];
  logic [3:0]  model_generation [32];
  logic [10:0] model_entry [32];
  logic [23:0] model_noff [32];
  bit          model_enable = 1'b1;

  bit          more_pending [32];
  logic [63:0] more_address [32];

  function automatic logic [23:0] entry_end(input entry_t entry);
    return entry.start + entry.length;
  endfunction

  int latency_misses = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
  endtask

  // Model the placement

  task automatic model_reset();
    for (int slot = 0; slot < 2048; slot++) begin
      model_table[slot] = '0;
    end
    for (int queue = 0; queue < 32; queue++) begin
      model_in_pdu[queue] = 1'b0;
      model_own[queue] = 1'b0;
      model_first[queue] = 1'b0;
      model_whole[queue] = 1'b0;
      model_cid[queue] = 6'h3f;
      model_generation[queue] = '0;
      more_pending[queue] = 1'b0;
    end
  endtask

  task automatic model_event(input pass_t pass, input int reason);
    logic [63:0] event_data;
    event_data = {pass.datao, 7'(reason), pass.cid, pass.queue, 4'd5};
    if (inject_event != 0) begin
      event_data[25] = !event_data[25];
      inject_event = 0;
    end
    expected_events.push_back(event_data);
  endtask

  // Cut the pieces of one pass
  task automatic model_pieces(input pass_t pass);
    int          queue;
    int          remaining;
    int          lane;
    entry_t      entry;
    logic [63:0] address;
    int          size;
    int          room;
    piece_t      piece;
    queue = pass.queue;
    remaining = pass.count;
    lane = pass.lane;
    while (remaining > 0) begin
      entry = model_pool[model_entry[queue]];
      if (model_noff[queue] == entry_end(entry)) begin
        if (entry.last) begin
          model_whole[queue] = 1'b0;
          break;
        end
        model_entry[queue] = entry.link;
        continue;
      end
      address = entry.addr + 64'(model_noff[queue] - entry.start);
      size = remaining;
      room = int'(entry_end(entry) - model_noff[queue]);
      if (room < size) begin
        size = room;
      end
      room = 4096 - int'(address[11:0]);
      if (room < size) begin
        size = room;
      end
      if (size <= 0) begin
        fail($sformatf("model lost its place: queue %0d entry %0d offset %0d", queue, model_entry[queue], model_noff[queue]));
        break;
      end
      piece.queue = pass.queue;
      piece.slot = {pass.queue, model_cid[queue]};
      piece.generation = model_generation[queue];
      piece.addr = address;
      piece.lane = 5'(lane);
      piece.count = 6'(size);
      piece.first = model_first[queue];
      piece.stop = (model_noff[queue] + 24'(size) == entry_end(entry)) || (pass.pdu_end && size == remaining);
      piece.data = pass.data;
      piece.beat = pass.beat;
      expected_count++;
      if (inject != 0 && expected_count == inject) begin
        piece.addr = piece.addr ^ 64'h40;
      end
      expected.push_back(piece);
      model_first[queue] = 1'b0;
      model_noff[queue] = model_noff[queue] + 24'(size);
      lane = lane + size;
      remaining = remaining - size;
    end
  endtask

  // Walk to the entry holding the target
  function automatic logic [10:0] model_long_walk(input logic [10:0] index, input logic [23:0] target);
    logic [10:0] current;
    current = index;
    for (int step = 0; step < 2048 && !(target < entry_end(model_pool[current]) || model_pool[current].last); step++) begin
      current = model_pool[current].link;
    end
    return current;
  endfunction

  task automatic model_header(input pass_t pass);
    int          queue;
    logic [10:0] slot;
    logic [38:0] word;
    int          reason;
    bit          own_match;
    logic [10:0] index;
    entry_t      entry;
    bit          found;
    queue = pass.queue;
    slot = {pass.queue, pass.cid[5:0]};
    word = model_table[slot];
    reason = 0;
    found = 1'b0;
    index = '0;
    own_match = model_own[queue] && model_cid[queue] == pass.cid[5:0];
    if (!model_enable) begin
      reason = 7;
    end else if (pass.cid[15:10] != '0) begin
      reason = 5;
    end else if (word[27:4] == '0) begin
      reason = 1;
    end else if (pass.cid[9:6] != word[3:0]) begin
      reason = 2;
    end else if ({1'b0, pass.datao} + {9'd0, pass.datal} > {9'd0, word[27:4]}) begin
      reason = 3;
    end else if (own_match && pass.datao[23:0] == model_noff[queue]) begin
      entry = model_pool[model_entry[queue]];
      if (model_noff[queue] == entry_end(entry) && entry.last) begin
        reason = 6;
      end else begin
        found = 1'b1;
        index = model_entry[queue];
      end
    end else begin
      index = own_match ? model_entry[queue] : word[38:28];
      if (pass.datao[23:0] < model_pool[index].start) begin
        reason = 8;
      end else begin
        for (int step = 0; step < 4; step++) begin
          entry = model_pool[index];
          if (pass.datao[23:0] >= entry.start && pass.datao[23:0] < entry_end(entry)) begin
            found = 1'b1;
            break;
          end else if (entry.last) begin
            reason = 6;
            break;
          end else if (step == 3) begin
            reason = 4;
            break;
          end
          index = entry.link;
        end
      end
    end

    if (!found) begin
      model_event(pass, reason);
      model_in_pdu[queue] = 1'b0;
      if (reason == 4) begin
        if (own_match) begin
          model_own[queue] = 1'b0;
        end
        model_table[slot] = {model_long_walk(model_pool[index].link, pass.datao[23:0] + pass.datal), word[27:0]};
      end
      return;
    end

    // Write back the previous command's cursor
    if (model_own[queue] && model_cid[queue] != pass.cid[5:0]) begin
      model_table[{pass.queue, model_cid[queue]}][38:28] = model_entry[queue];
    end
    model_own[queue] = 1'b1;
    model_cid[queue] = pass.cid[5:0];
    model_generation[queue] = pass.cid[9:6];
    model_entry[queue] = index;
    model_noff[queue] = pass.datao[23:0];
    model_in_pdu[queue] = 1'b1;
    model_whole[queue] = 1'b1;
    model_first[queue] = 1'b1;
    model_pieces(pass);
  endtask

  task automatic model_pass(input pass_t pass);
    int queue;
    queue = pass.queue;
    if (pass.abort) begin
      model_in_pdu[queue] = 1'b0;
    end else if (pass.hdr) begin
      model_header(pass);
    end else if (model_in_pdu[queue]) begin
      model_pieces(pass);
    end
    if (pass.pdu_end && model_in_pdu[queue]) begin
      model_in_pdu[queue] = 1'b0;
      if (model_whole[queue]) begin
        placed_expected++;
      end
    end
  endtask

  // Model a slot message at its place among the pushed passes. A pass
  // pushed in the mark cycle of a setup or the ORDER_WINDOW - 2 cycles after
  // it is ahead of it.
  // A teardown's window can be extended by ingress, so the bench follows the
  // unit's own mark_open for it. Each pass is modelled at the edge after its
  // push, once that is known.
  localparam int ORDER_WINDOW = 5;

  typedef struct {
    bit          teardown;
    logic [10:0] slot;
    logic [38:0] word;
    bit          started;
    int          mark;
    int          age;
  } message_t;

  message_t messages [$];
  pass_t    pushed;
  bit       pushed_valid = 1'b0;

  task automatic model_message(input message_t message);
    int queue;
    queue = message.slot[10:6];
    model_table[message.slot] = message.word;
    if (model_cid[queue] == message.slot[5:0]) begin
      model_own[queue] = 1'b0;
      if (message.teardown) begin
        model_in_pdu[queue] = 1'b0;
      end
    end
  endtask

  task automatic defer_message(input bit teardown, input logic [10:0] slot, input logic [38:0] word);
    messages.push_back('{teardown: teardown, slot: slot, word: word, started: 1'b0, mark: 0, age: 0});
  endtask

  // Feed the stream with credits and five cycles of ingress, and model each
  // pass as it is pushed, in the unit's own order

  task automatic add_pass(input pass_t pass);
    pass.beat = beat_number;
    if (pass.credit) begin
      beat_number++;
    end
    source.push_back(pass);
  endtask

  // Check that each occupied beat slot has a credit of its own, except the
  // slots of beats in T, C, K and P whose credits have gone back and of a
  // finished beat whose slot is being released. The sum is taken at the edge,
  // before the bench moves any credit.
  task automatic check_credits();
    bit counted [int];
    int waiting;
    int kept;
    int occupied;
    int returned;
    waiting = 0;
    foreach (pipe[entry]) begin
      if (!beat_pushed.exists(pipe[entry].beat) && !counted.exists(pipe[entry].beat)) begin
        counted[pipe[entry].beat] = 1'b1;
        waiting++;
      end
    end
    if (pushing_beat >= 0 && !beat_pushed.exists(pushing_beat) && !counted.exists(pushing_beat)) begin
      waiting++;
    end
    kept = 0;
    foreach (kept_beats[queue]) begin
      kept += kept_beats[queue];
    end
    occupied = $countones(~dut.u_fifo.beat_free);
    returned = int'(dut.t_valid && !dut.t_popped && dut.t_descriptor[0] && dut.t_slot_used)
             + int'(dut.c_valid && dut.c_credit && dut.c_slot_used)
             + int'(dut.k_valid && dut.k_credit && dut.k_slot_used)
             + int'(dut.p_valid && dut.p_credit && dut.p_slot_used)
             + int'(dut.beat_release);
    if (dut.u_fifo.store && !dut.u_fifo.take && dut.u_fifo.count == CREDITS + 8) begin
      fail("descriptor FIFO overflows");
    end
    if (dut.u_fifo.allocate && dut.u_fifo.free_select == '0) begin
      fail($sformatf("a pass of queue %0d takes a beat slot while none is free", ig_queue));
    end
    if (occupied - returned + int'(dut.credits_held) + int'(dut.credit_deferred) + int'(be_credit) + credits + kept + waiting > CREDITS) begin
      fail($sformatf("%0d beat slots occupied (%0d off credit), %0d credits held, %0d deferred, %0d returning, %0d in the bench, %0d kept and %0d beats in ingress exceed %0d credits",
                     occupied, returned, dut.credits_held, dut.credit_deferred, be_credit, credits, kept, waiting, CREDITS));
    end
  endtask

  always @(posedge clk) begin
    pass_t pass;
    int    ahead;
    int    last_beat;
    int    later;
    int    pick;
    cycle <= cycle + 1;
    if (rst_n) begin
      check_credits();
    end

    // Model the slot message once its window has closed, then the pass pushed last cycle
    foreach (messages[index]) begin
      if (messages[index].started) begin
        messages[index].age++;
      end
    end
    if (rst_n && slot_mark) begin
      foreach (messages[index]) begin
        if (!messages[index].started) begin
          messages[index].started = 1'b1;
          messages[index].mark = int'(dut.mark_next);
          break;
        end
      end
    end
    while (messages.size() > 0 && messages[0].started
           && (messages[0].teardown ? !dut.mark_open[messages[0].mark] : messages[0].age >= ORDER_WINDOW - 1)) begin
      model_message(messages.pop_front());
    end
    if (pushed_valid) begin
      model_pass(pushed);
      pushed_valid = 1'b0;
    end
    if (pushing_beat >= 0) begin
      beat_pushed[pushing_beat] = 1'b1;
      pushing_beat = -1;
    end
    // Accept a beat or queue setup on a credit
    if (rst_n && rx_enable && credits > 0 && source.size() > 0 && (rx_gap == 0 || cycle % (rx_gap + 1) == 0)) begin
      credits = credits - 1;
      accept_cycle[source[0].beat] = cycle;
      pass = source.pop_front();

      // Ingress keeps some beats until the queue's next beat, then frees them
      if (kept_beats[pass.queue] != 0) begin
        credits = credits + kept_beats[pass.queue];
        kept_beats[pass.queue] = 0;
      end
      if (pass.kept) begin
        kept_beats[pass.queue]++;
        pass.credit = 1'b0;
      end
      pass.release_cycle = (cycle + 4 > last_release + 1) ? cycle + 4 : last_release + 1;
      last_release = pass.release_cycle;
      pipe.push_back(pass);
      later = pass.release_cycle;
      if (pass.kept) begin
        void'(pipe.pop_back());
      end

      // Later passes of the beat may trail, with other beats' passes between
      while (!pass.credit && !pass.kept) begin
        if (source[0].queue != pass.queue) begin
          fail($sformatf("a beat of queue %0d continues with a pass of queue %0d", pass.queue, source[0].queue));
        end
        pass = source.pop_front();
        later = later + 1 + int'($urandom_range(0, pass_spread));
        pass.release_cycle = later;
        pipe.push_back(pass);
      end
    end

    // Count a returned credit from the next edge on, as ddp_rx_in raises
    // rx_ready a cycle after be_credit
    if (be_credit) begin
      credits = credits + 1;
    end

    // Push the first due pass whose queue has nothing older waiting
    pick = -1;
    for (int entry = 0; entry < pipe.size() && pick < 0; entry++) begin
      if (pipe[entry].release_cycle <= cycle) begin
        bit older;
        older = 1'b0;
        for (int earlier = 0; earlier < entry; earlier++) begin
          if (pipe[earlier].queue == pipe[entry].queue) begin
            older = 1'b1;
          end
        end
        if (!older) begin
          pick = entry;
        end
      end
    end
    if (pick >= 0) begin
      pass = pipe[pick];
      pipe.delete(pick);
      pushing_beat = pass.beat;
      pushed = pass;
      pushed_valid = 1'b1;
      ig_valid <= 1'b1;
      ig_queue <= pass.queue;
      ig_data <= pass.data;
      ig_lane <= pass.lane;
      ig_count <= pass.count;
      ig_hdr <= pass.hdr;
      ig_cid <= pass.cid;
      ig_datao <= pass.datao;
      ig_datal <= pass.datal;
      ig_pdu_end <= pass.pdu_end;
      ig_abort <= pass.abort;
      ig_credit <= pass.credit;
    end else begin
      ig_valid <= 1'b0;
    end

    // Report the beats not yet pushed
    ahead = 0;
    last_beat = -1;
    ig_ahead_valid <= '0;
    for (int entry = 0; entry < pipe.size() && ahead < 6; entry++) begin
      if (pipe[entry].beat != last_beat && pipe[entry].release_cycle > cycle) begin
        ig_ahead_valid[ahead] <= 1'b1;
        ig_ahead_queue[5*ahead +: 5] <= pipe[entry].queue;
        ahead++;
        last_beat = pipe[entry].beat;
      end
    end
  end

  // Check pieces, events and teardowns

  // Find the continuing piece inside
  function automatic bit continuation_inside(input logic [4:0] queue, input logic [63:0] address);
    foreach (expected[index]) begin
      if (expected[index].queue == queue) begin
        return expected[index].addr == address && accept_cycle.exists(expected[index].beat);
      end
    end
    if (pushed_valid && pushed.queue == queue) begin
      return !pushed.hdr && !pushed.abort && pushed.count != '0;
    end
    foreach (pipe[index]) begin
      if (pipe[index].queue == queue) begin
        return !pipe[index].hdr && !pipe[index].abort && pipe[index].count != '0;
      end
    end
    return 1'b0;
  endfunction

  // Count the paths taken
  int seen_snoop_c = 0;
  int seen_snoop_p = 0;
  int seen_recheck = 0;
  int seen_writeback = 0;
  int seen_link_fast = 0;
  int seen_norm = 0;
  int seen_walk_steps = 0;
  int seen_stall = 0;
  int seen_claim_spare = 0;
  int seen_deferred_hold = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      seen_snoop_c += int'(dut.snoop_c);
      seen_snoop_p += int'(dut.snoop_p);
      seen_recheck += int'(dut.p_valid && dut.p_mode == 3'd2);
      seen_writeback += int'(dut.writeback_valid);
      seen_link_fast += int'(dut.p_valid && dut.p_mode == 3'd4 && dut.piece_valid);
      seen_norm += int'(dut.p_valid && dut.p_mode == 3'd5);
      seen_walk_steps += int'(dut.p_loop);
      seen_stall += int'(pc_valid && !pc_ready);
      seen_claim_spare += int'(dut.p_claim && !dut.p_read);
      seen_deferred_hold += int'(dut.deferred_hold);
      if (dut.p_read && !dut.p_claim) begin
        fail("P reads an SGE entry without a port claim");
      end
    end
  end

  always @(posedge clk) begin
    piece_t want;
    int     latency;
    if (rst_n && pc_valid && pc_ready) begin
      pieces_seen++;
      last_piece_cycle = cycle;
      if (pieces_seen == 1) begin
        first_piece_cycle = cycle;
      end
      // Fail on a piece of a torn-down slot that was passed over
      if (racing_answered && pc_slot != 11'(racing_slot)) begin
        while (expected.size() > 0 && expected[0].slot == 11'(racing_slot)) begin
          fail($sformatf("piece of slot %h at %h, which was ahead of its teardown, never came", racing_slot, expected[0].addr));
          void'(expected.pop_front());
        end
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected piece queue %0d addr %h count %0d", pc_queue, pc_addr, pc_count));
      end else begin
        want = expected.pop_front();
        if (pc_queue != want.queue || pc_slot != want.slot || pc_generation != want.generation || pc_addr != want.addr || pc_lane != want.lane || pc_count != want.count || pc_first != want.first || pc_stop != want.stop || pc_data != want.data) begin
          fail($sformatf("piece queue %0d slot %h generation %0d addr %h lane %0d count %0d first %0d stop %0d, expected queue %0d slot %h generation %0d addr %h lane %0d count %0d first %0d stop %0d%s",
                         pc_queue, pc_slot, pc_generation, pc_addr, pc_lane, pc_count, pc_first, pc_stop,
                         want.queue, want.slot, want.generation, want.addr, want.lane, want.count, want.first, want.stop,
                         (pc_data != want.data) ? " (data differs)" : ""));
        end
        if (pc_first && accept_cycle.exists(want.beat)) begin
          latency = cycle - accept_cycle[want.beat];
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (want.beat >= steady_beat && latency > latency_steady) begin
            latency_steady = latency;
          end
        end
      end
      if (more_pending[pc_queue] && pc_addr != more_address[pc_queue]) begin
        fail($sformatf("queue %0d piece at %h does not continue the previous piece (%h)", pc_queue, pc_addr, more_address[pc_queue]));
      end
      if (pc_more && pc_stop) begin
        fail("pc_more with pc_stop");
      end
      if (pc_more && pc_slot != 11'(racing_slot) && !continuation_inside(pc_queue, pc_addr + 64'(pc_count))) begin
        fail($sformatf("pc_more on queue %0d with no continuing piece inside", pc_queue));
      end
      more_pending[pc_queue] = pc_more;
      more_address[pc_queue] = pc_addr + 64'(pc_count);
      if (torn_slot >= 0 && pc_slot == 11'(torn_slot)) begin
        fail($sformatf("piece of slot %h after its teardown answer", pc_slot));
      end
      if (racing_slot >= 0 && pc_slot == 11'(racing_slot) && racing_answered) begin
        racing_late++;
      end
    end
    if (rst_n && ev_lookup_valid && expected_events.size() > 0 && ev_lookup_data == expected_events[0]) begin
      void'(expected_events.pop_front());
    end else if (rst_n && ev_lookup_valid && racing_slot >= 0 && ev_lookup_data[8:4] == racing_slot[10:6] && ev_lookup_data[14:9] == racing_slot[5:0] && ev_lookup_data[31:25] == 7'd1) begin
      racing_events++;
    end else if (rst_n && ev_lookup_valid) begin
      if (expected_events.size() == 0) begin
        fail($sformatf("unexpected event %h", ev_lookup_data));
      end else if (ev_lookup_data != expected_events[0]) begin
        fail($sformatf("event %h, expected %h", ev_lookup_data, expected_events[0]));
        void'(expected_events.pop_front());
      end else begin
        void'(expected_events.pop_front());
      end
    end
    if (rst_n && cnt_pdu_placed) begin
      placed_seen++;
    end
    if (rst_n && cnt_pdu_not_placed) begin
      not_placed_seen++;
    end
  end

  // Drive the command side

  task automatic sge_write(input int index, input logic [63:0] address, input int length, input int start, input int link, input bit last);
    model_pool[index] = '{addr: address, length: 24'(length), start: 24'(start), link: 11'(link), last: last};
    sg_valid <= 1'b1;
    sg_index <= 11'(index);
    sg_word <= {address, 24'(length), 24'(start), 11'(link), last};
    @(posedge clk);
    while (!sg_ready) begin
      @(posedge clk);
    end
    sg_valid <= 1'b0;
  endtask

  // Write a list of consecutive entries
  task automatic sge_list(input int first, input int lengths [$], input logic [63:0] addresses [$]);
    int start;
    start = 0;
    for (int entry = 0; entry < lengths.size(); entry++) begin
      sge_write(first + entry, addresses[entry], lengths[entry], start, first + entry + 1, entry == lengths.size() - 1);
      start = start + lengths[entry];
    end
  endtask

  task automatic command_setup(input int queue, input logic [15:0] cid, input int head, input int length);
    logic [10:0] slot;
    drain();
    slot = {5'(queue), cid[5:0]};
    defer_message(1'b0, slot, {11'(head), 24'(length), cid[9:6]});
    cs_valid <= 1'b1;
    slot_mark <= 1'b1;
    slot_mark_teardown <= 1'b0;
    slot_mark_queue <= slot[10:6];
    cs_slot <= slot;
    cs_head <= 11'(head);
    cs_length <= 24'(length);
    cs_generation <= cid[9:6];
    @(posedge clk);
    slot_mark <= 1'b0;
    while (!cs_ready) begin
      @(posedge clk);
    end
    cs_valid <= 1'b0;
    repeat (4) @(posedge clk);
  endtask

  // Send two setups of one slot back to back, the second marked a cycle
  // after the first and taken only when the first has been written
  task automatic command_setup_pair(input int queue, input logic [15:0] cid, input int head_first, input int length_first,
                                    input int head_second, input int length_second);
    logic [10:0] slot;
    int          taken;
    int          edges;
    slot = {5'(queue), cid[5:0]};
    defer_message(1'b0, slot, {11'(head_first), 24'(length_first), cid[9:6]});
    defer_message(1'b0, slot, {11'(head_second), 24'(length_second), cid[9:6]});
    cs_valid <= 1'b1;
    cs_slot <= slot;
    cs_head <= 11'(head_first);
    cs_length <= 24'(length_first);
    cs_generation <= cid[9:6];
    slot_mark <= 1'b1;
    slot_mark_teardown <= 1'b0;
    slot_mark_queue <= slot[10:6];
    taken = 0;
    edges = 0;
    while (taken < 2) begin
      @(posedge clk);
      edges++;
      if (edges == 2) begin
        slot_mark <= 1'b0;
      end
      if (cs_ready) begin
        taken++;
        cs_head <= 11'(head_second);
        cs_length <= 24'(length_second);
        if (taken == 2) begin
          cs_valid <= 1'b0;
        end
      end
    end
    if (edges < 2) begin
      @(posedge clk);
      slot_mark <= 1'b0;
    end
  endtask

  // Tear down a streaming slot, whose earlier pieces may still come
  task automatic teardown_racing(input int queue, input logic [15:0] cid, output int answer_cycles);
    logic [10:0] slot;
    int          start_cycle;
    piece_t      kept [$];
    slot = {5'(queue), cid[5:0]};
    defer_message(1'b1, slot, '0);
    racing_slot = slot;
    racing_answered = 1'b0;
    racing_late = 0;
    start_cycle = cycle;
    td_valid <= 1'b1;
    slot_mark <= 1'b1;
    slot_mark_teardown <= 1'b1;
    slot_mark_queue <= slot[10:6];
    td_slot <= slot;
    @(posedge clk);
    slot_mark <= 1'b0;
    while (!td_ready) begin
      @(posedge clk);
    end
    td_valid <= 1'b0;
    racing_answered = 1'b1;
    @(posedge clk);
    while (!td_done) begin
      @(posedge clk);
    end
    if (u_writer.age[slot] < 12) begin
      fail("teardown answered while the writer still held a piece of the slot");
    end
    if (racing_late > 2) begin
      fail($sformatf("%0d pieces of slot %h after the teardown was taken", racing_late, slot));
    end
    foreach (expected[index]) begin
      if (expected[index].slot != slot) begin
        kept.push_back(expected[index]);
      end else begin
        fail($sformatf("piece of slot %h at %h, which was ahead of its teardown, not sent before the answer", slot, expected[index].addr));
      end
    end
    expected = kept;
    torn_slot = slot;
    more_pending[queue] = 1'b0;
    answer_cycles = cycle - start_cycle;
  endtask

  task automatic end_race();
    torn_slot = -1;
    racing_slot = -1;
    racing_answered = 1'b0;
  endtask

  task automatic teardown(input int queue, input logic [15:0] cid, output int answer_cycles);
    logic [10:0] slot;
    int          start_cycle;
    slot = {5'(queue), cid[5:0]};
    defer_message(1'b1, slot, '0);
    start_cycle = cycle;
    td_valid <= 1'b1;
    slot_mark <= 1'b1;
    slot_mark_teardown <= 1'b1;
    slot_mark_queue <= slot[10:6];
    td_slot <= slot;
    @(posedge clk);
    slot_mark <= 1'b0;
    while (!td_ready) begin
      @(posedge clk);
    end
    td_valid <= 1'b0;
    @(posedge clk);
    while (!td_done) begin
      @(posedge clk);
    end
    if (u_writer.age[slot] < 12) begin
      fail("teardown answered while the writer still held a piece of the slot");
    end
    torn_slot = slot;
    answer_cycles = cycle - start_cycle;
  endtask

  // Build the stream

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int word = 0; word < 8; word++) begin
      beat[32*word +: 32] = $urandom;
    end
    return beat;
  endfunction

  function automatic pass_t make_pass(input int queue, input int lane, input int count, input bit hdr, input logic [15:0] cid,
                                      input int datao, input int datal, input bit pdu_end, input bit credit);
    pass_t pass;
    pass.queue = 5'(queue);
    pass.lane = 5'(lane);
    pass.count = 6'(count);
    pass.hdr = hdr;
    pass.cid = cid;
    pass.datao = 32'(datao);
    pass.datal = 24'(datal);
    pass.pdu_end = pdu_end;
    pass.abort = 1'b0;
    pass.credit = credit;
    pass.data = random_beat();
    pass.beat = 0;
    pass.release_cycle = 0;
    pass.kept = 1'b0;
    return pass;
  endfunction

  // Cut a PDU into a header pass and full beats
  task automatic pdu_passes(input int queue, input logic [15:0] cid, input int datao, input int datal, input int header_lane, ref pass_t passes [$]);
    int sent;
    int count;
    count = 32 - header_lane;
    if (count > datal) begin
      count = datal;
    end
    passes.push_back(make_pass(queue, header_lane, count, 1'b1, cid, datao, datal, count == datal, 1'b1));
    sent = count;
    while (sent < datal) begin
      count = datal - sent;
      if (count > 32) begin
        count = 32;
      end
      passes.push_back(make_pass(queue, 0, count, 1'b0, cid, datao, datal, sent + count == datal, 1'b1));
      sent = sent + count;
    end
  endtask

  task automatic send_pdu(input int queue, input logic [15:0] cid, input int datao, input int datal, input int header_lane);
    pass_t passes [$];
    pdu_passes(queue, cid, datao, datal, header_lane, passes);
    foreach (passes[index]) begin
      add_pass(passes[index]);
    end
  endtask

  // Wait until the unit is idle
  task automatic drain();
    int idle;
    int timeout;
    idle = 0;
    timeout = 0;
    while (idle < 40) begin
      @(posedge clk);
      timeout++;
      if (source.size() == 0 && pipe.size() == 0 && !pc_valid && !ig_valid) begin
        idle++;
      end else begin
        idle = 0;
      end
      if (timeout > 200000) begin
        fail("drain timed out");
        break;
      end
    end
  endtask

  task automatic finish_test();
    drain();
    if (expected.size() != 0) begin
      fail($sformatf("%0d expected pieces never came, next addr %h queue %0d", expected.size(), expected[0].addr, expected[0].queue));
    end
    if (expected_events.size() != 0) begin
      fail($sformatf("%0d expected events never came, next %h", expected_events.size(), expected_events[0]));
    end
    if (placed_seen != placed_expected) begin
      fail($sformatf("%0d PDUs counted placed, expected %0d", placed_seen, placed_expected));
    end
    if (credits + int'(dut.credits_held) != CREDITS) begin
      fail($sformatf("%0d credits back and %0d held, expected %0d in all", credits, dut.credits_held, CREDITS));
    end
    $display("  %s: %0d pieces, %0d placed, %0d not placed, worst first-piece latency %0d cycles", test_name, pieces_seen, placed_seen, not_placed_seen, latency_max);
    expected.delete();
    expected_events.delete();
  endtask

  task automatic start_test(input string name);
    test_name = name;
    pieces_seen = 0;
    placed_seen = 0;
    not_placed_seen = 0;
    placed_expected = 0;
    latency_max = 0;
    torn_slot = -1;
    $display("test %s", name);
  endtask

  task automatic reset_unit();
    int wait_cycles;
    rst_n <= 1'b0;
    source.delete();
    messages.delete();
    pushed_valid = 1'b0;
    pipe.delete();
    repeat (3) @(posedge clk);
    credits = CREDITS;
    kept_beats = '{default: 0};
    pushing_beat = -1;
    rst_n <= 1'b1;
    model_reset();
    wait_cycles = 1;
    @(posedge clk);
    while (!init_done) begin
      if (sg_ready || cs_ready || td_ready) begin
        fail("a ready output is high before the table is written empty");
      end
      wait_cycles++;
      @(posedge clk);
    end
    if (wait_cycles < 2048) begin
      fail($sformatf("init_done after %0d cycles", wait_cycles));
    end
  endtask

  // Run the tests

  // Split at entry ends and pages
  task automatic test_splits();
    int          lengths [$];
    logic [63:0] addresses [$];
    start_test("sge_and_page_splits");
    lengths = '{1000, 37, 1, 3000, 500, 70000};
    addresses = '{64'h0000_1234_0000_0f10, 64'h0000_0000_0002_0ff0, 64'h0000_0000_0003_0000, 64'h0000_0000_0004_0020, 64'h8000_0000_0005_0ffd, 64'h0000_0000_0006_0000};
    sge_list(16, lengths, addresses);
    command_setup(1, 16'h0005, 16, 74608);
    send_pdu(1, 16'h0005, 0, 1100, 28);
    send_pdu(1, 16'h0005, 1100, 4000, 4);
    send_pdu(1, 16'h0005, 5100, 700, 0);
    send_pdu(1, 16'h0005, 5800, 1, 31);

    // A header pass that crosses a page on the table path
    lengths = '{4000};
    addresses = '{64'h0000_0000_0007_0ff0};
    sge_list(30, lengths, addresses);
    command_setup(1, 16'h0006, 30, 4000);
    send_pdu(1, 16'h0006, 0, 100, 0);
    finish_test();
  endtask

  // Interleave four queues beat by beat
  task automatic test_interleave();
    pass_t       passes [4][$];
    int          lengths [$];
    logic [63:0] addresses [$];
    int          remaining;
    start_test("queues_interleaved");
    for (int queue = 0; queue < 4; queue++) begin
      lengths = '{200 + 40 * queue, 4096, 9000};
      addresses = '{64'(64'h10_0000 * (queue + 1) + 64'h0fe0), 64'(64'h20_0000 * (queue + 1)), 64'(64'h30_0000 * (queue + 1) + 64'h0100)};
      sge_list(100 + 3 * queue, lengths, addresses);
      command_setup(4 + queue, 16'(64 + queue), 100 + 3 * queue, 13000);
    end
    for (int queue = 0; queue < 4; queue++) begin
      pdu_passes(4 + queue, 16'(64 + queue), 0, 1500 + 100 * queue, 8 * queue, passes[queue]);
      pdu_passes(4 + queue, 16'(64 + queue), 1500 + 100 * queue, 3000, 12, passes[queue]);
    end
    remaining = 1;
    while (remaining != 0) begin
      remaining = 0;
      for (int queue = 0; queue < 4; queue++) begin
        if (passes[queue].size() > 0) begin
          add_pass(passes[queue].pop_front());
          remaining = 1;
        end
      end
    end
    finish_test();
  endtask

  // Take turns between two and three commands on a queue
  task automatic test_commands_on_queue();
    int          lengths [$];
    logic [63:0] addresses [$];
    int          offset [3];
    start_test("commands_interleaved_on_queue");
    for (int command = 0; command < 3; command++) begin
      lengths = '{300, 300, 300, 300, 300, 300, 300, 300};
      addresses = '{64'(64'h100_0000 * (command + 1)), 64'(64'h101_0000 * (command + 1)), 64'(64'h102_0000 * (command + 1)), 64'(64'h103_0000 * (command + 1)),
                    64'(64'h104_0000 * (command + 1)), 64'(64'h105_0000 * (command + 1)), 64'(64'h106_0000 * (command + 1)), 64'(64'h107_0000 * (command + 1))};
      sge_list(300 + 8 * command, lengths, addresses);
      command_setup(9, 16'(16'h0100 + 7 * command), 300 + 8 * command, 2400);
      offset[command] = 0;
    end
    for (int round = 0; round < 6; round++) begin
      send_pdu(9, 16'h0100, offset[0], 200, 20);
      offset[0] = offset[0] + 200;
      send_pdu(9, 16'h0107, offset[1], 130, 16);
      offset[1] = offset[1] + 130;
    end
    for (int round = 0; round < 5; round++) begin
      for (int command = 0; command < 3; command++) begin
        send_pdu(9, 16'(16'h0100 + 7 * command), offset[command], 150, 24);
        offset[command] = offset[command] + 150;
      end
    end
    finish_test();
  endtask

  // Replace a command twice in a row while PDUs of its slot stream in, the
  // second setup waiting behind the first at the lookup
  task automatic test_setups_in_a_row();
    int          lengths [$];
    logic [63:0] addresses [$];
    logic [15:0] cid;
    start_test("setups_in_a_row");
    lengths = '{8192};
    for (int round = 0; round < 8; round++) begin
      cid = {6'd0, 4'(round), 6'h23};
      addresses = '{64'(64'h2_1000_0000 + 64'h10_0000 * round)};
      sge_list(1300 + 2 * round, lengths, addresses);
      addresses = '{64'(64'h2_2000_0000 + 64'h10_0000 * round)};
      sge_list(1301 + 2 * round, lengths, addresses);
      drain();
      send_pdu(19, cid, 0, 100, 8);
      send_pdu(19, cid, 2000, 100, 8);
      send_pdu(19, cid, 2100, 60, 20);
      send_pdu(19, cid, 2160, 40, 4);
      repeat (round) @(posedge clk);
      command_setup_pair(19, cid, 1300 + 2 * round, 1024, 1301 + 2 * round, 8192);
      send_pdu(19, cid, 3000, 100, 8);
      drain();
    end
    finish_test();
  endtask

  // Take turns with single-beat PDUs
  task automatic test_short_turns();
    int          lengths [$];
    logic [63:0] addresses [$];
    start_test("short_pdus_taking_turns");
    lengths = '{40, 40, 40, 40, 40, 40, 40, 40, 40, 40};
    addresses = '{64'hc0_0000, 64'hc1_0000, 64'hc2_0000, 64'hc3_0000, 64'hc4_0000, 64'hc5_0000, 64'hc6_0000, 64'hc7_0000, 64'hc8_0000, 64'hc9_0000};
    sge_list(1500, lengths, addresses);
    addresses = '{64'hd0_0000, 64'hd1_0000, 64'hd2_0000, 64'hd3_0000, 64'hd4_0000, 64'hd5_0000, 64'hd6_0000, 64'hd7_0000, 64'hd8_0000, 64'hd9_0000};
    sge_list(1510, lengths, addresses);
    command_setup(14, 16'h0011, 1500, 400);
    command_setup(14, 16'h0012, 1510, 400);
    for (int pdu = 0; pdu < 40; pdu++) begin
      send_pdu(14, 16'(16'h0011 + pdu % 2), 10 * (pdu / 2), 10, 22);
    end
    for (int pdu = 0; pdu < 30; pdu++) begin
      send_pdu(14, 16'(16'h0011 + (pdu / 3) % 2), 200 + 6 * pdu, 6, 26);
    end

    // Race the cursor write-back with a PDU over six small entries, one beat
    // of another command, then the first command again
    lengths.delete();
    addresses.delete();
    for (int entry = 0; entry < 40; entry++) begin
      lengths.push_back(8);
      addresses.push_back(64'(64'he0_0000 + 64'h100 * entry));
    end
    sge_list(1520, lengths, addresses);
    command_setup(14, 16'h0013, 1520, 320);
    for (int round = 0; round < 5; round++) begin
      pass_t filler;
      send_pdu(14, 16'h0013, 64 * round, 48, 22);
      send_pdu(14, 16'h0012, 380 + 4 * round, 4, 28);
      for (int gap = 0; gap < round; gap++) begin
        filler = make_pass(30, 0, 0, 1'b0, '0, 0, 0, 1'b0, 1'b1);
        filler.abort = 1'b1;
        add_pass(filler);
      end
      send_pdu(14, 16'h0013, 64 * round + 48, 16, 26);
    end
    finish_test();
  endtask

  // Trickle beats, so that pc_more stays honest
  task automatic test_trickle();
    int          lengths [$];
    logic [63:0] addresses [$];
    start_test("trickle");
    lengths = '{8192};
    addresses = '{64'h1_2000_0000};
    sge_list(1700, lengths, addresses);
    command_setup(17, 16'h0005, 1700, 8192);
    rx_gap = 9;
    send_pdu(17, 16'h0005, 0, 1000, 8);
    drain();
    rx_gap = 0;
    finish_test();
  endtask

  // Raise every reason in order
  task automatic test_reasons();
    int          lengths [$];
    logic [63:0] addresses [$];
    start_test("not_placed_reasons");
    lengths = '{100, 100, 100, 100, 100, 100, 100, 100};
    addresses = '{64'h1000, 64'h2000, 64'h3000, 64'h4000, 64'h5000, 64'h6000, 64'h7000, 64'h8000};
    sge_list(400, lengths, addresses);
    command_setup(2, 16'h02C1, 400, 800);
    lengths = '{100, 100};
    addresses = '{64'h9000, 64'ha000};
    sge_list(420, lengths, addresses);
    command_setup(2, 16'h0042, 420, 1000);
    drain();
    cfg_place_enable <= 1'b0;
    model_enable = 1'b0;
    send_pdu(2, 16'h02C1, 0, 50, 8);
    drain();
    cfg_place_enable <= 1'b1;
    model_enable = 1'b1;
    send_pdu(2, 16'h06C1, 0, 50, 8);
    send_pdu(2, 16'h02C9, 0, 50, 8);
    send_pdu(2, 16'h0301, 0, 50, 8);
    send_pdu(2, 16'h02C1, 750, 51, 8);
    send_pdu(2, 16'h02C1, 250, 100, 8);
    send_pdu(2, 16'h02C1, 20, 50, 8);
    send_pdu(2, 16'h0042, 230, 10, 8);
    send_pdu(2, 16'h0042, 0, 10, 8);
    send_pdu(2, 16'h02C1, 740, 50, 8);
    drain();
    finish_test();
  endtask

  // Walk long, then place the next PDU
  task automatic test_long_walk();
    int          lengths [$];
    logic [63:0] addresses [$];
    start_test("long_walk_then_placed");
    for (int entry = 0; entry < 40; entry++) begin
      lengths.push_back(64);
      addresses.push_back(64'(64'h40_0000 + 64'h1000 * entry));
    end
    sge_list(500, lengths, addresses);
    command_setup(3, 16'h0013, 500, 2560);
    send_pdu(3, 16'h0013, 0, 100, 8);
    send_pdu(3, 16'h0013, 900, 300, 8);
    drain();
    repeat (300) @(posedge clk);
    send_pdu(3, 16'h0013, 1200, 200, 8);
    send_pdu(3, 16'h0013, 1400, 64, 28);

    // End a long walk exactly on an entry end, then step three entries on
    send_pdu(3, 16'h0013, 1700, 220, 8);
    drain();
    repeat (300) @(posedge clk);
    send_pdu(3, 16'h0013, 2112, 40, 8);
    finish_test();
  endtask

  // Tear down mid-PDU, then reuse the slot
  task automatic test_teardown();
    int          lengths [$];
    logic [63:0] addresses [$];
    pass_t       passes [$];
    int          answer;
    start_test("teardown_mid_pdu_and_reuse");
    lengths = '{8192, 8192};
    addresses = '{64'h50_0000, 64'h60_0000};
    sge_list(600, lengths, addresses);
    command_setup(6, 16'h0027, 600, 16384);
    pdu_passes(6, 16'h0027, 0, 4000, 8, passes);
    for (int beat = 0; beat < 40; beat++) begin
      add_pass(passes.pop_front());
    end
    send_pdu(7, 16'h0027, 0, 10, 8);
    drain();
    teardown(6, 16'h0027, answer);
    $display("  teardown answered after %0d cycles", answer);
    while (passes.size() > 0) begin
      add_pass(passes.pop_front());
    end
    drain();
    torn_slot = -1;
    send_pdu(6, 16'h0027, 4000, 64, 8);
    lengths = '{4096};
    addresses = '{64'h70_0000};
    sge_list(610, lengths, addresses);
    command_setup(6, 16'h0067, 610, 4096);
    send_pdu(6, 16'h0027, 0, 64, 8);
    send_pdu(6, 16'h0067, 0, 100, 8);
    send_pdu(6, 16'h0067, 100, 100, 8);
    finish_test();
  endtask

  // Tear down while the queue streams
  task automatic test_teardown_racing();
    int          lengths [$];
    logic [63:0] addresses [$];
    pass_t       first [$];
    pass_t       second [$];
    int          answer;
    start_test("teardown_while_streaming");
    lengths = '{20000};
    addresses = '{64'he0_0000};
    sge_list(1600, lengths, addresses);
    addresses = '{64'hf0_0000};
    sge_list(1601, lengths, addresses);
    command_setup(15, 16'h0008, 1600, 20000);
    command_setup(16, 16'h0009, 1601, 20000);
    pdu_passes(15, 16'h0008, 0, 8000, 8, first);
    pdu_passes(16, 16'h0009, 0, 8000, 8, second);
    for (int beat = 0; beat < 60; beat++) begin
      add_pass(first.pop_front());
      add_pass(second.pop_front());
    end
    repeat (70) @(posedge clk);
    teardown_racing(15, 16'h0008, answer);
    $display("  teardown answered after %0d cycles with two queues streaming", answer);
    while (first.size() > 0) begin
      add_pass(first.pop_front());
      add_pass(second.pop_front());
    end
    drain();
    end_race();

    // Repeat with the queue alone over entries that split every beat, at many
    // offsets, so that the teardown also meets a split beat and a saved state
    lengths.delete();
    addresses.delete();
    for (int entry = 0; entry < 100; entry++) begin
      lengths.push_back(24);
      addresses.push_back(64'(64'h1_1000_0000 + 64'h40 * entry));
    end
    sge_list(1800, lengths, addresses);
    for (int offset = 0; offset < 40; offset++) begin
      command_setup(15, 16'h0008, 1800, 2400);
      first.delete();
      pdu_passes(15, 16'h0008, 0, 1000, 8, first);
      while (first.size() > 10) begin
        add_pass(first.pop_front());
      end
      repeat (20 + 2 * offset) @(posedge clk);
      teardown_racing(15, 16'h0008, answer);
      if (offset == 0) begin
        $display("  teardown answered after %0d cycles with the queue streaming alone", answer);
      end
      while (first.size() > 0) begin
        add_pass(first.pop_front());
      end
      drain();
      end_race();
    end
    finish_test();
  endtask

  // Tear down during the lookup
  task automatic test_teardown_lookup();
    int          lengths [$];
    logic [63:0] addresses [$];
    int          answer;
    start_test("teardown_racing_lookup");
    lengths = '{4000};
    addresses = '{64'h1_3000_0000};
    sge_list(1900, lengths, addresses);
    racing_events = 0;
    for (int delay = 0; delay < 14; delay++) begin
      command_setup(18, 16'h0007, 1900, 4000);
      send_pdu(18, 16'h0007, 0, 100, 8);
      repeat (delay) @(posedge clk);
      teardown_racing(18, 16'h0007, answer);
      drain();
      end_race();
      placed_expected = placed_seen;
    end
    $display("  %0d of 14 headers found the slot torn down", not_placed_seen);
    finish_test();
  endtask

  // Tear down during a long walk
  task automatic test_teardown_walk();
    int          lengths [$];
    logic [63:0] addresses [$];
    int          answer;
    start_test("teardown_during_long_walk");
    for (int entry = 0; entry < 300; entry++) begin
      lengths.push_back(16);
      addresses.push_back(64'(64'h80_0000 + 64'h100 * entry));
    end
    sge_list(700, lengths, addresses);
    command_setup(8, 16'h0031, 700, 4800);
    send_pdu(8, 16'h0031, 4000, 100, 8);
    repeat (30) @(posedge clk);
    teardown(8, 16'h0031, answer);
    $display("  teardown answered after %0d cycles", answer);
    if (dut.idle_active) begin
      fail("long walk still running after the teardown answer");
    end
    torn_slot = -1;
    command_setup(8, 16'h0031, 700, 4800);
    repeat (2000) @(posedge clk);
    send_pdu(8, 16'h0031, 0, 40, 8);
    finish_test();
  endtask

  // Measure latency with the FIFO empty
  task automatic test_latency();
    int          lengths [$];
    logic [63:0] addresses [$];
    int          none;
    start_test("latency");
    for (int entry = 0; entry < 12; entry++) begin
      lengths.push_back(32);
      addresses.push_back(64'(64'h90_0000 + 64'h1000 * entry));
    end
    sge_list(800, lengths, addresses);
    command_setup(10, 16'h0001, 800, 384);
    command_setup(11, 16'h0001, 800, 384);
    send_pdu(10, 16'h0001, 0, 20, 8);
    drain();
    none = latency_max;
    $display("  first piece %0d cycles after acceptance with no walk step", none);
    if (none > LATENCY_LIMIT - 3) begin
      fail("latency with no walk step over budget");
    end
    latency_max = 0;
    send_pdu(10, 16'h0001, 20, 20, 8);
    drain();
    $display("  first piece %0d cycles after acceptance for the command's next PDU", latency_max);
    if (latency_max > LATENCY_LIMIT - 3) begin
      fail("latency of a PDU continuing its command over budget");
    end
    latency_max = 0;
    send_pdu(11, 16'h0001, 100, 10, 8);
    drain();
    $display("  first piece %0d cycles after acceptance with three walk steps", latency_max);
    if (latency_max > LATENCY_LIMIT) begin
      fail("latency with three walk steps over budget");
    end
    finish_test();
  endtask

  // A 4 KiB PDU brings the mean work down to one cycle, then PDUs of two bytes
  // each walk three 16-byte entries. The credit deferred behind the first walk
  // must be held rather than returned when K empties.
  task automatic test_deferred_hold();
    int          lengths [$];
    logic [63:0] addresses [$];
    int          held_before;
    start_test("deferred_credit_held");
    lengths.push_back(4096);
    addresses.push_back(64'h00A0_0000);
    sge_list(1200, lengths, addresses);
    lengths.delete();
    addresses.delete();
    for (int entry = 0; entry < 52; entry++) begin
      lengths.push_back(16);
      addresses.push_back(64'(64'h00B0_0000 + 64'h100 * entry));
    end
    sge_list(1210, lengths, addresses);
    command_setup(12, 16'h0021, 1200, 4096);
    command_setup(12, 16'h0022, 1210, 832);
    held_before = seen_deferred_hold;
    send_pdu(12, 16'h0021, 0, 4096, 8);
    for (int k = 0; k < 12; k++) begin
      send_pdu(12, 16'h0022, 64 * k + 15, 2, 8);
    end
    drain();
    $display("  %0d deferred credits held", seen_deferred_hold - held_before);
    if (seen_deferred_hold == held_before) begin
      fail("no deferred credit held behind the walks");
    end
    finish_test();
  endtask

  // Start streams with beats that ingress keeps, while credits are held
  task automatic test_kept_beats();
    int          lengths [$];
    logic [63:0] addresses [$];
    pass_t       kept;
    start_test("ingress_keeps_beats");
    lengths = '{8192};
    addresses = '{64'h1_4000_0000};
    sge_list(1950, lengths, addresses);
    addresses = '{64'h1_5000_0000};
    sge_list(1951, lengths, addresses);
    addresses = '{64'h1_6000_0000};
    sge_list(1952, lengths, addresses);
    for (int queue = 0; queue < 3; queue++) begin
      command_setup(24 + queue, 16'h0009, 1950 + queue, 8192);
    end

    // Slow beats first, split four ways, so that the unit holds credits
    lengths.delete();
    addresses.delete();
    for (int entry = 0; entry < 64; entry++) begin
      lengths.push_back(8);
      addresses.push_back(64'(64'h1_7000_0000 + 64'h100 * entry));
    end
    sge_list(1960, lengths, addresses);
    command_setup(27, 16'h0009, 1960, 512);
    send_pdu(27, 16'h0009, 0, 500, 4);
    repeat (40) @(posedge clk);
    $display("  %0d credits held before the kept beats", dut.credits_held);
    for (int queue = 0; queue < 3; queue++) begin
      kept = make_pass(24 + queue, 0, 0, 1'b0, '0, 0, 0, 1'b0, 1'b1);
      kept.kept = 1'b1;
      add_pass(kept);
    end
    for (int queue = 0; queue < 3; queue++) begin
      send_pdu(24 + queue, 16'h0009, 0, 300, 4);
    end
    finish_test();
  endtask

  // Set up queues in mid-PDU while the writer stalls with every credit out
  task automatic test_setups_while_full(input string name, input int setups);
    int          lengths [$];
    logic [63:0] addresses [$];
    pass_t       passes [$];
    pass_t       setup;
    int          queue;
    int          wait_cycles;
    start_test(name);
    lengths = '{8192};
    addresses = '{64'h1_9000_0000};
    sge_list(1981, lengths, addresses);
    command_setup(9, 16'h0015, 1981, 8192);

    // Leave a PDU open on each queue to be set up
    for (int index = 0; index < setups; index++) begin
      queue = (index == 0) ? 8 : 9 + index;
      addresses = '{64'(64'h2_0000_0000 + 64'h100_0000 * queue)};
      sge_list(1990 + queue, lengths, addresses);
      command_setup(queue, 16'h0014, 1990 + queue, 8192);
      passes.delete();
      pdu_passes(queue, 16'h0014, 0, 1000, 4, passes);
      for (int pass = 0; pass < 3; pass++) begin
        add_pass(passes[pass]);
      end
    end
    drain();

    // Wait for the held credits to go back
    wait_cycles = 0;
    while (dut.credits_held != '0 && wait_cycles < 1000) begin
      @(posedge clk);
      wait_cycles++;
    end
    $display("  %0d credits held after %0d cycles", dut.credits_held, wait_cycles);

    // Fill every beat slot behind a stalled writer
    writer_block <= 1'b1;
    send_pdu(9, 16'h0015, 0, 32 * 3 * CREDITS, 0);
    wait_cycles = 0;
    while ((credits > 0 || pipe.size() > 0) && wait_cycles < 200) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (4) @(posedge clk);
    $display("  %0d beat slots occupied behind the stalled writer", $countones(~dut.u_fifo.beat_free));

    // Send the setups' aborts ahead of the waiting beats
    for (int index = 0; index < setups; index++) begin
      setup = make_pass((index == 0) ? 8 : 9 + index, 0, 0, 1'b0, '0, 0, 0, 1'b0, 1'b1);
      setup.abort = 1'b1;
      setup.beat = beat_number;
      beat_number++;
      source.push_front(setup);
    end
    repeat (20 + 2 * setups) @(posedge clk);
    $display("  %0d descriptors in the FIFO", dut.u_fifo.count);

    // Drain slowly, so that later beats reuse slots before the aborts leave
    writer_block <= 1'b0;
    stall_enable <= 1'b1;
    drain();
    stall_enable <= 1'b0;
    finish_test();
  endtask

  // Stream one queue at full rate
  task automatic test_sustained();
    int          lengths [$];
    logic [63:0] addresses [$];
    real         rate;
    start_test("sustained_rate");
    lengths = '{65536};
    addresses = '{64'ha0_0000};
    sge_list(900, lengths, addresses);
    command_setup(12, 16'h0002, 900, 65536);
    send_pdu(12, 16'h0002, 0, 32 * 400, 0);
    finish_test();
    rate = real'(pieces_seen) / real'(last_piece_cycle - first_piece_cycle + 1);
    $display("  %0d pieces in %0d cycles (%0.3f a cycle)", pieces_seen, last_piece_cycle - first_piece_cycle + 1, rate);
    if (rate < 0.95) begin
      fail("sustained rate below one piece a cycle");
    end
  endtask

  // Split every data beat on 32 queues
  task automatic test_peak();
    int          lengths [$];
    logic [63:0] addresses [$];
    pass_t       passes [32][$];
    int          remaining;
    int          datao;
    start_test("peak_split_every_beat");
    steady_beat = beat_number + 4 * 32;
    latency_steady = 0;
    for (int queue = 0; queue < 32; queue++) begin
      lengths.delete();
      addresses.delete();
      for (int entry = 0; entry < 24; entry++) begin
        lengths.push_back(32);
        addresses.push_back(64'(64'h1_0000_0000 + 64'h10_0000 * queue + 64'h100 * entry));
      end
      sge_list(1024 + 24 * queue, lengths, addresses);
      command_setup(queue, 16'h0003, 1024 + 24 * queue, 768);
      datao = 0;
      for (int pdu = 0; pdu < 6; pdu++) begin
        pdu_passes(queue, 16'h0003, datao, 100, 28, passes[queue]);
        datao = datao + 100;
      end
    end
    // Send one PDU per queue in turn
    remaining = 1;
    while (remaining != 0) begin
      remaining = 0;
      for (int queue = 0; queue < 32; queue++) begin
        for (int beat = 0; beat < 4 && passes[queue].size() > 0; beat++) begin
          add_pass(passes[queue].pop_front());
          remaining = 1;
        end
      end
    end
    finish_test();
    $display("  %0d beats in %0d cycles (%0.3f a cycle)", 32 * 6 * 4, last_piece_cycle - first_piece_cycle + 1, real'(32 * 6 * 4) / real'(last_piece_cycle - first_piece_cycle + 1));
    $display("  worst first-piece latency after the first round %0d cycles", latency_steady);
    if (latency_steady > LATENCY_LIMIT) begin
      fail($sformatf("first-piece latency after the first round %0d over %0d", latency_steady, LATENCY_LIMIT));
    end
    // Report the first round apart, because it starts with every credit out after light traffic
    if (latency_max > LATENCY_LIMIT) begin
      latency_misses++;
      $display("LATENCY MISS %s: first-piece latency %0d over %0d in the first round", test_name, latency_max, LATENCY_LIMIT);
    end
  endtask

  // Keep the random test's queues apart
  pass_t pending_first [$];
  pass_t pending_second [$];
  pass_t pending_third [$];

  function automatic int pending_size(input int queue);
    case (queue)
      0: return pending_first.size();
      1: return pending_second.size();
      default: return pending_third.size();
    endcase
  endfunction

  function automatic void pending_push(input int queue, input pass_t pass);
    case (queue)
      0: pending_first.push_back(pass);
      1: pending_second.push_back(pass);
      default: pending_third.push_back(pass);
    endcase
  endfunction

  function automatic pass_t pending_last(input int queue);
    case (queue)
      0: return pending_first[$];
      1: return pending_second[$];
      default: return pending_third[$];
    endcase
  endfunction

  // Keep the beat open for the next header's pass
  function automatic void pending_open(input int queue);
    case (queue)
      0: pending_first[$].credit = 1'b0;
      1: pending_second[$].credit = 1'b0;
      default: pending_third[$].credit = 1'b0;
    endcase
  endfunction

  function automatic pass_t pending_pop(input int queue);
    case (queue)
      0: return pending_first.pop_front();
      1: return pending_second.pop_front();
      default: return pending_third.pop_front();
    endcase
  endfunction

  // Randomize commands, lists and turns
  task automatic test_random(input int rounds);
    int          pdu_command [$];
    int          pdu_offset [$];
    int          pdu_size [$];
    int          order [$];
    int          next_pdu [8];
    int          last_pdu [8];
    int          lengths [$];
    logic [63:0] addresses [$];
    pass_t       passes [$];
    pass_t       shared;
    int          total;
    int          offset;
    int          size;
    int          first;
    int          pick;
    int          position [3];
    int          stop [3];
    logic [15:0] cid [8];
    start_test("random");
    stall_enable <= 1'b1;
    pass_spread = 4;
    for (int round = 0; round < rounds; round++) begin
      pdu_command.delete();
      pdu_offset.delete();
      pdu_size.delete();
      order.delete();
      for (int command = 0; command < 8; command++) begin
        lengths.delete();
        addresses.delete();
        total = 0;
        for (int entry = 0; entry < 10; entry++) begin
          size = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 40) : $urandom_range(40, 3000);
          lengths.push_back(size);
          addresses.push_back({32'($urandom), 32'($urandom)});
          total = total + size;
        end
        first = 1200 + 10 * command;
        sge_list(first, lengths, addresses);
        cid[command] = 16'(16'h0200 + 64 * round + command);
        command_setup(20 + command % 3, cid[command], first, total);
        next_pdu[command] = pdu_command.size();
        offset = 0;
        while (offset < total) begin
          size = $urandom_range(1, 600);
          if (offset + size > total) begin
            size = total - offset;
          end
          pdu_command.push_back(command);
          pdu_offset.push_back(offset);
          pdu_size.push_back(size);
          offset = offset + size;
        end
        last_pdu[command] = pdu_command.size();
      end

      // Order each queue's PDUs by random turns
      for (int queue = 0; queue < 3; queue++) begin
        position[queue] = order.size();
        for (int left = 1; left != 0;) begin
          left = 0;
          pick = $urandom_range(0, 2);
          for (int turn = 0; turn < 3; turn++) begin
            int command;
            command = queue + 3 * ((pick + turn) % 3);
            if (command < 8 && next_pdu[command] < last_pdu[command]) begin
              order.push_back(next_pdu[command]);
              next_pdu[command]++;
              left = 1;
              break;
            end
          end
        end
        stop[queue] = order.size();
      end

      // Interleave the queues pass by pass
      for (int left = 1; left != 0;) begin
        left = 0;
        pick = $urandom_range(0, 2);
        for (int turn = 0; turn < 3; turn++) begin
          int queue;
          int index;
          queue = (pick + turn) % 3;
          if (pending_size(queue) <= 1 && position[queue] < stop[queue]) begin
            index = order[position[queue]];
            passes.delete();
            if (pending_size(queue) == 1 && pending_last(queue).count <= 20 && pending_last(queue).lane == 0) begin
              // Share a beat between the PDU's end and the next header
              pdu_passes(20 + pdu_command[index] % 3, cid[pdu_command[index]], pdu_offset[index], pdu_size[index], pending_last(queue).count + 8, passes);
              passes[0].data = pending_last(queue).data;
              pending_open(queue);
            end else if (pending_size(queue) == 0) begin
              pdu_passes(20 + pdu_command[index] % 3, cid[pdu_command[index]], pdu_offset[index], pdu_size[index], $urandom_range(0, 31), passes);
            end
            for (int pass = 0; pass < passes.size(); pass++) begin
              pending_push(queue, passes[pass]);
            end
            if (passes.size() > 0) begin
              position[queue]++;
            end
          end
          // Add a shared beat's passes together, because ingress takes a
          // beat whole and other queues' passes cannot come between
          if (pending_size(queue) > 0) begin
            do begin
              shared = pending_pop(queue);
              add_pass(shared);
            end while (!shared.credit && pending_size(queue) > 0);
            left = 1;
            break;
          end
        end
      end
      drain();
    end
    stall_enable <= 1'b0;
    pass_spread = 0;
    finish_test();
  endtask

  // Reset mid-traffic, then set up at once
  task automatic test_reset();
    int          lengths [$];
    logic [63:0] addresses [$];
    start_test("reset_mid_traffic");
    lengths = '{20000};
    addresses = '{64'hb0_0000};
    sge_list(950, lengths, addresses);
    command_setup(13, 16'h0004, 950, 20000);
    send_pdu(13, 16'h0004, 0, 10000, 0);
    repeat (60) @(posedge clk);
    expected.delete();
    expected_events.delete();
    reset_unit();
    placed_expected = 0;
    cs_valid <= 1'b1;
    slot_mark <= 1'b1;
    slot_mark_teardown <= 1'b0;
    slot_mark_queue <= 5'd13;
    cs_slot <= {5'd13, 6'd4};
    cs_head <= 11'd950;
    cs_length <= 24'd20000;
    cs_generation <= 4'd0;
    if (!cs_ready) begin
      fail("setup not taken in the first cycle after initialization");
    end
    @(posedge clk);
    slot_mark <= 1'b0;
    cs_valid <= 1'b0;
    sge_write(950, 64'hb0_0000, 20000, 0, 951, 1'b1);
    model_table[{5'd13, 6'd4}] = {11'd950, 24'd20000, 4'd0};
    repeat (4) @(posedge clk);
    placed_seen = 0;
    pieces_seen = 0;
    send_pdu(13, 16'h0004, 0, 300, 0);
    finish_test();
  endtask

  // Reuse a slot at the offset where its last command stopped. The new
  // command must start from its own list, with its own generation.
  task automatic test_slot_reuse();
    int          lengths [$];
    logic [63:0] addresses [$];
    int          answer;
    start_test("slot_reuse_at_cursor");
    lengths = '{1000};
    addresses = '{64'h1_5000_0000};
    sge_list(2040, lengths, addresses);
    addresses = '{64'h1_6000_0000};
    sge_list(2041, lengths, addresses);
    addresses = '{64'h1_7000_0000};
    sge_list(2042, lengths, addresses);
    command_setup(30, 16'h0015, 2040, 1000);
    send_pdu(30, 16'h0015, 0, 200, 8);

    // Replace the command by a setup alone
    command_setup(30, 16'h0055, 2041, 1000);
    send_pdu(30, 16'h0055, 200, 100, 8);

    // Replace it again after a teardown. Wait for the PDU above first, because
    // a teardown sent at once overtakes it and the setup alone then never
    // meets the cursor.
    drain();
    teardown(30, 16'h0055, answer);

    // Send a PDU of the torn-down slot, which is not placed
    send_pdu(30, 16'h0055, 300, 100, 8);
    drain();
    torn_slot = -1;
    command_setup(30, 16'h0095, 2042, 1000);
    send_pdu(30, 16'h0095, 300, 100, 8);
    finish_test();
  endtask

  // Set the slot up again 0 to 15 cycles after the first piece of its PDU,
  // so the setup lands while the queue's state is in P, in the save
  // register, in the load from the store or back in the store. The second
  // round spaces the beats, so that each one loads the state from the store.
  task automatic test_slot_reuse_racing();
    int          lengths [$];
    logic [63:0] addresses [$];
    logic [15:0] cid;
    logic [10:0] slot;
    int          offset;
    int          earlier;
    start_test("slot_reuse_racing_pdu");
    lengths = '{16384};
    for (int round = 0; round <= 32; round++) begin
      addresses = '{64'h1_8000_0000 + 64'h100_0000 * round};
      sge_list(2000 + round, lengths, addresses);
    end
    cid = 16'h0016;
    slot = {5'd29, cid[5:0]};
    command_setup(29, cid, 2000, 16384);
    offset = 0;
    for (int round = 0; round < 32; round++) begin
      rx_gap = (round < 16) ? 0 : 2;
      earlier = pieces_seen;
      send_pdu(29, cid, offset, 200, 8);
      while (pieces_seen == earlier) begin
        @(posedge clk);
      end
      repeat (round % 16) @(posedge clk);

      // Replace the command without waiting for the PDU
      cid = {6'd0, 4'(round + 1), cid[5:0]};
      model_table[slot] = {11'(2001 + round), 24'd16384, cid[9:6]};
      model_own[29] = 1'b0;
      cs_valid <= 1'b1;
      slot_mark <= 1'b1;
      slot_mark_teardown <= 1'b0;
      slot_mark_queue <= slot[10:6];
      cs_slot <= slot;
      cs_head <= 11'(2001 + round);
      cs_length <= 24'd16384;
      cs_generation <= cid[9:6];
      @(posedge clk);
      slot_mark <= 1'b0;
      while (!cs_ready) begin
        @(posedge clk);
      end
      cs_valid <= 1'b0;
      drain();

      // Continue at the old command's cursor
      send_pdu(29, cid, offset + 200, 100, 8);
      drain();
      offset = offset + 300;
    end
    rx_gap = 0;
    finish_test();
  endtask

  // Run the sequence

  initial begin
    int    seed;
    string only;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("inject=%d", inject));
    void'($value$plusargs("inject_event=%d", inject_event));
    void'($value$plusargs("only=%s", only));
    model_reset();
    $display("reset and table initialization");
    reset_unit();
    if (only == "" || only == "init") begin
      start_test("empty_table_after_init");
      send_pdu(0, 16'h0000, 0, 10, 8);
      finish_test();
    end
    if (only == "" || only == "splits") test_splits();
    if (only == "" || only == "interleave") test_interleave();
    if (only == "" || only == "commands") test_commands_on_queue();
    if (only == "" || only == "turns") test_short_turns();
    if (only == "" || only == "setups_in_a_row") test_setups_in_a_row();
    if (only == "" || only == "trickle") test_trickle();
    if (only == "" || only == "reasons") test_reasons();
    if (only == "" || only == "walk") test_long_walk();
    if (only == "" || only == "teardown") test_teardown();
    if (only == "" || only == "teardown_race") test_teardown_racing();
    if (only == "" || only == "teardown_lookup") test_teardown_lookup();
    if (only == "" || only == "teardown_walk") test_teardown_walk();
    if (only == "" || only == "latency") test_latency();
    if (only == "" || only == "deferred_hold") test_deferred_hold();
    if (only == "" || only == "peak") test_peak();
    if (only == "" || only == "kept") test_kept_beats();
    if (only == "" || only == "setup_full") test_setups_while_full("setup_while_slots_full", 1);
    if (only == "" || only == "sustained") test_sustained();
    if (only == "" || only == "random") test_random(6);

    // Send more setups than the FIFO has room for aborts. Each must wait for
    // a credit, or the FIFO overflows.
    if (only == "" || only == "setup_overflow") test_setups_while_full("setups_overflow_fifo", 15);
    if (only == "" || only == "reset") test_reset();
    if (only == "" || only == "reuse") test_slot_reuse();
    if (only == "" || only == "reuse_racing") test_slot_reuse_racing();
    $display("paths seen: snoop in C %0d, snoop in P %0d, recheck %0d, write-back %0d, link fast %0d, norm %0d, loop reads %0d, writer stalls %0d, spare reads %0d, deferred credits held %0d",
             seen_snoop_c, seen_snoop_p, seen_recheck, seen_writeback, seen_link_fast, seen_norm, seen_walk_steps, seen_stall, seen_claim_spare, seen_deferred_hold);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
