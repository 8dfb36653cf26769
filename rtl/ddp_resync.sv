// Resync request and confirmation ports

module ddp_resync
  import ddp_ingress_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        rsy_req_valid,
  input  logic        rsy_req_ready,
  output logic [63:0] rsy_req_data,

  input  logic        rsy_cfm_valid,
  output logic        rsy_cfm_ready,
  input  logic [39:0] rsy_cfm_data,

  input  logic        confirm_slot,
  output logic        confirm_offer,
  output logic        confirm_waiting,
  output pass_t       confirm_pass,
  output logic [4:0]  confirm_queue,
  input  logic        confirm_taken,

  input  logic        request_push,
  input  logic [4:0]  request_queue,
  input  logic [31:0] request_seq,

  output logic        cnt_resync_request
);

  logic        confirm_valid_raw;
  logic        confirm_ready_previous;
  logic        confirm_hold;
  logic [37:0] confirm_data;
  logic        confirm_gated_clk;

  logic [31:0] queue_seq [32];
  logic [31:0] queue_waiting;
  logic [4:0]  order [32];
  logic [5:0]  order_write;
  logic [5:0]  order_read;
  logic [5:0]  order_read_next;
  logic [4:0]  order_head;
  logic        order_push;
  logic        request_pop;
  logic [36:0] request_head;

  logic        out_valid;
  logic [36:0] out_data;
  logic        spare_valid;
  logic [36:0] spare_data;
  logic        out_transfer;
  logic        out_load;
  logic        spare_load;
  logic        out_gated_clk;
  logic        spare_gated_clk;

  // Accept a confirmation only in the slot that ingress leaves free
  assign rsy_cfm_ready = confirm_slot;

  ddp_clock_gate u_confirm_gate (
    .clk       (clk),
    .enable    (confirm_slot),
    .scan_en   (scan_en),
    .gated_clk (confirm_gated_clk)
  );

  // Capture the queue twice, so that the input stage decodes it from a
  // register of its own, away from the other loads of the confirmation
  always_ff @(posedge confirm_gated_clk) begin
    confirm_data  <= rsy_cfm_data[37:0];
    confirm_queue <= rsy_cfm_data[36:32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      confirm_valid_raw      <= 1'b0;
      confirm_ready_previous <= 1'b0;
      confirm_hold           <= 1'b0;
    end else begin
      confirm_valid_raw      <= rsy_cfm_valid;
      confirm_ready_previous <= confirm_slot;
      confirm_hold           <= confirm_waiting && !confirm_taken;
    end
  end

  assign confirm_waiting = (confirm_valid_raw && confirm_ready_previous) || confirm_hold;
  assign confirm_offer   = confirm_valid_raw && !confirm_ready_previous && !confirm_waiting && !confirm_slot;

  always_comb begin
    confirm_pass       = '0;
    confirm_pass.kind  = KIND_CONFIRM;
    confirm_pass.queue_id = confirm_data[36:32];
    confirm_pass.seq   = confirm_data[31:0];
    confirm_pass.flags = {2'b00, confirm_data[37]};
  end

  // Keep one request per queue, the latest candidate, so that a held-back
  // rsy_req_ never stops a hunt. A queue joins the order list only when it
  // has no request waiting, since a newer candidate takes its older place.
  assign request_head = {order_head, queue_seq[order_head]};
  assign request_pop  = (order_write != order_read) && !spare_valid;
  assign order_push   = request_push && !(queue_waiting[request_queue] && !(request_pop && (order_head == request_queue)));

  for (genvar queue = 0; queue < 32; queue++) begin : g_queue
    logic        seq_gated_clk;
    logic [31:0] stored;
    logic        waiting;

    ddp_clock_gate u_seq_gate (
      .clk       (clk),
      .enable    (request_push && (request_queue == 5'(queue))),
      .scan_en   (scan_en),
      .gated_clk (seq_gated_clk)
    );

    always_ff @(posedge seq_gated_clk) begin
      stored <= request_seq;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting <= 1'b0;
      end else if (request_push && (request_queue == 5'(queue))) begin
        waiting <= 1'b1;
      end else if (request_pop && (order_head == 5'(queue))) begin
        waiting <= 1'b0;
      end
    end

    assign queue_seq[queue] = stored;
    assign queue_waiting[queue] = waiting;
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order[order_write[4:0]] <= request_queue;
    end
  end

  // Count the list by its pointers, whose top bits tell a full list from an
  // empty one, so that no adder follows the push decision
  assign order_read_next = order_read + {5'd0, request_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= 6'd0;
      order_read  <= 6'd0;
    end else begin
      if (order_push) begin
        order_write <= order_write + 6'd1;
      end
      order_read <= order_read_next;
    end
  end

  // Keep the queue at the head of the list in a register, to hold the list
  // read off the pop and push decisions. A queue written at this edge into
  // the head place passes straight in.
  always_ff @(posedge clk) begin
    if (order_push && (order_write[4:0] == order_read_next[4:0])) begin
      order_head <= request_queue;
    end else begin
      order_head <= order[order_read_next[4:0]];
    end
  end

  // Two-entry output buffer, enables driven by rsy_req_ready
  assign out_transfer = out_valid && rsy_req_ready;
  assign out_load     = (out_transfer || !out_valid) && (spare_valid || request_pop);
  assign spare_load   = !(out_transfer || !out_valid) && request_pop;

  ddp_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_gated_clk)
  );

  ddp_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    out_data <= spare_valid ? spare_data : request_head;
  end

  always_ff @(posedge spare_gated_clk) begin
    spare_data <= request_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid          <= 1'b0;
      spare_valid        <= 1'b0;
      cnt_resync_request <= 1'b0;
    end else begin
      if (out_transfer || !out_valid) begin
        out_valid   <= spare_valid || request_pop;
        spare_valid <= 1'b0;
      end else if (request_pop) begin
        spare_valid <= 1'b1;
      end
      cnt_resync_request <= out_transfer;
    end
  end

  assign rsy_req_valid = out_valid;
  assign rsy_req_data  = {27'd0, out_data};

endmodule
