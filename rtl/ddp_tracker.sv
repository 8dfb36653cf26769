// Write tracker

module ddp_tracker #(
  parameter int ENTRIES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_done,

  input  logic        alloc,
  input  logic [10:0] alloc_slot,
  input  logic [3:0]  alloc_generation,
  input  logic [31:0] alloc_addr,
  output logic [6:0]  alloc_id,
  output logic [7:0]  free_count,

  input  logic        sent,
  input  logic [6:0]  sent_id,

  input  logic        open_valid,
  input  logic [10:0] open_slot,
  output logic        open_torn_down,

  input  logic        pending_valid,
  input  logic [10:0] pending_slot,
  input  logic        td_check,
  input  logic [10:0] td_check_slot,
  output logic        td_slot_busy,

  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [6:0]  axi_bid,
  input  logic [1:0]  axi_bresp,

  output logic        ev_write_valid,
  output logic [63:0] ev_write_data,
  output logic        cnt_write_error
);

  localparam int GROUP = 8;
  localparam int GROUPS = (ENTRIES + GROUP - 1) / GROUP;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_sent;
  logic [10:0]        entry_slot [ENTRIES];
  logic [3:0]         entry_generation [ENTRIES];
  logic [31:0]        entry_addr [ENTRIES];

  logic               write_pending;
  logic [ENTRIES-1:0] write_select;
  logic [10:0]        write_slot;
  logic [3:0]         write_generation;
  logic [31:0]        write_addr;
  logic [7:0]         free_total;

  logic [ENTRIES-1:0] free_now;
  logic [GROUPS-1:0]  group_free;
  logic [GROUPS-1:0]  group_before;
  logic [ENTRIES-1:0] first_free;
  logic [6:0]         first_id;
  logic [ENTRIES-1:0] offer_select;
  logic [6:0]         offer_id;
  logic               offer_valid;
  logic               take_spare;
  logic [ENTRIES-1:0] held_select;
  logic [6:0]         held_id;
  logic               held_valid;
  logic [ENTRIES-1:0] spare_select;
  logic [6:0]         spare_id;
  logic               spare_valid;

  logic               sent_q;
  logic [6:0]         sent_id_q;
  logic               response_valid;
  logic [6:0]         response_id;
  logic [1:0]         response_code;
  logic [ENTRIES-1:0] response_select;
  logic [ENTRIES-1:0] response_hit;
  logic               response_known;
  logic [ENTRIES-1:0] event_select;
  logic               event_known;
  logic [1:0]         event_code;
  logic [10:0]        event_slot;
  logic [3:0]         event_generation;
  logic [31:0]        event_addr;
  logic               event_clk;

  logic               check_active;
  logic [10:0]        check_slot;
  logic [ENTRIES+1:0] check_match;

  // The entry on offer was free a cycle ago and stays free until taken. The
  // next one is searched a cycle ahead, so the search ends in registers.
  assign take_spare = write_pending | ~held_valid;
  assign offer_select = take_spare ? spare_select : held_select;
  assign offer_id = take_spare ? spare_id : held_id;
  assign offer_valid = take_spare ? spare_valid : held_valid;
  assign alloc_id = offer_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      held_valid <= offer_valid;
      spare_valid <= |first_free;
    end
  end

  always_ff @(posedge clk) begin
    held_select <= offer_select;
    held_id <= offer_id;
    spare_select <= first_free;
    spare_id <= first_id;
  end

  // Find the lowest free entry besides the offer. write_select always equals
  // held_select, since both load the offer, so the entry being written is
  // masked as the held one, and the offer mux stays out of the search.
  logic [ENTRIES-1:0] held_mask;
  logic [ENTRIES-1:0] spare_mask;
  logic [ENTRIES-1:0] local_first;
  logic [GROUPS-1:0]  group_first;
  logic [2:0]         local_id [GROUPS];

  assign held_mask = {ENTRIES{write_pending | held_valid}} & held_select;
  assign spare_mask = {ENTRIES{take_spare & spare_valid}} & spare_select;
  assign free_now = ~entry_valid & ~held_mask & ~spare_mask;

  // Search each group of 8 and the groups in parallel, then combine
  always_comb begin
    group_free = '0;
    for (int g = 0; g < GROUPS; g++) begin
      local_id[g] = '0;
      for (int i = g * GROUP; i < (g + 1) * GROUP && i < ENTRIES; i++) begin
        group_free[g] = group_free[g] | free_now[i];
        local_first[i] = free_now[i] & ~|(free_now & ENTRIES'((ENTRIES'(1) << i) - (ENTRIES'(1) << (g * GROUP))));
        local_id[g] = local_id[g] | (local_first[i] ? 3'(i - g * GROUP) : 3'd0);
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_before[g] = |(group_free & GROUPS'((1 << g) - 1));
      group_first[g] = group_free[g] & ~group_before[g];
    end
  end

  always_comb begin
    first_id = '0;
    for (int g = 0; g < GROUPS; g++) begin
      first_id = first_id | (group_first[g] ? {4'(g), local_id[g]} : 7'd0);
      for (int i = g * GROUP; i < (g + 1) * GROUP && i < ENTRIES; i++) begin
        first_free[i] = local_first[i] & group_first[g];
      end
    end
  end

  assign free_count = free_total - {7'd0, write_pending};

  // Write the entry a cycle after allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    write_select <= offer_select;
    write_slot <= alloc_slot;
    write_generation <= alloc_generation;
    write_addr <= alloc_addr;
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [10:0] slot;
    logic [3:0]  generation;
    logic [31:0] addr;

    ddp_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_pending & write_select[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot <= write_slot;
      generation <= write_generation;
      addr <= write_addr;
    end

    assign entry_slot[e] = slot;
    assign entry_generation[e] = generation;
    assign entry_addr[e] = addr;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_sent[e] <= 1'b0;
      end else if (write_pending & write_select[e]) begin
        entry_valid[e] <= 1'b1;
        entry_sent[e] <= 1'b0;
      end else if (response_hit[e]) begin
        entry_valid[e] <= 1'b0;
        entry_sent[e] <= 1'b0;
      end else if (sent_q & (sent_id_q == 7'(e))) begin
        entry_sent[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_total <= 8'(ENTRIES);
    end else begin
      free_total <= free_total - {7'd0, write_pending} + {7'd0, response_known};
    end
  end

  // Register handshakes and responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
      axi_bready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      sent_q <= sent;
      axi_bready <= init_done;
      response_valid <= axi_bvalid & axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    sent_id_q <= sent_id;
    response_id <= axi_bid;
    response_code <= axi_bresp;
  end

  // An ID counts only after its address handshake, so a stray response is ignored
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      response_select[i] = response_id == 7'(i);
    end
    response_hit = {ENTRIES{response_valid}} & response_select & entry_valid & entry_sent;
  end

  assign response_known = |response_hit;

  // Read the answered entry a cycle after the response, through the registered
  // match, because the decoded ID spread over every entry's 47 bits does not
  // fit in the response cycle. The freed entry is rewritten three cycles later
  // at the earliest, so the read still finds its fields.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_known <= 1'b0;
    end else begin
      event_known <= response_known;
    end
  end

  always_ff @(posedge clk) begin
    event_select <= response_hit;
    event_code <= response_code;
  end

  always_comb begin
    event_slot = '0;
    event_generation = '0;
    event_addr = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      event_slot = event_slot | (event_select[i] ? entry_slot[i] : 11'd0);
      event_generation = event_generation | (event_select[i] ? entry_generation[i] : 4'd0);
      event_addr = event_addr | (event_select[i] ? entry_addr[i] : 32'd0);
    end
  end

  // Raise WRITE_ERROR
  ddp_clock_gate u_gate_event (
    .clk       (clk),
    .enable    (event_known),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  always_ff @(posedge event_clk) begin
    ev_write_data <= {event_addr, 5'd0, event_code, 6'd0, event_generation, event_slot[5:0],
                      event_slot[10:6], 4'd4};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_write_valid <= 1'b0;
      cnt_write_error <= 1'b0;
    end else begin
      ev_write_valid <= event_known & (event_code != 2'd0);
      cnt_write_error <= event_known & (event_code != 2'd0);
    end
  end

  // Compare the teardown slot with every entry. The slot is registered before
  // the compare and the matches after it, so the compare has a whole cycle.
  always_ff @(posedge clk) begin
    check_slot <= td_check_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_active <= 1'b0;
      check_match <= '0;
      td_slot_busy <= 1'b0;
      open_torn_down <= 1'b0;
    end else begin
      check_active <= td_check;
      for (int i = 0; i < ENTRIES; i++) begin
        check_match[i] <= entry_valid[i] & ~response_hit[i] & (entry_slot[i] == check_slot);
      end
      check_match[ENTRIES] <= write_pending & (write_slot == check_slot);
      check_match[ENTRIES+1] <= pending_valid & (pending_slot == check_slot);
      td_slot_busy <= |check_match;
      open_torn_down <= check_active & open_valid & (open_slot == check_slot);
    end
  end

endmodule
