// Placement writer testbench

`timescale 1ps/1ps

module placement_writer_tb;

  parameter int TRACKER_ENTRIES = 64;

  localparam int WATCHDOG_CYCLES = 400000;

  typedef struct packed {
    logic [4:0]   queue;
    logic [10:0]  slot;
    logic [3:0]   generation;
    logic [63:0]  addr;
    logic [255:0] data;
    logic [4:0]   lane;
    logic [5:0]   count;
    logic         first;
    logic         stop;
    logic         more;
    logic         drop;
    logic [3:0]   phase;
    logic [31:0]  beat;
  } piece_t;

  typedef struct packed {
    logic [63:0] addr;
    logic [7:0]  len;
    logic [6:0]  id;
    logic [31:0] loaded;
  } address_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
  } beat_t;

  typedef struct packed {
    logic [31:0] serial;
    logic [31:0] due;
  } response_t;

  logic         clk;
  logic         rst_n;
  logic         init_done;
  logic [3:0]   cfg_burst_max;
  logic         pc_valid;
  logic         pc_ready;
  logic [4:0]   pc_queue;
  logic [10:0]  pc_slot;
  logic [3:0]   pc_generation;
  logic [63:0]  pc_addr;
  logic [255:0] pc_data;
  logic [4:0]   pc_lane;
  logic [5:0]   pc_count;
  logic         pc_first;
  logic         pc_stop;
  logic         pc_more;
  logic         td_check;
  logic [10:0]  td_check_slot;
  logic         td_slot_busy;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [63:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [6:0]   axi_awid;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [6:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         ev_write_valid;
  logic [63:0]  ev_write_data;
  logic         cnt_write_error;
  logic [5:0]   cnt_bytes_placed;

  ddp_writer #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .init_done        (init_done),
    .cfg_burst_max    (cfg_burst_max),
    .pc_valid         (pc_valid),
    .pc_ready         (pc_ready),
    .pc_queue         (pc_queue),
    .pc_slot          (pc_slot),
    .pc_generation    (pc_generation),
    .pc_addr          (pc_addr),
    .pc_data          (pc_data),
    .pc_lane          (pc_lane),
    .pc_count         (pc_count),
    .pc_first         (pc_first),
    .pc_stop          (pc_stop),
    .pc_more          (pc_more),
    .td_check         (td_check),
    .td_check_slot    (td_check_slot),
    .td_slot_busy     (td_slot_busy),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awid         (axi_awid),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .ev_write_valid   (ev_write_valid),
    .ev_write_data    (ev_write_data),
    .cnt_write_error  (cnt_write_error),
    .cnt_bytes_placed (cnt_bytes_placed)
  );

  // Test settings
  string test_name;
  int    seed;
  int    queues_active;
  int    pdus_per_queue;
  int    small_pct;
  int    large_pct;
  int    sge_max;
  int    run_max;
  int    gap_pct;
  int    more_window;
  int    more_pct;
  int    aw_ready_pct;
  int    w_ready_pct;
  int    aw_hold;
  int    b_delay_min;
  int    b_delay_max;
  int    error_pct;
  int    stray_pct;
  int    drop_pct;
  bit    check_latency;
  bit    aligned_stream;
  bit    long_bursts;
  int    phases;
  int    phase_max [8];

  // Traffic
  piece_t            pieces [$];
  piece_t            queue_pieces [32][$];
  longint            accepted_at [$];
  bit                accepted_idle [$];
  logic [7:0]        expect_byte [longint unsigned];
  int                expect_piece [longint unsigned];
  int                written [longint unsigned];
  longint unsigned   next_free;
  int                beat_counter;
  int                expected_total;
  int                written_total;

  // Host state
  address_t          aw_list [$];
  beat_t             w_list [$];
  response_t         b_pending [$];
  int                burst_id [$];
  int                burst_slot [$];
  int                burst_generation [$];
  longint unsigned   burst_addr [$];
  int                burst_bytes [$];
  int                burst_resp [$];
  bit                id_busy [128];
  int                inflight [2048];
  logic [63:0]       event_expect [$];
  int                aw_count;
  int                wlast_count;
  int                first_seen;
  int                pair_beat;
  int                pair_bytes;
  int                pair_slot;
  int                pair_generation;
  longint unsigned   pair_last;
  int                serial_count;
  int                stray_sent;
  bit                b_stray;
  int                errors_sent;

  // Checks and figures
  int                failures;
  longint            cycle;
  int                piece_index;
  int                gap_left;
  bit                aw_seen;
  longint            aw_loaded;
  bit                aw_stall;
  address_t          aw_last;
  bit                w_stall;
  beat_t             w_last;
  longint            first_at [longint unsigned];
  bit                first_idle [longint unsigned];
  int                latency_max;
  int                latency_count;
  int                write_error_pulses;
  int                events_seen;
  longint            bytes_counted;
  longint            bytes_strobed;
  int                bursts_total;
  longint            beats_total;
  longint            w_first;
  longint            w_final;
  int                td_lag_max;
  int                td_close_max;
  bit                busy_history [4];
  int                slot_history [4];
  int                td_hold;
  int                td_state;
  longint            td_start;
  int                td_slot;
  bit                td_seen_busy;
  longint unsigned   td_last_byte;
  int                drops;
  int                lost_closed;
  int                current_phase;
  int                idle_count;

  function automatic int pick(int low, int high);
    return int'($urandom_range(high, low));
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Settings per test
  task automatic configure();
    queues_active = 4;
    pdus_per_queue = 12;
    small_pct = 30;
    large_pct = 20;
    sge_max = 3000;
    run_max = 24;
    gap_pct = 20;
    more_window = 12;
    more_pct = 90;
    aw_ready_pct = 100;
    w_ready_pct = 100;
    aw_hold = 0;
    b_delay_min = 1;
    b_delay_max = 8;
    error_pct = 0;
    stray_pct = 0;
    drop_pct = 0;
    check_latency = 0;
    aligned_stream = 0;
    long_bursts = 0;
    phases = 1;
    phase_max[0] = 15;

    case (test_name)
      "always": begin
        check_latency = 1;
      end
      "random": begin
        aw_ready_pct = 60;
        w_ready_pct = 70;
        b_delay_max = 200;
        run_max = 6;
      end
      "hold_wlast": begin
        aw_hold = 1;
        w_ready_pct = 80;
        small_pct = 60;
      end
      "hold_wvalid": begin
        aw_hold = 2;
        small_pct = 60;
        gap_pct = 5;
      end
      "slow_b": begin
        b_delay_min = 762;
        b_delay_max = 830;
        pdus_per_queue = 20;
        gap_pct = 2;
      end
      "errors": begin
        error_pct = 25;
        stray_pct = 5;
        aw_ready_pct = 80;
        w_ready_pct = 80;
        b_delay_max = 60;
      end
      "teardown": begin
        drop_pct = 25;
        b_delay_max = 120;
        check_latency = 1;
      end
      "burst_max": begin
        phases = 6;
        phase_max[0] = 0;
        phase_max[1] = 1;
        phase_max[2] = 3;
        phase_max[3] = 2;
        phase_max[4] = 7;
        phase_max[5] = 15;
        pdus_per_queue = 4;
        w_ready_pct = 85;
      end
      "interleave": begin
        queues_active = 8;
        pdus_per_queue = 30;
        small_pct = 90;
        large_pct = 0;
        sge_max = 40;
        run_max = 1;
        gap_pct = 0;
        check_latency = 1;
      end
      "stream": begin
        queues_active = 1;
        pdus_per_queue = 6;
        small_pct = 0;
        large_pct = 100;
        sge_max = 1 << 20;
        gap_pct = 0;
        more_window = 40;
        more_pct = 100;
        aligned_stream = 1;
        long_bursts = 1;
        check_latency = 1;
      end
      "stream_offset": begin
        queues_active = 1;
        pdus_per_queue = 6;
        small_pct = 0;
        large_pct = 100;
        sge_max = 1 << 20;
        gap_pct = 0;
        more_window = 40;
        more_pct = 100;
        long_bursts = 1;
        check_latency = 1;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
  endtask

  // Build one PDU of a queue
  task automatic make_pdu(input int queue, input int phase);
    int              cid;
    logic [10:0]     slot;
    logic [3:0]      generation;
    int              length;
    int              remaining;
    longint unsigned entry_addr [$];
    int              entry_len [$];
    piece_t          made [$];
    int              entry;
    int              entry_offset;
    int              position;
    int              taken;
    int              lane;
    int              size;
    int              room;
    longint unsigned addr;
    logic [255:0]    beat_data;
    int              beat;
    int              keep;
    piece_t          piece;

    cid = pick(0, 63);
    slot = {5'(queue), 6'(cid)};

    // Vary the generation without a draw, so that each seed keeps its traffic
    generation = 4'(beat_counter);
    if (chance(small_pct)) begin
      length = pick(1, 96);
    end else if (chance(large_pct * 100 / (100 - small_pct + 1))) begin
      length = pick(2048, 9000);
    end else begin
      length = pick(97, 2047);
    end

    // Scatter list, each entry in fresh host memory
    remaining = length;
    if (chance(3)) begin
      next_free = (((next_free + 64'd1024) >> 32) + 1) << 32;
      next_free = next_free - 64'(pick(1, 600));
    end
    while (remaining > 0) begin
      size = pick(1, sge_max);
      if (size > remaining) begin
        size = remaining;
      end
      if (aligned_stream) begin
        next_free = (next_free + 31) & ~64'd31;
      end else begin
        next_free = next_free + longint'(pick(0, 150));
      end
      entry_addr.push_back(next_free);
      entry_len.push_back(size);
      next_free = next_free + longint'(size);
      remaining = remaining - size;
    end

    // Cut the stream into pieces at beat, entry and page ends
    entry = 0;
    entry_offset = 0;
    taken = 0;
    position = aligned_stream ? 0 : pick(0, 31);
    beat_data = random_beat();
    beat = beat_counter;
    beat_counter++;
    while (taken < length) begin
      lane = position % 32;
      addr = entry_addr[entry] + longint'(entry_offset);
      size = 32 - lane;
      room = entry_len[entry] - entry_offset;
      if (room < size) begin
        size = room;
      end
      room = 4096 - int'(addr % 4096);
      if (room < size) begin
        size = room;
      end
      piece.queue = 5'(queue);
      piece.slot = slot;
      piece.generation = generation;
      piece.addr = addr;
      piece.data = beat_data;
      piece.lane = 5'(lane);
      piece.count = 6'(size);
      piece.first = taken == 0;
      piece.stop = size == entry_len[entry] - entry_offset;
      piece.more = 1'b0;
      piece.drop = 1'b0;
      piece.phase = 4'(phase);
      piece.beat = 32'(beat);
      made.push_back(piece);
      taken = taken + size;
      position = position + size;
      entry_offset = entry_offset + size;
      if (entry_offset == entry_len[entry]) begin
        entry++;
        entry_offset = 0;
      end
      if (position % 32 == 0) begin
        beat_data = random_beat();
        beat = beat_counter;
        beat_counter++;
      end
    end

    // Drop the rest of a PDU after a piece whose continuation is promised
    keep = made.size();
    if (drop_pct > 0 && made.size() >= 3 && chance(drop_pct)) begin
      for (int i = made.size() - 2; i >= 1; i--) begin
        if (!made[i].stop && made[i+1].beat != made[i].beat) begin
          keep = i + 1;
          made[i].drop = 1'b1;
          break;
        end
      end
    end

    for (int i = 0; i < keep; i++) begin
      queue_pieces[queue].push_back(made[i]);
    end
  endtask

  // Interleave the queues' beats and set pc_more
  task automatic build_traffic();
    int     order [$];
    int     queue;
    int     run;
    int     next_same [32];
    int     next;
    logic [31:0] beat;
    int     list [$];

    for (int phase = 0; phase < phases; phase++) begin
      order.delete();
      for (int q = 0; q < 32; q++) begin
        order.push_back(q);
      end
      order.shuffle();
      for (int i = 0; i < queues_active; i++) begin
        for (int p = 0; p < pdus_per_queue; p++) begin
          make_pdu(order[i], phase);
        end
      end

      forever begin
        list.delete();
        for (int q = 0; q < 32; q++) begin
          if (queue_pieces[q].size() > 0) begin
            list.push_back(q);
          end
        end
        if (list.size() == 0) begin
          break;
        end
        queue = list[pick(0, list.size() - 1)];
        run = (run_max == 1) ? 1 : pick(1, run_max);
        for (int r = 0; r < run && queue_pieces[queue].size() > 0; r++) begin
          beat = queue_pieces[queue][0].beat;
          while (queue_pieces[queue].size() > 0 && queue_pieces[queue][0].beat == beat) begin
            pieces.push_back(queue_pieces[queue].pop_front());
          end
        end
      end
    end

    for (int q = 0; q < 32; q++) begin
      next_same[q] = -1;
    end
    for (int i = pieces.size() - 1; i >= 0; i--) begin
      queue = int'(pieces[i].queue);
      next = next_same[queue];
      if (next >= 0 && !pieces[i].stop && !pieces[next].first
          && pieces[next].addr == pieces[i].addr + 64'(pieces[i].count)
          && next - i <= more_window && chance(more_pct)) begin
        pieces[i].more = 1'b1;
      end
      if (pieces[i].drop) begin
        pieces[i].more = 1'b1;
      end
      next_same[queue] = i;
    end

    // Expected host memory
    foreach (pieces[i]) begin
      for (int j = 0; j < int'(pieces[i].count); j++) begin
        if (expect_byte.exists(pieces[i].addr + 64'(j))) begin
          fail($sformatf("bench placed two bytes at %h", pieces[i].addr + 64'(j)));
        end
        expect_byte[pieces[i].addr + 64'(j)] = pieces[i].data[8 * (int'(pieces[i].lane) + j) +: 8];
        expect_piece[pieces[i].addr + 64'(j)] = i;
      end
      accepted_at.push_back(-1);
      accepted_idle.push_back(1'b0);
    end
    expected_total = expect_byte.num();
  endtask

  // Clock and reset
  initial begin
    clk = 1'b0;
    forever begin
      #426 clk = 1'b1;
      #427 clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "always";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    failures = 0;
    next_free = 64'h0000_3a00_0000_0000 + (64'($urandom) << 12);
    beat_counter = 0;
    configure();
    build_traffic();
    $display("BENCH start test=%s seed=%0d entries=%0d pieces=%0d bytes=%0d", test_name, seed,
             TRACKER_ENTRIES, pieces.size(), expected_total);
  end

  // Bytes of one W beat into host memory
  task automatic place_beat(input address_t address, input beat_t beat, input int index);
    longint unsigned base;
    longint unsigned byte_addr;
    int              piece;
    int              count;

    base = (address.addr & ~64'd31) + 64'(32 * index);
    count = 0;
    if (beat.strb == 32'd0) begin
      fail($sformatf("empty beat %0d of burst at %h", index, address.addr));
    end
    if (index == 0 && !beat.strb[address.addr[4:0]]) begin
      fail($sformatf("first byte of burst at %h not written", address.addr));
    end
    for (int lane = 0; lane < 32; lane++) begin
      if (beat.strb[lane]) begin
        byte_addr = base + 64'(lane);
        count++;
        if (index == 0 && lane < int'(address.addr[4:0])) begin
          fail($sformatf("byte below start of burst at %h", address.addr));
        end
        if (!expect_byte.exists(byte_addr)) begin
          fail($sformatf("write to %h, no byte placed there", byte_addr));
          continue;
        end
        piece = expect_piece[byte_addr];
        if (written.exists(byte_addr)) begin
          fail($sformatf("byte %h written twice", byte_addr));
        end
        pair_last = byte_addr;
        written[byte_addr] = 1;
        written_total++;
        if (beat.data[8*lane +: 8] !== expect_byte[byte_addr]) begin
          fail($sformatf("byte %h is %h, expected %h", byte_addr, beat.data[8*lane +: 8], expect_byte[byte_addr]));
        end
        if (pair_slot < 0) begin
          pair_slot = int'(pieces[piece].slot);
          pair_generation = int'(pieces[piece].generation);
        end else if (pair_slot != int'(pieces[piece].slot)) begin
          fail($sformatf("burst at %h mixes slots %h and %h", address.addr, pair_slot, pieces[piece].slot));
        end else if (pair_generation != int'(pieces[piece].generation)) begin
          fail($sformatf("burst at %h mixes generations %0d and %0d", address.addr, pair_generation, pieces[piece].generation));
        end
        if (byte_addr == td_last_byte) begin
          if (td_state == 3) begin
            lost_closed = int'(longint'(address.loaded) - td_start);
          end else if (int'(longint'(address.loaded) - td_start) > td_close_max) begin
            td_close_max = int'(longint'(address.loaded) - td_start);
          end
        end
        if (accepted_at[piece] < 0 || accepted_at[piece] >= longint'(address.loaded)) begin
          fail($sformatf("burst at %h issued before byte %h was accepted", address.addr, byte_addr));
        end
      end
    end
    pair_bytes = pair_bytes + count;
  endtask

  // A burst whose end is known from its last piece is issued without waiting
  // for another piece
  task automatic check_known_end(input address_t address);
    int  piece;
    bit  known;
    longint waited;

    piece = expect_piece[pair_last];
    known = !pieces[piece].more || pieces[piece].stop || (pair_last + 1) % 512 == 0
            || ((pair_last + 1) % 32 == 0 && int'(address.len) == phase_max[current_phase]);
    waited = longint'(address.loaded) - accepted_at[piece];
    if (check_latency && known && accepted_idle[piece] && waited > (split_piece(piece) ? 3 : 2)) begin
      fail($sformatf("burst at %h issued %0d edges after its last piece", address.addr, waited));
    end
  endtask

  // Pair W beats with their addresses in order
  task automatic pair_writes();
    address_t address;
    beat_t    beat;
    int       limit;
    longint unsigned last_word;

    while (aw_list.size() > 0 && w_list.size() > 0) begin
      address = aw_list[0];
      beat = w_list.pop_front();
      if (pair_beat == 0) begin
        pair_bytes = 0;
        pair_slot = -1;
      end
      place_beat(address, beat, pair_beat);
      if (beat.last != (pair_beat == int'(address.len))) begin
        fail($sformatf("wlast %0d on beat %0d of burst at %h with awlen %0d", beat.last, pair_beat, address.addr, address.len));
      end
      if (pair_beat == int'(address.len)) begin
        void'(aw_list.pop_front());
        limit = int'(phase_max[current_phase]);
        if (int'(address.len) > limit) begin
          fail($sformatf("burst at %h has %0d beats, limit %0d", address.addr, address.len + 1, limit + 1));
        end
        check_known_end(address);
        last_word = (address.addr & ~64'd31) + 64'(32 * int'(address.len));
        if ((address.addr >> 9) != (last_word >> 9)) begin
          fail($sformatf("burst at %h with awlen %0d crosses 512 bytes", address.addr, address.len));
        end
        burst_id.push_back(int'(address.id));
        burst_slot.push_back(pair_slot);
        burst_generation.push_back(pair_generation);
        burst_addr.push_back(address.addr);
        burst_bytes.push_back(pair_bytes);
        burst_resp.push_back(chance(error_pct) ? pick(2, 3) : 0);
        b_pending.push_back({32'(serial_count), 32'(cycle + longint'(pick(b_delay_min, b_delay_max)))});
        serial_count++;
        bursts_total++;
        beats_total = beats_total + longint'(address.len) + 1;
        pair_beat = 0;
      end else begin
        pair_beat++;
      end
    end
  endtask

  // One step of the walker, the host and the checks at every clock edge
  always @(posedge clk) begin
    int       choice;
    int       serial;
    int       count;
    int       piece_slot;
    bit       expect_busy;
    bit       steady;
    int       bid;

    cycle++;

    // Reset and initialization
    if (cycle < 5) begin
      rst_n <= 1'b0;
      init_done <= 1'b0;
      pc_valid <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      td_check <= 1'b0;
      td_check_slot <= '0;
      cfg_burst_max <= 4'(phase_max[0]);
      current_phase = 0;
    end else if (cycle < 40) begin
      rst_n <= 1'b1;
      if (rst_n && (pc_ready || axi_bready)) begin
        fail("ready before init_done");
      end
    end else if (cycle == 40) begin
      init_done <= 1'b1;
    end else begin

      // Piece accepted
      if (pc_valid && pc_ready) begin
        accepted_at[piece_index] = cycle;
        accepted_idle[piece_index] = dut.u_aw.count == 0 && (!axi_awvalid || axi_awready);
        inflight[int'(pieces[piece_index].slot)] += int'(pieces[piece_index].count);
        if (pieces[piece_index].first) begin
          first_at[pieces[piece_index].addr] = cycle;
          first_idle[pieces[piece_index].addr] = dut.u_aw.count == 0 && (!axi_awvalid || axi_awready);
        end
        piece_index++;
        if (piece_index % 500 == 0) begin
          $display("BENCH progress cycle %0d pieces %0d of %0d bytes %0d of %0d", cycle, piece_index,
                   pieces.size(), written_total, expected_total);
        end
      end

      // Address channel
      if (axi_awvalid && !aw_seen) begin
        aw_seen = 1'b1;
        aw_loaded = cycle - 1;
        if (first_at.exists(axi_awaddr)) begin
          if (first_idle[axi_awaddr]) begin
            if (int'(aw_loaded - first_at[axi_awaddr]) > latency_max) begin
              latency_max = int'(aw_loaded - first_at[axi_awaddr]);
            end
            latency_count++;
          end
          first_at.delete(axi_awaddr);
        end
      end
      if (aw_stall && (!axi_awvalid || axi_awaddr != aw_last.addr || axi_awlen != aw_last.len || axi_awid != aw_last.id)) begin
        fail("address changed before its handshake");
      end
      aw_stall = axi_awvalid && !axi_awready;
      aw_last = {axi_awaddr, axi_awlen, axi_awid, 32'd0};
      if (axi_awvalid && axi_awready) begin
        if (id_busy[axi_awid]) begin
          fail($sformatf("ID %0d issued while outstanding", axi_awid));
        end
        id_busy[axi_awid] = 1'b1;
        aw_list.push_back({axi_awaddr, axi_awlen, axi_awid, 32'(aw_loaded)});
        aw_count++;
        aw_seen = 1'b0;
      end

      // Data channel
      if (w_stall && (!axi_wvalid || axi_wdata != w_last.data || axi_wstrb != w_last.strb || axi_wlast != w_last.last)) begin
        fail("data changed before its handshake");
      end
      w_stall = axi_wvalid && !axi_wready;
      w_last = {axi_wdata, axi_wstrb, axi_wlast};
      if (axi_wvalid && wlast_count + 1 > first_seen) begin
        first_seen = wlast_count + 1;
      end
      count = 0;
      if (axi_wvalid && axi_wready) begin
        count = $countones(axi_wstrb);
        w_list.push_back({axi_wdata, axi_wstrb, axi_wlast});
        if (axi_wlast) begin
          wlast_count++;
        end
        if (w_first < 0) begin
          w_first = cycle;
        end
        w_final = cycle;
      end
      if (int'(cnt_bytes_placed) != count) begin
        fail($sformatf("cnt_bytes_placed %0d for a transfer of %0d bytes", cnt_bytes_placed, count));
      end
      bytes_counted = bytes_counted + longint'(cnt_bytes_placed);
      bytes_strobed = bytes_strobed + longint'(count);
      pair_writes();

      // Write responses
      if (axi_bvalid && axi_bready) begin
        bid = int'(axi_bid);
        if (!b_stray) begin
          serial = -1;
          for (int i = 0; i < burst_id.size(); i++) begin
            if (burst_id[i] == bid && burst_bytes[i] >= 0) begin
              serial = i;
            end
          end
          if (serial < 0 || int'(axi_bresp) != burst_resp[serial]) begin
            fail($sformatf("response %0d not matched", bid));
          end else begin
            id_busy[bid] = 1'b0;
            inflight[burst_slot[serial]] -= burst_bytes[serial];
            burst_bytes[serial] = -1;
            if (burst_resp[serial] != 0) begin
              event_expect.push_back({burst_addr[serial][31:0], 5'd0, 2'(burst_resp[serial]), 6'd0,
                                      4'(burst_generation[serial]), 6'(burst_slot[serial]),
                                      5'(burst_slot[serial] >> 6), 4'd4});
            end
          end
        end
        axi_bvalid <= 1'b0;
      end
      if (!axi_bvalid || axi_bready) begin
        axi_bvalid <= 1'b0;
        choice = -1;
        for (int i = 0; i < b_pending.size(); i++) begin
          if (longint'(b_pending[i].due) <= cycle && (choice < 0 || chance(30))) begin
            choice = i;
          end
        end
        if (choice >= 0) begin
          serial = int'(b_pending[choice].serial);
          b_pending.delete(choice);
          axi_bvalid <= 1'b1;
          b_stray = 1'b0;
          axi_bid <= 7'(burst_id[serial]);
          axi_bresp <= 2'(burst_resp[serial]);
          if (burst_resp[serial] != 0) begin
            errors_sent++;
          end
        end else if (chance(stray_pct)) begin
          bid = pick(0, 127);
          if (!id_busy[bid] && (bid >= TRACKER_ENTRIES || !allocated(bid))) begin
            axi_bvalid <= 1'b1;
            b_stray = 1'b1;
            axi_bid <= 7'(bid);
            axi_bresp <= 2'(pick(0, 3));
            stray_sent++;
          end
        end
      end

      // Events
      if (cnt_write_error != ev_write_valid) begin
        fail("cnt_write_error differs from ev_write_valid");
      end
      if (cnt_write_error) begin
        write_error_pulses++;
      end
      if (ev_write_valid) begin
        events_seen++;
        if (event_expect.size() == 0) begin
          fail($sformatf("unexpected event %h", ev_write_data));
        end else if (event_expect[0] != ev_write_data) begin
          fail($sformatf("event %h, expected %h", ev_write_data, event_expect[0]));
          void'(event_expect.pop_front());
        end else begin
          void'(event_expect.pop_front());
        end
      end

      // Internal bounds
      if (dut.opens && (dut.free_count == 8'd0 || !dut.u_tracker.offer_valid)) begin
        fail("burst opened with no free tracker entry");
      end
      if (dut.store_used > 5'(dut.STORE_WORDS) || dut.aw_used > 4'(dut.AW_SLOTS)) begin
        fail("store or address queue over its size");
      end

      // Teardown compare, allowing the stated lag
      piece_slot = int'(td_check_slot);
      expect_busy = inflight[piece_slot] > 0;
      steady = 1'b1;
      for (int i = 3; i > 0; i--) begin
        busy_history[i] = busy_history[i-1];
        slot_history[i] = slot_history[i-1];
      end
      busy_history[0] = expect_busy;
      slot_history[0] = piece_slot;
      for (int i = 1; i < 4; i++) begin
        if (busy_history[i] != expect_busy || slot_history[i] != piece_slot) begin
          steady = 1'b0;
        end
      end
      if (steady && td_slot_busy != expect_busy) begin
        fail($sformatf("td_slot_busy %0d for slot %h with %0d bytes in flight", td_slot_busy, piece_slot, inflight[piece_slot]));
      end

      // Walker side: a continuation lost without a teardown ends by the wait limit
      if (td_state == 3) begin
        if (lost_closed >= 0) begin
          if (lost_closed > 40) begin
            fail($sformatf("burst with a lost continuation issued after %0d cycles", lost_closed));
          end
          lost_closed = -1;
          td_state = 0;
        end else if (cycle - td_start > 200) begin
          fail("burst with a lost continuation never issued");
          td_state = 0;
        end
      end else if (td_state == 2) begin
        if (td_slot_busy && !td_seen_busy) begin
          td_seen_busy = 1'b1;
          if (int'(cycle - td_start) > td_lag_max) begin
            td_lag_max = int'(cycle - td_start);
          end
        end
        if (td_seen_busy && !td_slot_busy && inflight[td_slot] == 0) begin
          td_state = 0;
          td_check <= 1'b0;
        end else if (cycle - td_start > 4000) begin
          fail($sformatf("teardown of slot %h never finished", td_slot));
          td_state = 0;
          td_check <= 1'b0;
        end
      end else if (td_hold > 0) begin
        td_hold--;
      end else begin
        td_hold = pick(4, 60);
        if (piece_index > 0 && piece_index <= pieces.size()) begin
          td_check_slot <= pieces[pick(piece_index > 20 ? piece_index - 20 : 0, piece_index - 1)].slot;
        end
      end

      // Next piece, waiting for an idle engine between phases
      if (!pc_valid || pc_ready) begin
        pc_valid <= 1'b0;
        if (piece_index < pieces.size() && td_state == 0) begin
          if (int'(pieces[piece_index].phase) != current_phase) begin
            if (written_total == expected_written() && b_pending.size() == 0 && !axi_bvalid && !busy_ids()) begin
              idle_count++;
              if (idle_count == 4) begin
                current_phase = int'(pieces[piece_index].phase);
                cfg_burst_max <= 4'(phase_max[current_phase]);
                $display("BENCH phase %0d burst_max %0d at cycle %0d", current_phase, phase_max[current_phase], cycle);
              end
            end
          end else if (gap_left > 0) begin
            gap_left--;
          end else begin
            idle_count = 0;
            pc_valid <= 1'b1;
            pc_queue <= pieces[piece_index].queue;
            pc_slot <= pieces[piece_index].slot;
            pc_generation <= pieces[piece_index].generation;
            pc_addr <= pieces[piece_index].addr;
            pc_data <= pieces[piece_index].data;
            pc_lane <= pieces[piece_index].lane;
            pc_count <= pieces[piece_index].count;
            pc_first <= pieces[piece_index].first;
            pc_stop <= pieces[piece_index].stop;
            pc_more <= pieces[piece_index].more;
            if (pieces[piece_index].drop) begin
              td_start = cycle;
              td_slot = int'(pieces[piece_index].slot);
              td_seen_busy = 1'b0;
              td_last_byte = pieces[piece_index].addr + 64'(pieces[piece_index].count) - 64'd1;
              drops++;
              if (drops % 2 == 1) begin
                td_state = 2;
                td_check <= 1'b1;
                td_check_slot <= pieces[piece_index].slot;
              end else begin
                td_state = 3;
              end
            end
            if (chance(gap_pct)) begin
              gap_left = pick(1, 6);
            end
          end
        end
      end

      // Host ready
      case (aw_hold)
        1: axi_awready <= wlast_count > aw_count && chance(aw_ready_pct);
        2: axi_awready <= first_seen > aw_count && chance(aw_ready_pct);
        default: axi_awready <= chance(aw_ready_pct);
      endcase
      axi_wready <= chance(w_ready_pct);

      // End of test
      if (piece_index == pieces.size() && written_total == expected_total && b_pending.size() == 0
          && !axi_bvalid && !busy_ids() && td_state == 0 && aw_list.size() == 0 && w_list.size() == 0) begin
        idle_count++;
        if (idle_count > 30) begin
          finish_test();
        end
      end
      if (cycle > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: pieces %0d of %0d, bytes %0d of %0d, responses pending %0d",
                       piece_index, pieces.size(), written_total, expected_total, b_pending.size()));
        finish_test();
      end
    end
  end

  function automatic int expected_written();
    int total;
    total = 0;
    for (int i = 0; i < piece_index; i++) begin
      total = total + int'(pieces[i].count);
    end
    return total;
  endfunction

  // A piece across a 512-byte boundary, or across a word with one-beat bursts, takes two cycles
  function automatic bit split_piece(input int index);
    int offset;
    offset = int'(pieces[index].addr[4:0]);
    return offset + int'(pieces[index].count) > 32
           && (pieces[index].addr[8:5] == 4'hf || phase_max[int'(pieces[index].phase)] == 0);
  endfunction

  // A stray response must not meet an address that is about to be issued
  function automatic bit allocated(input int id);
    return dut.u_tracker.entry_valid[id] || (dut.u_tracker.write_pending && dut.u_tracker.write_select[id]);
  endfunction

  function automatic bit busy_ids();
    for (int i = 0; i < 128; i++) begin
      if (id_busy[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic finish_test();
    real rate;
    real average;

    if (written.num() != expected_total) begin
      fail($sformatf("%0d of %0d bytes written", written.num(), expected_total));
    end
    if (event_expect.size() != 0) begin
      fail($sformatf("%0d WRITE_ERROR events missing", event_expect.size()));
    end
    if (write_error_pulses != errors_sent) begin
      fail($sformatf("%0d write error pulses for %0d error responses", write_error_pulses, errors_sent));
    end
    if (bytes_counted != bytes_strobed) begin
      fail("cnt_bytes_placed total differs from the strobes");
    end
    if (dut.free_count != 8'(TRACKER_ENTRIES)) begin
      fail($sformatf("tracker holds %0d entries at the end", TRACKER_ENTRIES - int'(dut.free_count)));
    end
    if (check_latency && latency_max > 2) begin
      fail($sformatf("first address %0d edges after the first piece", latency_max));
    end
    if (td_lag_max > 4) begin
      fail($sformatf("td_slot_busy rose %0d edges after td_check", td_lag_max));
    end
    if (td_close_max > 8) begin
      fail($sformatf("open burst of a torn-down slot closed after %0d cycles", td_close_max));
    end
    rate = (w_final > w_first) ? real'(beats_total) / real'(w_final - w_first + 1) : 0.0;
    average = (bursts_total > 0) ? real'(beats_total) / real'(bursts_total) : 0.0;
    if (aligned_stream && rate < 0.97) begin
      fail($sformatf("W rate %0.3f beats a cycle", rate));
    end
    if (long_bursts && average < 12.0) begin
      fail($sformatf("%0.2f beats a burst in a single stream", average));
    end
    $display("BENCH result test=%s cycles=%0d bytes=%0d bursts=%0d beats_per_burst=%0.2f w_rate=%0.3f",
             test_name, cycle, written.num(), bursts_total, average, rate);
    $display("BENCH result latency_max=%0d over %0d PDUs, td_lag_max=%0d td_close_max=%0d events=%0d stray=%0d",
             latency_max, latency_count, td_lag_max, td_close_max, events_seen, stray_sent);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  endtask

  initial begin
    rst_n = 1'b0;
    init_done = 1'b0;
    cfg_burst_max = 4'd15;
    pc_valid = 1'b0;
    td_check = 1'b0;
    td_check_slot = '0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;
    cycle = 0;
    piece_index = 0;
    gap_left = 0;
    aw_seen = 1'b0;
    aw_stall = 1'b0;
    w_stall = 1'b0;
    latency_max = 0;
    latency_count = 0;
    write_error_pulses = 0;
    events_seen = 0;
    bytes_counted = 0;
    bytes_strobed = 0;
    bursts_total = 0;
    beats_total = 0;
    w_first = -1;
    w_final = -1;
    td_lag_max = 0;
    td_close_max = 0;
    td_hold = 0;
    td_state = 0;
    td_slot = 0;
    td_last_byte = '1;
    drops = 0;
    lost_closed = -1;
    aw_count = 0;
    wlast_count = 0;
    first_seen = 0;
    pair_beat = 0;
    pair_bytes = 0;
    pair_slot = -1;
    pair_generation = 0;
    serial_count = 0;
    stray_sent = 0;
    b_stray = 1'b0;
    errors_sent = 0;
    written_total = 0;
    idle_count = 0;
    for (int i = 0; i < 128; i++) begin
      id_busy[i] = 1'b0;
    end
    for (int i = 0; i < 2048; i++) begin
      inflight[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      busy_history[i] = 1'b0;
      slot_history[i] = 0;
    end
  end

endmodule
