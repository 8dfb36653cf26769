// Command port

module ddp_cmd_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init_done,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         cmd_rsp_valid,
  input  logic         cmd_rsp_ready,
  output logic [63:0]  cmd_rsp_data,

  output logic         qs_valid,
  input  logic         qs_ready,
  output logic         qs_pending,
  output logic [4:0]   qs_queue,
  output logic [31:0]  qs_seq,
  output logic         qs_hdgst,
  output logic         qs_ddgst,
  output logic         qs_enable,

  output logic         sg_valid,
  input  logic         sg_ready,
  output logic [10:0]  sg_index,
  output logic [123:0] sg_word,

  output logic         cs_valid,
  input  logic         cs_ready,
  output logic [10:0]  cs_slot,
  output logic [10:0]  cs_head,
  output logic [23:0]  cs_length,
  output logic [3:0]   cs_generation,

  output logic         td_valid,
  input  logic         td_ready,
  output logic [10:0]  td_slot,
  input  logic         td_done,

  output logic         slot_mark,
  output logic         slot_mark_teardown,
  output logic [4:0]   slot_mark_queue,

  input  logic         ev_ig_valid,
  input  logic [63:0]  ev_ig_data,
  input  logic         ev_lookup_valid,
  input  logic [63:0]  ev_lookup_data,
  input  logic         ev_write_valid,
  input  logic [63:0]  ev_write_data,

  output logic [1:0]   cnt_event_dropped
);

  localparam logic [3:0] OP_QUEUE_SETUP = 4'd1;
  localparam logic [3:0] OP_SGE_WRITE = 4'd2;
  localparam logic [3:0] OP_COMMAND_SETUP = 4'd3;
  localparam logic [3:0] OP_TEARDOWN = 4'd4;

  localparam logic [3:0] KIND_TEARDOWN_DONE = 4'd1;
  localparam logic [3:0] KIND_REJECTED = 4'd2;
  localparam logic [3:0] KIND_RESET_DONE = 4'd6;

  localparam int DEPTH = 16;
  localparam int ITEMS = 4;

  // Capture the messages

  logic [127:0] slot_data [2];
  logic         valid_sampled;
  logic         ready_sampled;
  logic         arrived;
  logic         last_slot;
  logic         fill_slot;
  logic         head_slot;
  logic [1:0]   held;
  logic [1:0]   held_next;
  logic [1:0]   occupancy;
  logic         take;

  // Load cmd_data into a free slot whenever cmd_ready is high, because cmd_valid qualifies it only a cycle later
  assign arrived = valid_sampled & ready_sampled;
  assign fill_slot = last_slot ^ arrived;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         slot_clk;
    logic [127:0] stored;

    ddp_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (cmd_ready & (fill_slot == 1'(slot))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= cmd_data;
    end

    assign slot_data[slot] = stored;
  end

  assign occupancy = held + {1'b0, arrived};
  assign held_next = occupancy - {1'b0, take};

  // Sample cmd_valid with no reset, so that the port goes straight into a flop. ready_sampled is low after a reset and qualifies it.
  always_ff @(posedge clk) begin
    valid_sampled <= cmd_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_sampled <= 1'b0;
      last_slot <= 1'b0;
      head_slot <= 1'b0;
      held <= 2'd0;
    end else begin
      ready_sampled <= cmd_ready;
      last_slot <= fill_slot;
      head_slot <= head_slot ^ take;
      held <= held_next;
    end
  end

  // Decode each held message and pick the oldest

  logic [127:0] head_message;
  logic [1:0]   slot_reason [2];
  logic [3:0]   slot_kind [2];
  logic [1:0]   head_reason;
  logic [3:0]   head_kind;

  // Pick the rejection reason, 0 when the message is accepted
  function automatic logic [1:0] reason_of(input logic [3:0] operation, input logic cid_high,
                                           input logic [23:0] entry_length, input logic [23:0] setup_length);
    case (operation)
      OP_QUEUE_SETUP: return 2'd0;
      OP_SGE_WRITE: return (entry_length == 24'd0) ? 2'd3 : 2'd0;
      OP_COMMAND_SETUP: return cid_high ? 2'd2 : ((setup_length == 24'd0) ? 2'd3 : 2'd0);
      OP_TEARDOWN: return cid_high ? 2'd2 : 2'd0;
      default: return 2'd1;
    endcase
  endfunction

  // Decode both slots ahead of the head select, which fans out to every bit of the message
  for (genvar slot = 0; slot < 2; slot++) begin : g_decode
    assign slot_reason[slot] = reason_of(slot_data[slot][3:0], |slot_data[slot][24:19], slot_data[slot][51:28], slot_data[slot][59:36]);
    assign slot_kind[slot] = {slot_data[slot][3:0] == OP_TEARDOWN, slot_data[slot][3:0] == OP_COMMAND_SETUP,
                              slot_data[slot][3:0] == OP_SGE_WRITE, slot_data[slot][3:0] == OP_QUEUE_SETUP};
  end

  assign head_message = slot_data[head_slot];
  assign head_reason = slot_reason[head_slot];
  assign head_kind = slot_kind[head_slot];

  // Stage the decoded message

  logic [127:0] message;
  logic [23:0]  entry_length;
  logic         entry_first;
  logic [1:0]   reason;
  logic         is_queue_setup;
  logic         is_sge_write;
  logic         is_command_setup;
  logic         is_teardown;
  logic         is_rejected;
  logic         stage_clk;
  logic         setup_marked;
  logic         setup_released;

  // Clock the stage while a message is held, and load it as it is taken
  // take waits for the ready signals of three units across the block, too late for a clock gate, whose clock runs
  // about 240 ps ahead of its flops. The gate's own enable comes from the slot registers.
  ddp_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (occupancy != 2'd0),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (take) begin
      message <= head_message;
      entry_length <= head_message[51:28];
      entry_first <= head_message[15];
      reason <= head_reason;
      is_sge_write <= head_kind[1] & (head_reason == 2'd0);
      is_command_setup <= head_kind[2] & (head_reason == 2'd0);
      is_teardown <= head_kind[3] & (head_reason == 2'd0);
      is_rejected <= (head_reason != 2'd0);
    end
  end

  // Stage a marked queue setup as a message of no kind, so that it waits
  // for the teardown's answer. The flag runs on the free clock, since the
  // slots are empty by then.
  always_ff @(posedge clk) begin
    if (take) begin
      is_queue_setup <= head_kind[0] & !setup_marked;
    end else if (setup_released) begin
      is_queue_setup <= 1'b1;
    end
  end

  // Issue the staged message on its own channel

  logic staged;
  logic issued;
  logic answering;
  logic answered;
  logic own_accept;
  logic reset_done_pending;
  logic teardown_taken;
  logic teardown_taken_now;
  logic teardown_finished;

  assign issued = staged & ((is_queue_setup & qs_ready) | (is_sge_write & sg_ready) | (is_command_setup & cs_ready));
  assign teardown_taken_now = td_valid & td_ready;
  assign teardown_finished = staged & is_teardown & (teardown_taken | teardown_taken_now) & td_done;
  assign answered = answering & own_accept & !reset_done_pending;

  // Take the next message as the staged one is issued, but only a cycle after an answer, to keep the response queue off this path
  assign take = (occupancy != 2'd0) & (!staged | issued);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
      answering <= 1'b0;
      teardown_taken <= 1'b0;
    end else begin
      staged <= take | (staged & !issued & !answered);
      teardown_taken <= staged & is_teardown & (teardown_taken | teardown_taken_now);

      // Answer a rejected message at once and a teardown once its bursts are done
      if (take) begin
        answering <= (head_reason != 2'd0);
      end else begin
        answering <= (answering & !answered) | teardown_finished;
      end
    end
  end

  assign qs_valid = staged & is_queue_setup;
  assign qs_queue = message[8:4];
  assign qs_seq = message[63:32];
  assign qs_hdgst = message[9];
  assign qs_ddgst = message[10];
  assign qs_enable = message[11];

  assign cs_valid = staged & is_command_setup;
  assign cs_slot = {message[8:4], message[14:9]};
  assign cs_head = message[35:25];
  assign cs_length = message[59:36];
  assign cs_generation = message[18:15];

  assign td_valid = staged & is_teardown & !teardown_taken;
  assign td_slot = {message[8:4], message[14:9]};

  // Keep the running start offset

  logic [23:0] sge_length;
  logic [23:0] sge_start;
  logic [23:0] next_start;
  logic [11:0] start_low;
  logic        start_carry;
  logic [11:0] start_high;
  logic [12:0] low_sum;
  logic [11:0] high_sum;
  logic        sge_issued;
  logic        offset_clk;

  assign sge_length = message[51:28];
  assign sge_issued = sg_valid & sg_ready;

  // Hold the offset as two 12-bit halves with the carry between them still
  // pending, so that the add loop spans 12 bits. The carry is resolved only on
  // the way out. The adder reads its own copy of the entry length, since the
  // staged message fans out across the port.
  assign next_start = {start_high + {11'd0, start_carry}, start_low};
  assign sge_start = message[15] ? 24'd0 : next_start;
  assign low_sum = {1'b0, start_low} + {1'b0, entry_length[11:0]};
  assign high_sum = 12'(({start_high, start_carry} + {entry_length[23:12], start_carry}) >> 1);

  ddp_clock_gate u_offset_gate (
    .clk       (clk),
    .enable    (sge_issued | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  // Add from the stored offset and pick the first entry's own length after the adder
  always_ff @(posedge offset_clk) begin
    if (!rst_n) begin
      start_low <= 12'd0;
      start_carry <= 1'b0;
      start_high <= 12'd0;
    end else if (entry_first) begin
      start_low <= entry_length[11:0];
      start_carry <= 1'b0;
      start_high <= entry_length[23:12];
    end else begin
      start_low <= low_sum[11:0];
      start_carry <= low_sum[12];
      start_high <= high_sum;
    end
  end

  assign sg_valid = staged & is_sge_write;
  assign sg_index = message[14:4];
  assign sg_word = {message[127:64], sge_length, sge_start, message[27:17], message[16]};

  // Build the port's own response

  logic        own_valid;
  logic [63:0] own_data;
  logic        init_seen;
  logic        reset_done_pending_next;

  always_comb begin
    if (reset_done_pending) begin
      own_data = {32'd0, 7'd0, 16'd0, 5'd0, KIND_RESET_DONE};
    end else if (!is_rejected) begin
      own_data = {32'd0, 7'd0, message[24:9], message[8:4], KIND_TEARDOWN_DONE};
    end else if (reason == 2'd1) begin
      own_data = {message[31:0], 7'd1, 16'd0, 5'd0, KIND_REJECTED};
    end else begin
      own_data = {message[31:0], 5'd0, reason, message[24:9], message[8:4], KIND_REJECTED};
    end
  end

  assign own_valid = reset_done_pending | answering;

  // Send RESET_DONE once after each reset, when the table is clean
  assign reset_done_pending_next = (reset_done_pending & !own_accept) | (init_done & !init_seen);

  // Drive cmd_ready

  logic       teardown_arrived;
  logic [1:0] teardowns_open;
  logic [1:0] teardowns_open_next;
  logic       reset_hold;
  logic       reset_hold_next;
  logic       slot_free;
  logic       reset_answer_sent;
  logic       teardown_answer_sent;

  // A message that arrives in the cycle after a teardown waits in the second slot until the answer
  assign teardown_arrived = arrived & (slot_data[last_slot][3:0] == OP_TEARDOWN);
  assign teardowns_open_next = teardowns_open + {1'b0, teardown_arrived} - {1'b0, teardown_answer_sent};

  // Hold cmd_ready low until RESET_DONE has left the port
  assign reset_hold_next = reset_hold & !reset_answer_sent;

  // Keep a slot free for the message that may arrive at this edge
  assign slot_free = (held_next == 2'd0) | ((held_next == 2'd1) & !cmd_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_seen <= 1'b0;
      reset_done_pending <= 1'b0;
      reset_hold <= 1'b1;
      teardowns_open <= 2'd0;
      cmd_ready <= 1'b0;
    end else begin
      init_seen <= init_seen | init_done;
      reset_done_pending <= reset_done_pending_next;
      reset_hold <= reset_hold_next;
      teardowns_open <= teardowns_open_next;
      cmd_ready <= init_seen & !reset_hold_next & (teardowns_open_next == 2'd0) & slot_free;
    end
  end

  // Register the events

  logic [2:0]  event_valid;
  logic [63:0] event_data [3];
  logic [2:0]  event_arrival;
  logic [63:0] event_input [3];

  assign event_arrival = {ev_write_valid, ev_lookup_valid, ev_ig_valid};
  assign event_input[0] = ev_ig_data;
  assign event_input[1] = ev_lookup_data;
  assign event_input[2] = ev_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 3'd0;
    end else begin
      event_valid <= event_arrival;
    end
  end

  for (genvar source = 0; source < 3; source++) begin : g_event
    logic        event_clk;
    logic [63:0] stored;

    ddp_clock_gate u_event_gate (
      .clk       (clk),
      .enable    (event_arrival[source]),
      .scan_en   (scan_en),
      .gated_clk (event_clk)
    );

    always_ff @(posedge event_clk) begin
      stored <= event_input[source];
    end

    assign event_data[source] = stored;
  end

  // Admit items to the response queue

  logic [ITEMS-1:0] item_valid;
  logic [63:0]      item_data [ITEMS];
  logic [ITEMS-1:0] item_accept;
  logic [1:0]       item_rank [ITEMS];
  logic [2:0]       admitted;
  logic [4:0]       queue_free;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [ITEMS-1:0] room_above;
  logic             pop;
  logic             skid_valid;
  logic [1:0]       dropped;

  assign item_valid = {event_valid, own_valid};
  assign item_data[0] = own_data;
  assign item_data[1] = event_data[0];
  assign item_data[2] = event_data[1];
  assign item_data[3] = event_data[2];

  assign pop = (queue_free != 5'(DEPTH)) & !skid_valid;

  // Flag room for more than k items, counting the entry that pops in this cycle
  always_comb begin
    for (int k = 0; k < ITEMS; k++) begin
      room_above[k] = (queue_free > 5'(k)) | (pop & (queue_free == 5'(k)));
    end
  end

  // Admit the port's own response first, then the events in a fixed order.
  // Rank each item among the valid items before it, which needs only flops. An
  // item is admitted when its rank fits the room, since an item refused for
  // room leaves no room for any later one.
  always_comb begin
    logic [2:0] valid_before;
    valid_before = 3'd0;
    admitted = 3'd0;
    for (int item = 0; item < ITEMS; item++) begin
      item_rank[item] = valid_before[1:0];
      item_accept[item] = item_valid[item] & room_above[valid_before[1:0]];
      valid_before = valid_before + {2'd0, item_valid[item]};
      admitted = admitted + {2'd0, item_accept[item]};
    end
  end

  assign own_accept = item_accept[0];

  // Count events that found the queue full
  always_comb begin
    dropped = 2'd0;
    for (int item = 1; item < ITEMS; item++) begin
      dropped = dropped + {1'b0, item_valid[item] & !item_accept[item]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_free <= 5'(DEPTH);
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      cnt_event_dropped <= 2'd0;
    end else begin
      queue_free <= queue_free - {2'd0, admitted} + {4'd0, pop};
      write_pointer <= write_pointer + {1'b0, admitted};
      read_pointer <= read_pointer + {3'd0, pop};
      cnt_event_dropped <= dropped;
    end
  end

  // Store the queue entries

  // Entry i sits in bank i[1:0], so the items of one cycle land in different banks
  localparam int BANKS = 4;

  logic [63:0] entry_data [DEPTH];
  logic [63:0] bank_data [BANKS];
  logic [BANKS-1:0] bank_valid;
  logic [1:0]  bank_row [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [1:0] offset;

    // Step to the next row when the offset wraps past bank 3
    assign offset = 2'(bank) - write_pointer[1:0];
    assign bank_valid[bank] = ({1'b0, offset} < admitted);
    assign bank_row[bank] = write_pointer[3:2] + {1'b0, (offset > ~write_pointer[1:0])};

    // Pick by rank among the valid items, since a refused item's bank is not written
    always_comb begin
      bank_data[bank] = 64'd0;
      for (int item = 0; item < ITEMS; item++) begin
        bank_data[bank] = bank_data[bank] | ({64{item_valid[item] & (item_rank[item] == offset)}} & item_data[item]);
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] stored;

    ddp_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (bank_valid[entry % BANKS] & (bank_row[entry % BANKS] == 2'(entry / BANKS))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= bank_data[entry % BANKS];
    end

    assign entry_data[entry] = stored;
  end

  // Drive the two-entry output buffer

  logic [63:0] head;
  logic [63:0] skid_data;
  logic        output_load;
  logic        skid_load;
  logic        output_clk;
  logic        skid_clk;

  assign head = entry_data[read_pointer];
  assign output_load = (!cmd_rsp_valid | cmd_rsp_ready) & (skid_valid | pop);
  assign skid_load = pop & cmd_rsp_valid & !cmd_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_rsp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!cmd_rsp_valid | cmd_rsp_ready) begin
      cmd_rsp_valid <= skid_valid | pop;
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  ddp_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cmd_rsp_data <= skid_valid ? skid_data : head;
  end

  ddp_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= head;
  end

  // Watch for an answer at the port

  logic rsp_ready_sampled;
  logic reset_at_port;
  logic teardown_at_port;

  // Sample cmd_rsp_ready with no reset, since the flags beside it are low after a reset
  always_ff @(posedge clk) begin
    rsp_ready_sampled <= cmd_rsp_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_at_port <= 1'b0;
      teardown_at_port <= 1'b0;
    end else begin
      reset_at_port <= cmd_rsp_valid & (cmd_rsp_data[3:0] == KIND_RESET_DONE);
      teardown_at_port <= cmd_rsp_valid & ((cmd_rsp_data[3:0] == KIND_TEARDOWN_DONE) | ((cmd_rsp_data[3:0] == KIND_REJECTED) & (cmd_rsp_data[35:32] == OP_TEARDOWN)));
    end
  end

  assign reset_answer_sent = rsp_ready_sampled & reset_at_port;
  assign teardown_answer_sent = rsp_ready_sampled & teardown_at_port;

  // Mark each accepted setup and teardown for the walker at the edge after
  // its acceptance, so that its place in the stream does not depend on how
  // long it then waits here. A message that arrives behind an answer still
  // to enter the response queue (an unanswered teardown or a rejected
  // message) waits here for as long as cmd_rsp_ready stays low, and the
  // walker holds its queue's descriptors until the message's table write.
  // Such a message, and every one behind it, is marked only as it is taken.
  logic       slot_arrived;
  logic       reject_arrived;
  logic [1:0] rejects_open;
  logic       arrive_behind;
  logic [1:0] slot_behind;
  logic [1:0] slot_held;
  logic       mark_release;

  assign slot_arrived = arrived & (slot_kind[last_slot][2] | slot_kind[last_slot][3]) & (slot_reason[last_slot] == 2'd0);
  assign reject_arrived = arrived & (slot_reason[last_slot] != 2'd0);
  assign arrive_behind = (teardowns_open != 2'd0) | (rejects_open != 2'd0) | (slot_behind != 2'd0);

  // Release a held mark from its flag alone, because the slot decode is too
  // slow for the mark's select. A message that arrives behind an answer is
  // never taken in its arrival cycle, since the message that waits for the
  // answer is then still staged or in the other slot.
  assign mark_release = take & slot_held[head_slot];

  // Count the rejected messages still to be answered, and flag the messages behind them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rejects_open <= 2'd0;
      slot_behind <= 2'd0;
      slot_held <= 2'd0;
      slot_mark <= 1'b0;
    end else begin
      rejects_open <= rejects_open + {1'b0, reject_arrived} - {1'b0, answered & is_rejected};
      for (int slot = 0; slot < 2; slot++) begin
        slot_behind[slot] <= (slot_behind[slot] | (arrived & arrive_behind & (last_slot == 1'(slot))))
                             & !(take & (head_slot == 1'(slot)));
        slot_held[slot] <= (slot_held[slot] | (slot_arrived & arrive_behind & (last_slot == 1'(slot))))
                           & !(take & (head_slot == 1'(slot)));
      end
      slot_mark <= (slot_arrived & !arrive_behind) | mark_release;
    end
  end

  always_ff @(posedge clk) begin
    slot_mark_teardown <= mark_release ? head_kind[3] : slot_kind[last_slot][3];
    slot_mark_queue <= mark_release ? head_message[8:4] : slot_data[last_slot][8:4];
  end

  // Flag a queue setup ahead of the stream

  logic setup_behind;
  logic setup_behind_next;

  // Mark a queue setup that arrives while a teardown is unanswered. It can
  // only be the one message taken behind that teardown, and it stays marked
  // until the answer has left on cmd_rsp_.
  assign setup_behind_next = (setup_behind & !teardown_answer_sent)
                           | (arrived & slot_kind[last_slot][0] & (teardowns_open != 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_behind <= 1'b0;
    end else begin
      setup_behind <= setup_behind_next;
    end
  end

  // Stage the marked setup with no kind until the answer. Any setup taken
  // while the mark is up is that one, and it is staged by the answer,
  // because it is taken a cycle after the answer enters the response queue
  // and the answer needs two more cycles to reach cmd_rsp_.
  assign setup_marked = setup_behind & !teardown_answer_sent;
  assign setup_released = setup_behind & teardown_answer_sent;

  // Raise qs_pending from the cycle after a setup's acceptance, or after the
  // answer ahead of a marked one, until the setup is offered on qs_. Ingress
  // holds back the stream and confirmations meanwhile, so that none accepted
  // after that point overtakes the setup. The flag comes from registers
  // alone, away from take. A setup that waits behind an answer raises no
  // flag, and holds the stream only from its offer on qs_.
  assign qs_pending = (!setup_behind & ((arrived & slot_kind[last_slot][0] & !arrive_behind)
                                      | ((held == 2'd2) & ((slot_kind[0][0] & !slot_behind[0]) | (slot_kind[1][0] & !slot_behind[1])))
                                      | ((held == 2'd1) & slot_kind[head_slot][0] & !slot_behind[head_slot])))
                    | (setup_behind & teardown_answer_sent);

endmodule
