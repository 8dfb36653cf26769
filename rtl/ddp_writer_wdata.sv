// Write data path

module ddp_writer_wdata #(
  parameter int STORE_WORDS = 22
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         piece_valid,
  input  logic [255:0] piece_data,
  input  logic [4:0]   piece_rotate,
  input  logic [31:0]  piece_lo_mask,
  input  logic [31:0]  piece_hi_mask,
  input  logic [5:0]   piece_lo_count,
  input  logic [5:0]   piece_hi_count,
  input  logic         flush,
  input  logic         close_after,

  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic [5:0]   cnt_bytes_placed,

  output logic         word_taken,
  output logic         words_ready,
  output logic         close_pending
);

  logic [3:0]   coarse_select;
  logic [7:0]   fine_select;
  logic [255:0] coarse;
  logic         merge_clk;
  logic         merge_piece;
  logic         merge_flush;
  logic         merge_close;
  logic [255:0] merge_data;
  logic [31:0]  merge_lo_mask;
  logic [31:0]  merge_hi_mask;
  logic [5:0]   merge_lo_count;
  logic [5:0]   merge_hi_count;
  logic [7:0]   merge_select;
  logic [255:0] rotated;

  logic         held_clk;
  logic         held_valid;
  logic [255:0] held_data;
  logic [31:0]  held_strb;
  logic [5:0]   held_count;
  logic [5:0]   lo_count;
  logic [5:0]   first_count;
  logic [5:0]   second_count;

  logic         spill;
  logic         lo_full;
  logic         write_held;
  logic         write_lo;
  logic         write_hi;
  logic         mark_previous;
  logic [1:0]   word_count;
  logic [31:0]  lo_strb;
  logic [31:0]  hold_mask;
  logic [31:0]  first_held;
  logic [31:0]  even_held;
  logic [31:0]  odd_held;
  logic [255:0] even_data;
  logic [255:0] odd_data;
  logic [31:0]  first_strb;
  logic         first_last;
  logic [31:0]  second_strb;
  logic         second_last;
  logic [294:0] even_port;
  logic [294:0] odd_port;

  logic [5:0]   tail;
  logic [5:0]   tail_one;
  logic [5:0]   tail_two;
  logic [4:0]   previous_index;
  logic [5:0]   closed;
  logic [5:0]   head;
  logic [293:0] store_bits [STORE_WORDS];
  logic [STORE_WORDS-1:0] store_last;

  logic         load;
  logic         output_clk;
  logic [STORE_WORDS-1:0] head_select;

  // Keep the head word as a net, so that axi_wready's load select stays the last gate before the W register.
  // Synthesis otherwise folds the select into the head read, four gates from the flops.
  (* keep *) logic [293:0] head_bits;

  logic         head_last;
  logic [5:0]   strobe_count;

  function automatic logic [255:0] rotate_left(input logic [255:0] word, input int bytes);
    return (word << (8 * bytes)) | (word >> (256 - 8 * bytes));
  endfunction

  // Pointers carry a wrap bit above a word index
  function automatic logic [5:0] advance(input logic [5:0] pointer);
    if (pointer[4:0] == 5'(STORE_WORDS - 1)) begin
      advance = {~pointer[5], 5'd0};
    end else begin
      advance = {pointer[5], pointer[4:0] + 5'd1};
    end
  endfunction

  // Rotate by whole steps of 8 bytes, then by 0 to 7 bytes. Each stage is an
  // AND-OR of one-hot selects, which takes half the cells of a mux tree here.
  always_comb begin
    coarse_select = 4'd1 << piece_rotate[4:3];
    fine_select = 8'd1 << piece_rotate[2:0];
    coarse = '0;
    for (int k = 0; k < 4; k++) begin
      coarse = coarse | (coarse_select[k] ? rotate_left(piece_data, 8 * k) : 256'd0);
    end
  end

  // Merge stage register
  ddp_clock_gate u_gate_merge (
    .clk       (clk),
    .enable    (piece_valid),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= coarse;
    merge_lo_mask <= piece_lo_mask;
    merge_hi_mask <= piece_hi_mask;
    merge_lo_count <= piece_lo_count;
    merge_hi_count <= piece_hi_count;
    merge_select <= fine_select;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_piece <= 1'b0;
      merge_flush <= 1'b0;
      merge_close <= 1'b0;
    end else begin
      merge_piece <= piece_valid;
      merge_flush <= flush;
      merge_close <= close_after;
    end
  end

  assign close_pending = merge_flush | merge_close;

  // Rotate by the remaining 0 to 7 bytes
  always_comb begin
    rotated = '0;
    for (int k = 0; k < 8; k++) begin
      rotated = rotated | (merge_select[k] ? rotate_left(merge_data, k) : 256'd0);
    end
  end

  // Finish up to two words
  assign spill = merge_hi_mask[0];
  assign lo_full = merge_lo_mask[31];
  assign write_held = merge_flush & held_valid;
  assign write_lo = merge_piece & (lo_full | merge_close);
  assign write_hi = merge_piece & spill & merge_close;
  assign mark_previous = merge_flush & ~held_valid;
  assign word_count = {1'b0, write_held} + {1'b0, write_lo} + {1'b0, write_hi};

  assign lo_strb = merge_lo_mask | ((held_valid & ~merge_flush) ? held_strb : 32'd0);
  assign lo_count = merge_lo_count + ((held_valid & ~merge_flush) ? held_count : 6'd0);
  assign hold_mask = spill ? merge_hi_mask : merge_lo_mask;

  assign first_held = write_held ? 32'hffff_ffff : ~merge_lo_mask;
  assign first_strb = write_held ? held_strb : lo_strb;
  assign first_count = write_held ? held_count : lo_count;
  assign second_count = write_held ? merge_lo_count : merge_hi_count;
  assign first_last = write_held | (merge_close & ~spill);
  assign second_strb = write_held ? merge_lo_mask : merge_hi_mask;
  assign second_last = ~write_held;

  // Keep the partial word of the open burst
  ddp_clock_gate u_gate_held (
    .clk       (clk),
    .enable    (merge_piece),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int i = 0; i < 32; i++) begin
      held_data[8*i +: 8] <= hold_mask[i] ? rotated[8*i +: 8] : held_data[8*i +: 8];
    end
    held_strb <= spill ? merge_hi_mask : lo_strb;
    held_count <= spill ? merge_hi_count : lo_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (merge_piece) begin
      held_valid <= spill ? ~merge_close : ~(lo_full | merge_close);
    end else if (merge_flush) begin
      held_valid <= 1'b0;
    end
  end

  // Store words of open and closed bursts in order
  assign tail_one = advance(tail);
  assign tail_two = advance(tail_one);
  assign previous_index = (tail[4:0] == 5'd0) ? 5'(STORE_WORDS - 1) : tail[4:0] - 5'd1;

  // Even entries take whichever word lands on an even index. Both words mix
  // held and rotated bytes, so each port is one byte mux.
  assign even_held = tail[0] ? 32'd0 : first_held;
  assign odd_held = tail[0] ? first_held : 32'd0;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      even_data[8*i +: 8] = even_held[i] ? held_data[8*i +: 8] : rotated[8*i +: 8];
      odd_data[8*i +: 8] = odd_held[i] ? held_data[8*i +: 8] : rotated[8*i +: 8];
    end
  end

  assign even_port = tail[0] ? {second_last, second_count, second_strb, even_data} : {first_last, first_count, first_strb, even_data};
  assign odd_port = tail[0] ? {first_last, first_count, first_strb, odd_data} : {second_last, second_count, second_strb, odd_data};

  for (genvar e = 0; e < STORE_WORDS; e++) begin : g_word
    logic         write_first;
    logic         write_second;
    logic         word_clk;
    logic [294:0] port;
    logic [293:0] bits;

    assign write_first = (word_count != 2'd0) & (tail[4:0] == 5'(e));
    assign write_second = (word_count == 2'd2) & (tail_one[4:0] == 5'(e));
    assign port = (e % 2 == 0) ? even_port : odd_port;

    ddp_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_first | write_second),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      bits <= port[293:0];
    end

    assign store_bits[e] = bits;

    always_ff @(posedge clk) begin
      if (write_first | write_second) begin
        store_last[e] <= port[294];
      end else if (mark_previous & (previous_index == 5'(e))) begin
        store_last[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      closed <= '0;
    end else begin
      if (word_count == 2'd1) begin
        tail <= tail_one;
      end else if (word_count == 2'd2) begin
        tail <= tail_two;
      end

      if ((word_count != 2'd0) & first_last) begin
        closed <= tail_one;
      end else if ((word_count == 2'd2) & second_last) begin
        closed <= tail_two;
      end else if (mark_previous) begin
        closed <= tail;
      end
    end
  end

  // Refill the W register in the cycle the host takes it
  assign words_ready = closed != head;
  assign load = ~axi_wvalid | axi_wready;
  assign word_taken = load & words_ready;

  // Read through a one-hot head, for the same reason
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select <= STORE_WORDS'(1);
    end else if (word_taken) begin
      head_select <= {head_select[STORE_WORDS-2:0], head_select[STORE_WORDS-1]};
    end
  end

  always_comb begin
    head_bits = '0;
    head_last = 1'b0;
    for (int i = 0; i < STORE_WORDS; i++) begin
      head_bits = head_bits | (head_select[i] ? store_bits[i] : 294'd0);
      head_last = head_last | (head_select[i] & store_last[i]);
    end
  end

  // Clock the W register while a word is ready, and load it as the host takes the last one
  // axi_wready selects the load at the flops, because a gate enable from it would have to arrive about 240 ps
  // before the mean clock, ahead of the input's budget.
  ddp_clock_gate u_gate_output (
    .clk       (clk),
    .enable    (words_ready),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (load) begin
      axi_wdata <= head_bits[255:0];
      axi_wstrb <= head_bits[287:256];
      strobe_count <= head_bits[293:288];
    end
  end

  // Reset the last flag, since it is a control output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wlast <= 1'b0;
    end else if (word_taken) begin
      axi_wlast <= head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      axi_wvalid <= 1'b0;
    end else begin
      if (word_taken) begin
        head <= advance(head);
      end
      if (load) begin
        axi_wvalid <= words_ready;
      end
    end
  end

  assign cnt_bytes_placed = (axi_wvalid & axi_wready) ? strobe_count : 6'd0;

endmodule
