// Placement writer

module ddp_writer #(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init_done,
  input  logic [3:0]   cfg_burst_max,

  input  logic         pc_valid,
  output logic         pc_ready,
  input  logic [4:0]   pc_queue,
  input  logic [10:0]  pc_slot,
  input  logic [3:0]   pc_generation,
  input  logic [63:0]  pc_addr,
  input  logic [255:0] pc_data,
  input  logic [4:0]   pc_lane,
  input  logic [5:0]   pc_count,
  input  logic         pc_first,
  input  logic         pc_stop,
  input  logic         pc_more,

  input  logic         td_check,
  input  logic [10:0]  td_check_slot,
  output logic         td_slot_busy,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [63:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [6:0]   axi_awid,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [6:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  output logic         ev_write_valid,
  output logic [63:0]  ev_write_data,
  output logic         cnt_write_error,
  output logic [5:0]   cnt_bytes_placed
);

  // A burst of 16 words waits whole for its close, and pieces already
  // accepted can add 6 more before pc_ready falls
  localparam int STORE_WORDS = 22;

  // Output register and seven queued addresses
  localparam int AW_SLOTS = 8;

  logic         accept;
  logic [5:0]   in_sum;
  logic         in_spill;
  logic         in_cross;
  logic         in_block_last;
  logic [63:0]  in_padded;
  logic [7:0]   in_groups;
  logic [3:0]   burst_max_q;

  logic         piece_clk;
  logic         s1_valid;
  logic         s1_half;
  logic [4:0]   s1_queue;
  logic [10:0]  s1_slot;
  logic [3:0]   s1_generation;
  logic [63:0]  s1_addr;
  logic [255:0] s1_data;
  logic [4:0]   s1_lane;
  logic [5:0]   s1_sum;
  logic         s1_spill;
  logic         s1_ends_word;
  logic         s1_block_last;
  logic [7:0]   s1_groups;
  logic         s1_cross;
  logic [3:0]   s1_max;
  logic         s1_first;
  logic         s1_stop;
  logic         s1_more;

  logic [4:0]   offset;
  logic [58:0]  word_next;
  logic         half_clk;
  logic [58:0]  half_word;
  logic [31:0]  lo_mask;
  logic [31:0]  hi_mask;
  logic [4:0]   rotate;
  logic         lo_half;
  logic         hi_half;
  logic         step;
  logic [1:0]   piece_words;
  logic [63:0]  piece_addr;
  logic [3:0]   block_word;
  logic [63:0]  piece_next;
  logic         piece_aligned_end;
  logic         piece_block_end;
  logic         piece_first;
  logic         piece_stop;
  logic         piece_more;
  logic [31:0]  piece_lo_mask;
  logic [31:0]  piece_hi_mask;
  logic [5:0]   piece_lo_count;
  logic [5:0]   piece_hi_count;

  logic         burst_clk;
  logic         start_clk;
  logic         burst_open;
  logic         burst_end;
  logic         burst_first;
  logic [4:0]   burst_wait;
  logic [4:0]   burst_queue;
  logic [10:0]  burst_slot;
  logic [63:0]  burst_start;
  logic [63:0]  burst_next;
  logic [4:0]   burst_beats;
  logic [3:0]   burst_len;
  logic         burst_full;
  logic [3:0]   burst_max;
  logic [6:0]   burst_id;

  logic         extend;
  logic         extend_full;
  logic         extend_limit;
  logic         close_before;
  logic         close_after_extend;
  logic         opens;
  logic         new_full;
  logic         new_limit;
  logic         new_ends;
  logic         close_after_new;
  logic         keep_open;
  logic         new_open;
  logic         waiting;
  logic         force_wait;
  logic         push;
  logic [63:0]  aw_addr;
  logic [3:0]   aw_len;
  logic [6:0]   aw_id;
  logic [1:0]   new_words;

  logic [6:0]   alloc_id;
  logic [7:0]   free_count;
  logic         open_torn_down;
  logic         aw_sent;
  logic         word_taken;
  logic         words_ready;
  logic         close_pending;

  logic         s1_next;
  logic [2:0]   reserve;
  logic [3:0]   store_reserve;
  logic [3:0]   aw_used;
  logic [3:0]   aw_free;
  logic [4:0]   store_used;
  logic [4:0]   store_free;
  logic         tracker_ok;
  logic         aw_ok;
  logic         store_ok;
  logic         store_blocked;

  // Classify the offered piece
  assign accept = pc_valid & pc_ready;
  assign in_sum = {1'b0, pc_addr[4:0]} + pc_count;
  assign in_spill = in_sum > 6'd32;
  assign in_block_last = pc_addr[8:5] == 4'hf;
  assign in_cross = in_spill & (in_block_last | (burst_max_q == 4'd0));

  // Flag word address groups of all ones for the increment
  assign in_padded = {5'h1f, pc_addr[63:5]};

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      in_groups[g] = &in_padded[8*g +: 8];
    end
  end

  always_ff @(posedge clk) begin
    burst_max_q <= cfg_burst_max;
  end

  // Piece register
  ddp_clock_gate u_gate_piece (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (piece_clk)
  );

  always_ff @(posedge piece_clk) begin
    s1_queue <= pc_queue;
    s1_slot <= pc_slot;
    s1_generation <= pc_generation;
    s1_addr <= pc_addr;
    s1_data <= pc_data;
    s1_lane <= pc_lane;
    s1_sum <= in_sum;
    s1_spill <= in_spill;
    s1_ends_word <= in_sum == 6'd32;
    s1_block_last <= in_block_last;
    s1_groups <= in_groups;
    s1_cross <= in_cross;
    s1_max <= burst_max_q;
    s1_first <= pc_first;
    s1_stop <= pc_stop;
    s1_more <= pc_more;
  end

  // A piece across a 512-byte boundary, or across a word with one-beat
  // bursts, stays a second cycle and is taken as two halves.
  assign lo_half = s1_valid & s1_cross & ~s1_half;
  assign hi_half = s1_cross & s1_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_half <= 1'b0;
    end else begin
      s1_valid <= accept | lo_half;
      s1_half <= lo_half;
    end
  end

  // Piece geometry
  assign offset = s1_addr[4:0];
  assign rotate = offset - s1_lane;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      lo_mask[i] = (5'(i) >= offset) & (6'(i) < s1_sum);
      hi_mask[i] = 6'(i + 32) < s1_sum;
    end
  end

  assign piece_lo_mask = hi_half ? hi_mask : lo_mask;
  assign piece_hi_mask = s1_cross ? 32'd0 : hi_mask;
  assign piece_words = (s1_cross | ~s1_spill) ? 2'd1 : 2'd2;

  // Count bytes per word for cnt_bytes_placed
  always_comb begin
    if (hi_half) begin
      piece_lo_count = s1_sum - 6'd32;
    end else if (s1_spill) begin
      piece_lo_count = 6'd32 - {1'b0, offset};
    end else begin
      piece_lo_count = s1_sum - {1'b0, offset};
    end
    piece_hi_count = s1_sum - 6'd32;
  end

  // Take group carries from the registered flags. Synthesis maps a plain
  // 59-bit increment as one ripple chain, which misses the cycle.
  always_comb begin
    logic [63:0] padded;
    logic        group_carry;
    logic [7:0]  lower;
    padded = {5'h1f, s1_addr[63:5]};
    for (int i = 0; i < 59; i++) begin
      group_carry = &(s1_groups | ~((8'd1 << (i / 8)) - 8'd1));
      lower = padded[8*(i/8) +: 8] | ~((8'd1 << (i % 8)) - 8'd1);
      word_next[i] = padded[i] ^ (group_carry & (&lower));
    end
  end

  // Hold the next word for the second half, so the increment ends in registers
  ddp_clock_gate u_gate_half (
    .clk       (clk),
    .enable    (lo_half),
    .scan_en   (scan_en),
    .gated_clk (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_word <= word_next;
  end

  assign piece_addr = hi_half ? {half_word, 5'd0} : s1_addr;

  // A burst stays within one 512-byte block, and a piece that ends the block
  // closes it, so the next address adds to the low nine bits only.
  assign block_word = s1_addr[8:5] + {3'd0, s1_sum[5]};
  assign piece_next = hi_half ? {half_word, s1_sum[4:0]} : {s1_addr[63:9], block_word, s1_sum[4:0]};

  // A piece that ends on a word end never spills, so the next word follows its first
  assign piece_aligned_end = lo_half | s1_ends_word;
  assign piece_block_end = piece_aligned_end & s1_block_last;
  assign piece_first = s1_first & ~hi_half;
  assign piece_stop = s1_stop & ~lo_half;
  assign piece_more = s1_more | lo_half;

  // Count words an extending piece adds
  assign step = ~lo_half & ((offset == 5'd0) | s1_spill);

  // Decide the burst
  assign extend = s1_valid & burst_open & ~burst_end & ~hi_half & ~s1_first
              & (s1_queue == burst_queue) & (s1_slot == burst_slot) & (s1_addr == burst_next)
              & (~step | ~burst_full);
  assign extend_full = step ? (burst_beats == {1'b0, burst_max}) : burst_full;
  assign extend_limit = piece_aligned_end & (piece_block_end | extend_full);
  assign close_before = burst_open & ~extend & (s1_valid | burst_end | burst_first);
  assign close_after_extend = extend & (piece_stop | ~piece_more | burst_first | extend_limit);

  assign opens = s1_valid & ~extend;
  assign new_full = (piece_words == 2'd1) ? (s1_max == 4'd0) : (s1_max == 4'd1);
  assign new_limit = piece_aligned_end & (piece_block_end | new_full);
  assign new_ends = piece_stop | ~piece_more | new_limit;
  assign close_after_new = opens & ~close_before & new_ends;

  assign keep_open = extend & ~close_after_extend;
  assign new_open = opens & ~close_after_new;
  assign waiting = burst_open & ~s1_valid & ~burst_end & ~burst_first;
  assign push = close_before | close_after_extend | close_after_new;
  assign new_words = extend ? {1'b0, step} : (opens ? piece_words : 2'd0);

  // Close a waiting burst when its slot is torn down, when its continuation
  // has not come for 32 cycles, or when its words fill the store and nothing
  // closed can drain. Otherwise pc_ready could stay low for good.
  assign force_wait = open_torn_down | (burst_wait == 5'd31)
                    | (store_blocked & ~words_ready & ~close_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
      burst_end <= 1'b0;
      burst_first <= 1'b0;
      burst_wait <= '0;
    end else begin
      burst_open <= keep_open | new_open | waiting;
      burst_first <= new_open & piece_first;

      if (new_open) begin
        burst_end <= new_ends;
      end else if (keep_open) begin
        burst_end <= open_torn_down;
      end else if (waiting) begin
        burst_end <= force_wait;
      end else begin
        burst_end <= 1'b0;
      end

      if (keep_open | new_open) begin
        burst_wait <= '0;
      end else if (waiting) begin
        burst_wait <= burst_wait + 5'd1;
      end
    end
  end

  // Load the burst registers with every piece. They are read only while
  // burst_open, and queue and slot match whenever a piece extends.
  ddp_clock_gate u_gate_burst (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    burst_next <= piece_next;
    burst_queue <= s1_queue;
    burst_slot <= s1_slot;
    if (extend) begin
      burst_beats <= burst_beats + {4'd0, step};
      burst_len <= burst_len + {3'd0, step};
      burst_full <= extend_full;
    end else begin
      burst_beats <= {3'd0, piece_words};
      burst_len <= {2'd0, piece_words} - 4'd1;
      burst_full <= new_full;
    end
  end

  ddp_clock_gate u_gate_start (
    .clk       (clk),
    .enable    (opens),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    burst_start <= piece_addr;
    burst_max <= s1_max;
    burst_id <= alloc_id;
  end

  // Issue the closing burst. A burst opens and closes in one cycle only while
  // none was open, so the registered burst_open selects the source.
  always_comb begin
    if (burst_open) begin
      aw_addr = burst_start;
      aw_len = (extend & step) ? burst_beats[3:0] : burst_len;
      aw_id = burst_id;
    end else begin
      aw_addr = piece_addr;
      aw_len = {2'd0, piece_words} - 4'd1;
      aw_id = alloc_id;
    end
  end

  ddp_writer_aw #(
    .DEPTH (AW_SLOTS - 1)
  ) u_aw (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_addr   (aw_addr),
    .push_len    (aw_len),
    .push_id     (aw_id),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awid    (axi_awid),
    .sent        (aw_sent)
  );

  ddp_writer_wdata #(
    .STORE_WORDS (STORE_WORDS)
  ) u_wdata (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .piece_valid      (s1_valid),
    .piece_data       (s1_data),
    .piece_rotate     (rotate),
    .piece_lo_mask    (piece_lo_mask),
    .piece_hi_mask    (piece_hi_mask),
    .piece_lo_count   (piece_lo_count),
    .piece_hi_count   (piece_hi_count),
    .flush            (close_before),
    .close_after      (close_after_extend | close_after_new),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .cnt_bytes_placed (cnt_bytes_placed),
    .word_taken       (word_taken),
    .words_ready      (words_ready),
    .close_pending    (close_pending)
  );

  ddp_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .alloc           (opens),
    .alloc_slot      (s1_slot),
    .alloc_generation (s1_generation),
    .alloc_addr      (piece_addr[31:0]),
    .alloc_id        (alloc_id),
    .free_count      (free_count),
    .sent            (aw_sent),
    .sent_id         (axi_awid),
    .open_valid      (burst_open),
    .open_slot       (burst_slot),
    .open_torn_down  (open_torn_down),
    .pending_valid   (s1_valid),
    .pending_slot    (s1_slot),
    .td_check        (td_check),
    .td_check_slot   (td_check_slot),
    .td_slot_busy    (td_slot_busy),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .ev_write_valid  (ev_write_valid),
    .ev_write_data   (ev_write_data),
    .cnt_write_error (cnt_write_error)
  );

  // Count tracker entries, address slots and store words as bursts open and
  // pieces arrive. pc_ready rises only while the piece in the register and
  // one more can be covered in full, so the pipeline never stalls.
  assign s1_next = accept | lo_half;
  assign reserve = 3'd2 + {2'd0, opens} + {2'd0, s1_next};
  assign store_reserve = 4'd2 + {2'd0, new_words} + {2'd0, s1_next, 1'b0};
  assign aw_free = 4'(AW_SLOTS) - aw_used;
  assign store_free = 5'(STORE_WORDS) - store_used;
  assign tracker_ok = free_count >= {5'd0, reserve};
  assign aw_ok = aw_free >= {1'b0, reserve};
  assign store_ok = store_free >= {1'b0, store_reserve};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_used <= '0;
      store_used <= '0;
      store_blocked <= 1'b0;
      pc_ready <= 1'b0;
    end else begin
      aw_used <= aw_used + {3'd0, opens} - {3'd0, aw_sent};
      store_used <= store_used + {3'd0, new_words} - {4'd0, word_taken};
      store_blocked <= ~store_ok;
      pc_ready <= init_done & ~(accept & in_cross) & tracker_ok & aw_ok & store_ok;
    end
  end

endmodule
