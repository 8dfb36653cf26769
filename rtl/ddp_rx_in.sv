// Stream input stage

module ddp_rx_in
  import ddp_ingress_pkg::*;
#(
  parameter int CREDITS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init_done,

  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic [4:0]   rx_queue,
  input  logic [5:0]   rx_bytes,
  input  logic [31:0]  rx_seq,

  input  logic         qs_valid,
  output logic         qs_ready,
  input  logic         qs_pending,
  input  logic [4:0]   qs_queue,
  input  logic [31:0]  qs_seq,
  input  logic         qs_hdgst,
  input  logic         qs_ddgst,
  input  logic         qs_enable,

  input  logic         confirm_offer,
  output logic         confirm_slot,
  input  logic         confirm_waiting,
  input  pass_t        confirm_pass,
  input  logic [4:0]   confirm_queue,
  output logic         confirm_taken,

  output logic         head_valid,
  output pass_t        head,
  output logic [31:0]  head_seq_end,
  output logic [31:0]  head_beat_seq,
  output logic [5:0]   head_beat_bytes,
  output logic [31:0]  head_select,
  output logic [4:0]   head_queue,
  input  logic         head_take,
  input  logic         take_next,

  input  logic         be_credit,
  input  logic         credit_return,
  input  logic         credit_extra,
  input  logic         credit_push,
  input  logic [1:0]   credit_push_extra,

  output logic         ahead_valid,
  output logic [4:0]   ahead_queue
);

  localparam int SIDE_DEPTH = 2 ** $clog2(CREDITS + 8);
  localparam int SIDE_BITS  = $clog2(SIDE_DEPTH);

  // Credits handed out at reset, which cover the 8-cycle credit loop at one
  // beat a cycle. The rest are held back until placement returns credits.
  localparam int START_CREDITS = (CREDITS < 8) ? CREDITS : 8;
  localparam int RESERVE_BITS  = $clog2(CREDITS + 1);

  logic         ir_valid_raw;
  logic         ready_previous;
  logic         ir_hold;
  logic [4:0]   ir_queue;
  logic [255:0] ir_data;
  logic [5:0]   ir_bytes;
  logic [31:0]  ir_seq;
  logic         ir_waiting;
  pass_t        ir_pass;

  logic         setup_valid_raw;
  logic         setup_ready_previous;
  logic         setup_hold;
  logic         setup_waiting;
  pass_t        setup_pass;

  logic         setup_ahead;
  logic         behind_setup;
  logic [2:0]   behind_source;
  logic         ir_first;
  logic         confirm_first;
  logic         hold_inputs;

  logic         open_allowed;
  logic         setup_offer;
  logic         rx_ready_next;
  logic         qs_ready_next;
  logic         confirm_slot_next;

  logic signed [7:0] credits;
  logic signed [7:0] credits_next;
  logic [2:0]        returned;
  logic [RESERVE_BITS-1:0] reserve;
  logic              reserve_left;
  logic              reserve_release;
  logic [10:0]       credits_above;
  logic [2:0]        charged;
  logic [3:0]        hold_index;
  logic [3:0]        pop_index;
  logic              credits_ok;
  logic              rx_open;
  logic              setup_open;
  logic              confirm_open;

  logic [2*SIDE_DEPTH-1:0] side_extra;
  logic [SIDE_BITS-1:0]    side_write;
  logic [SIDE_BITS-1:0]    side_read;
  logic [SIDE_BITS-1:0]    side_read_next;
  logic [1:0]              side_head;

  logic [2:0] head_source;
  (* keep *) logic [31:0] ir_select;
  (* keep *) logic [31:0] setup_select;
  (* keep *) logic [31:0] confirm_select;

  logic ir_gated_clk;
  logic setup_gated_clk;

  // Capture stream inputs while rx_ready is high
  ddp_clock_gate u_ir_gate (
    .clk       (clk),
    .enable    (rx_ready),
    .scan_en   (scan_en),
    .gated_clk (ir_gated_clk)
  );

  always_ff @(posedge ir_gated_clk) begin
    ir_queue <= rx_queue;
    ir_data  <= rx_data;
    ir_bytes <= rx_bytes;
    ir_seq   <= rx_seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ir_valid_raw   <= 1'b0;
      ready_previous <= 1'b0;
    end else begin
      ir_valid_raw   <= rx_valid;
      ready_previous <= rx_ready;
    end
  end

  assign ir_waiting = (ir_valid_raw && ready_previous) || ir_hold;

  always_comb begin
    ir_pass       = '0;
    ir_pass.kind  = KIND_BEAT;
    ir_pass.queue_id = ir_queue;
    ir_pass.data  = ir_data;
    ir_pass.bytes = ir_bytes;
    ir_pass.seq   = ir_seq;
  end

  // Capture queue setups while qs_ready is high
  ddp_clock_gate u_setup_gate (
    .clk       (clk),
    .enable    (qs_ready),
    .scan_en   (scan_en),
    .gated_clk (setup_gated_clk)
  );

  always_ff @(posedge setup_gated_clk) begin
    setup_pass.kind  <= KIND_SETUP;
    setup_pass.queue_id <= qs_queue;
    setup_pass.data  <= '0;
    setup_pass.bytes <= '0;
    setup_pass.seq   <= qs_seq;
    setup_pass.flags <= {qs_enable, qs_hdgst, qs_ddgst};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_valid_raw      <= 1'b0;
      setup_ready_previous <= 1'b0;
    end else begin
      setup_valid_raw      <= qs_valid;
      setup_ready_previous <= qs_ready;
    end
  end

  assign setup_waiting = (setup_valid_raw && setup_ready_previous) || setup_hold;

  // At most one source holds a waiting entry, because a source is opened only
  // when the parser takes the waiting entry at the same edge. The exception is
  // a beat or confirmation accepted at the edge after qs_pending rises, which
  // waits until the parser has taken the setup.
  assign ir_first      = ir_waiting && !behind_setup;
  assign confirm_first = confirm_waiting && !behind_setup;
  assign head_valid    = ir_first || setup_waiting || confirm_first;
  assign confirm_taken = confirm_first && head_take;

  // Setups and confirmations carry no bytes, so only a beat needs the sum,
  // which is taken straight from the capture registers
  assign head_seq_end    = ir_first ? (ir_seq + {26'd0, ir_bytes}) : head.seq;
  assign head_beat_seq   = ir_seq;
  assign head_beat_bytes = ir_bytes;

  // Setups and confirmations carry no data, so the data needs no select
  always_comb begin
    if (ir_first) begin
      head = ir_pass;
    end else if (setup_waiting) begin
      head = setup_pass;
    end else begin
      head = confirm_pass;
    end
    head.data = ir_data;
  end

  // Remember the source opened last. Only one source is open in a cycle, and
  // none while an entry waits, so its capture register holds the head. An
  // entry behind a setup lets the setup port open once, and becomes the head
  // again when the parser takes the setup. The queue is taken from that
  // register, because rx_queue and rsy_cfm_data must reach a flop before any
  // decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_source <= 3'b001;
    end else if (rx_ready || qs_ready || confirm_slot) begin
      head_source <= {confirm_slot, qs_ready, rx_ready};
    end else if (behind_setup && setup_waiting && head_take) begin
      head_source <= behind_source;
    end
  end

  // Mark an entry accepted while a setup waits in the command port or on qs_.
  // The stream and confirmation inputs then stay closed, so the next setup to
  // arrive here is that one.
  assign setup_ahead = qs_pending || (qs_valid && !qs_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      behind_setup <= 1'b0;
    end else if (rx_ready || confirm_slot) begin
      behind_setup <= setup_ahead;
    end else if (setup_waiting && head_take) begin
      behind_setup <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_ready || confirm_slot) begin
      behind_source <= {confirm_slot, 1'b0, rx_ready};
    end
  end

  assign head_queue = (ir_queue & {5{head_source[0]}})
                    | (setup_pass.queue_id & {5{head_source[1]}})
                    | (confirm_pass.queue_id & {5{head_source[2]}});

  // Decode each source's queue from its own register and pick the one-hot
  // code by source, so that the parser's state read does not wait on the
  // queue select and its load. The decodes are kept nets, because synthesis
  // would otherwise fold them back behind the select. A confirmation's queue
  // comes from the far side of the block, from a capture register of its own.
  assign ir_select      = 32'(1) << ir_queue;
  assign setup_select   = 32'(1) << setup_pass.queue_id;
  assign confirm_select = 32'(1) << confirm_queue;

  assign head_select = (ir_select & {32{head_source[0]}})
                     | (setup_select & {32{head_source[1]}})
                     | (confirm_select & {32{head_source[2]}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ir_hold    <= 1'b0;
      setup_hold <= 1'b0;
    end else begin
      ir_hold    <= ir_waiting && !(ir_first && head_take);
      setup_hold <= setup_waiting && !head_take;
    end
  end

  // Release a held-back credit with each credit that placement returns, so
  // that placement's own hold on credits also limits the backlog after reset
  assign reserve_release = be_credit && reserve_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve      <= RESERVE_BITS'(CREDITS - START_CREDITS);
      reserve_left <= CREDITS > START_CREDITS;
    end else if (reserve_release) begin
      reserve      <= reserve - 1'b1;
      reserve_left <= reserve != RESERVE_BITS'(1);
    end
  end

  // Return credits, with the extra descriptors of the popped beat
  assign returned = {2'b00, credit_return} + (be_credit ? {1'b0, side_head} + 3'd1 : 3'd0)
                  + {2'b00, reserve_release};

  // Charge accepted beats and setups, and a beat's extra descriptors
  always_comb begin
    credits_next = credits;
    credits_next = credits_next - {7'd0, ir_valid_raw && ready_previous};
    credits_next = credits_next - {7'd0, setup_valid_raw && setup_ready_previous};
    credits_next = credits_next - {7'd0, credit_extra};
    credits_next = credits_next + {5'd0, returned};
  end

  // Test the credits left once a beat or setup that may be accepted at this
  // edge is counted. The count is compared with every offset it can take in
  // this cycle and the offset picks the compare, so that no carry chain sits
  // on the rx_ready path. Compare k holds credits > k - 6. The credit that
  // placement returns comes from the far side of the block, so it picks last.
  for (genvar offset = 0; offset < 11; offset++) begin : g_above
    assign credits_above[offset] = credits > $signed(8'(offset - 6));
  end

  assign charged    = {2'b00, ir_valid_raw && ready_previous} + {2'b00, setup_valid_raw && setup_ready_previous}
                    + {2'b00, credit_extra} + {2'b00, rx_ready || qs_ready};
  assign hold_index = {1'b0, charged} + 4'd6 - {3'b000, credit_return};
  assign pop_index  = hold_index - 4'd1 - {2'b00, side_head} - {3'b000, reserve_left};
  assign credits_ok = be_credit ? credits_above[pop_index] : credits_above[hold_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 8'(START_CREDITS);
    end else begin
      credits <= credits_next;
    end
  end

  // Remember the extra descriptors of each credited descriptor. The store is
  // a plain vector rather than an array, because Yosys would turn side_head
  // into a read address register and put the read back on the rx_ready path.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < SIDE_DEPTH; entry++) begin
      if (credit_push && (side_write == SIDE_BITS'(entry))) begin
        side_extra[2*entry +: 2] <= credit_push_extra;
      end
    end
  end

  assign side_read_next = side_read + SIDE_BITS'(be_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_write <= '0;
      side_read  <= '0;
    end else begin
      if (credit_push) begin
        side_write <= side_write + 1'b1;
      end
      side_read <= side_read_next;
    end
  end

  // Keep the entry to be popped next in a register, to hold the memory read
  // off the rx_ready path. An entry written at this edge passes straight in.
  always_ff @(posedge clk) begin
    if (credit_push && (side_write == side_read_next)) begin
      side_head <= credit_push_extra;
    end else begin
      side_head <= side_extra[2*side_read_next +: 2];
    end
  end

  // Open one source for the next cycle only when the parser takes the
  // waiting entry at the next edge, which frees the capture registers.
  // The take decision comes late, so every other term is gathered first.
  // A setup needs a credit like a beat, because it can push an abort into
  // placement's FIFO. A confirmation never pushes a descriptor, so it goes
  // without one. While a setup waits ahead of the setup capture register or
  // an entry waits behind it, only the setup port opens.
  assign open_allowed = rst_n && init_done;
  assign hold_inputs  = setup_ahead || (behind_setup && (ir_waiting || confirm_waiting));
  assign setup_offer  = qs_valid && !qs_ready && !setup_waiting;
  assign confirm_open = open_allowed && confirm_offer && !hold_inputs;
  assign setup_open   = open_allowed && !confirm_open && setup_offer && credits_ok;
  assign rx_open      = open_allowed && !confirm_open && !setup_offer && !hold_inputs && credits_ok;

  assign confirm_slot_next = take_next && confirm_open;
  assign qs_ready_next     = take_next && setup_open;
  assign rx_ready_next     = take_next && rx_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready     <= 1'b0;
      qs_ready     <= 1'b0;
      confirm_slot <= 1'b0;
    end else begin
      rx_ready     <= rx_ready_next;
      qs_ready     <= qs_ready_next;
      confirm_slot <= confirm_slot_next;
    end
  end

  // Report the beat not yet in the parser
  assign ahead_valid = ir_waiting;
  assign ahead_queue = ir_queue;

endmodule
