// Register ring node

module ddp_ring_stop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic [3:0]  ring_id,

  output logic        access_request,
  output logic [11:0] access_address,
  output logic        access_write,
  output logic [31:0] access_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_answer,
  input  logic        core_ready
);

  localparam logic [1:0] TYPE_READ = 2'd1;
  localparam logic [1:0] TYPE_WRITE = 2'd2;
  localparam logic [1:0] TYPE_RESPONSE = 2'd3;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_RESET = 2'd1;
  localparam logic [1:0] STATUS_UNMAPPED = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    COLLECT,
    HOLD,
    WAIT
  } state_t;

  // Register the input words and strap

  logic        word_valid;
  logic [31:0] word;
  logic [3:0]  node_id;
  logic        second_word;
  logic        passing;
  logic        header;
  logic        own_header;
  logic        forward;

  // Track the packet framing through a ring reset too, so that a packet cut by the reset is never read from its data word
  always_ff @(posedge clk) begin
    word_valid <= ring_in_valid;
    word <= ring_in_data;
    second_word <= word_valid & !second_word;
    node_id <= ring_id;
  end

  // Take requests for this node off the ring, and pass a data word on only behind its header
  assign header = word_valid & !second_word;
  assign own_header = header & (word[31:28] == node_id) & ((word[27:26] == TYPE_READ) | (word[27:26] == TYPE_WRITE));
  assign forward = (header & !own_header) | (word_valid & second_word & passing);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passing <= 1'b0;
    end else begin
      passing <= header & !own_header;
    end
  end

  // Check the register map

  logic mapped;

  always_comb begin
    mapped = (word[11:0] == 12'h000) | (word[11:0] == 12'h004) | (word[11:0] == 12'h008);
    if ((word[11:6] == 6'b000100) & (word[1:0] == 2'd0) & (word[5:2] <= 4'd10)) begin
      mapped = 1'b1;
    end
  end

  // Synchronize the core's signals

  logic acknowledge_synced;
  logic ready_synced;

  ddp_sync u_acknowledge_sync (
    .clk      (clk),
    .async_in (access_acknowledge),
    .sync_out (acknowledge_synced)
  );

  ddp_sync u_ready_sync (
    .clk      (clk),
    .async_in (core_ready),
    .sync_out (ready_synced)
  );

  // Sequence the access

  state_t     state;
  logic       response_pending;
  logic       busy;
  logic       start_access;
  logic       answer_now;
  logic       answer_late;
  logic       answer_core;
  logic       answer_reset;
  logic [1:0] status;
  logic [1:0] settle;
  logic       settled;

  assign busy = (state != IDLE) | response_pending;
  assign start_access = own_header & !busy & ready_synced & mapped;
  assign answer_now = own_header & !busy & !(ready_synced & mapped);
  assign answer_core = (state == WAIT) & acknowledge_synced;
  assign answer_reset = ((state == HOLD) | (state == WAIT)) & !ready_synced & !answer_core;
  assign answer_late = answer_core | answer_reset;
  assign status = answer_now ? (ready_synced ? STATUS_UNMAPPED : STATUS_RESET) : (answer_core ? STATUS_DONE : STATUS_RESET);

  // Hold off new requests after a ring reset, because the core may still acknowledge the lost one
  assign settled = (settle == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      access_request <= 1'b0;
      settle <= 2'd0;
    end else begin
      settle <= settle + {1'b0, !settled};
      case (state)
        IDLE: begin
          if (start_access) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          state <= HOLD;
        end
        HOLD: begin
          if (!ready_synced) begin
            state <= IDLE;
          end else if (!acknowledge_synced & settled) begin
            access_request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (answer_late) begin
            access_request <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the request words while the request crosses

  logic address_clk;
  logic data_clk;

  ddp_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (start_access),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    access_address <= word[11:0];
    access_write <= (word[27:26] == TYPE_WRITE);
  end

  ddp_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (state == COLLECT),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    access_data <= word;
  end

  // Load the response words

  logic        response_sending;
  logic        response_load;
  logic        response_clk;
  logic [31:0] response_header;
  logic [31:0] response_data;
  logic [11:0] response_address;
  logic        response_start;

  assign response_load = answer_now | answer_late;
  assign response_address = answer_now ? word[11:0] : access_address;

  ddp_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_load),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_header <= {node_id, TYPE_RESPONSE, status, 12'd0, response_address};
    response_data <= answer_core ? access_answer : 32'd0;
  end

  // Insert the response into two free slots. The second slot is known free only from
  // ring_in_valid itself, so that input also steers the output valid.
  assign response_start = response_pending & !response_sending & !forward & (!ring_in_valid | own_header);

  // Keep the output quiet from the first edge of a ring reset, even behind a
  // response header that has left. At power-up response_sending is random at
  // that edge, so it cannot decide whether a data word is owed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_pending <= 1'b0;
      response_sending <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      response_pending <= (response_pending & !response_sending) | response_load;
      response_sending <= response_start;
      ring_out_valid <= forward | response_start | response_sending;
    end
  end

  always_ff @(posedge clk) begin
    if (response_sending) begin
      ring_out_data <= response_data;
    end else if (forward) begin
      ring_out_data <= word;
    end else begin
      ring_out_data <= response_header;
    end
  end

endmodule
