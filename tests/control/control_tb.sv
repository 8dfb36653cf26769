// Control units testbench

`timescale 1ns / 1ps

module control_tb;

  localparam logic [3:0] NODE = 4'd5;
  localparam int INIT_CYCLES = 2048;

  localparam logic [3:0] OP_QUEUE_SETUP = 4'd1;
  localparam logic [3:0] OP_SGE_WRITE = 4'd2;
  localparam logic [3:0] OP_COMMAND_SETUP = 4'd3;
  localparam logic [3:0] OP_TEARDOWN = 4'd4;

  localparam logic [3:0] KIND_TEARDOWN_DONE = 4'd1;
  localparam logic [3:0] KIND_REJECTED = 4'd2;
  localparam logic [3:0] KIND_DATA_DIGEST_ERROR = 4'd3;
  localparam logic [3:0] KIND_WRITE_ERROR = 4'd4;
  localparam logic [3:0] KIND_NOT_PLACED = 4'd5;
  localparam logic [3:0] KIND_RESET_DONE = 4'd6;

  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_WRITE = 2'd2;
  localparam logic [1:0] RING_RESPONSE = 2'd3;

  // Clocks and resets

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.4265 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  // Ports

  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = 128'd0;
  logic         cmd_rsp_valid;
  logic         cmd_rsp_ready = 1'b1;
  logic [63:0]  cmd_rsp_data;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = 32'd0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         rx_ready;
  logic         axi_awvalid;
  logic [63:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [6:0]   axi_awid;
  logic         axi_wvalid;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bready;
  logic         rsy_req_valid;
  logic [63:0]  rsy_req_data;
  logic         rsy_cfm_ready;
  logic [15:0]  scan_out;

  sikkim_ddp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_valid       (1'b0),
    .rx_ready       (rx_ready),
    .rx_data        (256'd0),
    .rx_queue       (5'd0),
    .rx_bytes       (6'd0),
    .rx_seq         (32'd0),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (1'b1),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awid       (axi_awid),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'b1),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (1'b0),
    .axi_bready     (axi_bready),
    .axi_bid        (7'd0),
    .axi_bresp      (2'd0),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_rsp_valid  (cmd_rsp_valid),
    .cmd_rsp_ready  (cmd_rsp_ready),
    .cmd_rsp_data   (cmd_rsp_data),
    .rsy_req_valid  (rsy_req_valid),
    .rsy_req_ready  (1'b1),
    .rsy_req_data   (rsy_req_data),
    .rsy_cfm_valid  (1'b0),
    .rsy_cfm_ready  (rsy_cfm_ready),
    .rsy_cfm_data   (40'd0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_id        (NODE),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Result bookkeeping

  int errors = 0;
  int checks = 0;

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $realtime, what);
    end
  endfunction

  // Core side monitors

  logic [63:0]  responses [$];
  logic [127:0] accepted [$];
  int           accepted_cycles [$];
  logic [40:0]  qs_log [$];
  logic [134:0] sg_log [$];
  logic [49:0]  cs_log [$];
  logic [10:0]  td_log [$];
  int           teardown_cycles [$];
  int           core_cycle = 0;
  bit           reset_done_seen = 1'b0;
  bit           core_reset_seen = 1'b0;
  bit           core_reset_low = 1'b0;
  bit           ring_reset_seen = 1'b0;
  int           ring_reset_edges = 0;
  int           ring_reset_cycle = -1;
  bit           ring_reset_active = 1'b0;
  bit           setups_pending [$];
  int           setups_held = 0;
  int           rejects_unseen = 0;
  int           loose_last = -1;
  int           reset_base = 0;
  int           passed [5];
  bit           loose = 1'b0;
  bit           qs_held = 1'b0;
  bit           core_rst_previous = 1'b0;

  // Sort a message by the channel it leaves the port on, 4 for a REJECTED answer
  function automatic int route_of(input logic [127:0] message);
    case (message[3:0])
      OP_QUEUE_SETUP: return 0;
      OP_SGE_WRITE: return (message[51:28] == 24'd0) ? 4 : 1;
      OP_COMMAND_SETUP: return (message[24:19] != 6'd0 || message[59:36] == 24'd0) ? 4 : 2;
      OP_TEARDOWN: return (message[24:19] != 6'd0) ? 4 : 3;
      default: return 4;
    endcase
  endfunction

  // Tell whether every message accepted since the reset up to index last has left the port
  function automatic bit passed_on(input int last);
    int count [5];
    for (int route = 0; route < 5; route++) begin
      count[route] = 0;
    end
    for (int i = reset_base; i <= last; i++) begin
      count[route_of(accepted[i])]++;
    end
    for (int route = 0; route < 5; route++) begin
      if (count[route] > passed[route]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    // Start checking one cycle after the first reset
    if (core_reset_low) begin
      core_reset_seen = 1'b1;
    end
    if (core_reset_seen) begin
      check(cmd_ready !== 1'b1 || reset_done_seen, "cmd_ready high before RESET_DONE left the port");
    end
    // Void a pending teardown on a core reset
    if (!dut.core_rst_n) begin
      teardown_cycles.delete();
      core_reset_low = 1'b1;
      reset_done_seen = 1'b0;
    end

    // Hold qs_pending from each queue setup's acceptance, or from the answer
    // of the teardown ahead of it, until the setup is offered on qs_. A setup
    // behind a rejected message may wait for its answer to enter the response
    // queue, which is not seen here, and then holds the stream only from its
    // offer, so qs_pending is free while it is the oldest.
    if (dut.qs_valid && !qs_held) begin
      check(setups_pending.size() > 0, "a queue setup behind a teardown was offered on qs_ before the answer");
      if (setups_pending.size() > 0) begin
        void'(setups_pending.pop_front());
      end
      passed[0]++;
    end
    qs_held = dut.qs_valid && !dut.qs_ready;
    if (!dut.core_rst_n) begin
      setups_pending.delete();
      setups_held = 0;
      qs_held = 1'b0;
      rejects_unseen = 0;
      loose_last = -1;
      reset_base = accepted.size();
      for (int route = 0; route < 5; route++) begin
        passed[route] = 0;
      end
    end else if (core_rst_previous) begin
      if (setups_pending.size() == 0 || !setups_pending[0]) begin
        check(dut.qs_pending === (setups_pending.size() > 0),
              $sformatf("qs_pending is %b with %0d queue setups in place and not offered on qs_", dut.qs_pending, setups_pending.size()));
      end
    end
    core_rst_previous = dut.core_rst_n;

    // Check for unknown control outputs in a four-state simulator
    if (core_reset_seen) begin
      check((^{cmd_ready, cmd_rsp_valid, dut.qs_valid, dut.sg_valid, dut.cs_valid, dut.td_valid, dut.cnt_event_dropped}) !== 1'bx,
            $sformatf("unknown control output in the core domain: %b", {cmd_ready, cmd_rsp_valid, dut.qs_valid, dut.sg_valid, dut.cs_valid, dut.td_valid, dut.cnt_event_dropped}));
      check(!cmd_rsp_valid || (^cmd_rsp_data) !== 1'bx, "unknown response data");
    end

    if (cmd_rsp_valid && cmd_rsp_ready) begin
      responses.push_back(cmd_rsp_data);
      if (cmd_rsp_data[3:0] == KIND_REJECTED && rejects_unseen > 0) begin
        rejects_unseen--;
        passed[4]++;
      end
      if (cmd_rsp_data[3:0] == KIND_RESET_DONE) begin
        reset_done_seen = 1'b1;
      end
      if (cmd_rsp_data[3:0] == KIND_TEARDOWN_DONE || (cmd_rsp_data[3:0] == KIND_REJECTED && cmd_rsp_data[35:32] == OP_TEARDOWN)) begin
        check(teardown_cycles.size() > 0, "a teardown answer without a teardown");
        if (teardown_cycles.size() > 0) begin
          void'(teardown_cycles.pop_front());
        end
        if (teardown_cycles.size() == 0) begin
          repeat (setups_held) setups_pending.push_back(1'b0);
          setups_held = 0;
        end
      end
    end

    if (cmd_valid && cmd_ready) begin
      // Only the cycle right after a teardown may bring a message, which then waits for the answer
      check(teardown_cycles.size() == 0 || (teardown_cycles.size() == 1 && teardown_cycles[0] == core_cycle - 1),
            "a message was accepted while a teardown was waiting for its answer");
      check(dut.init_done === 1'b1, "a message was accepted before initialization ended");
      accepted.push_back(cmd_data);
      accepted_cycles.push_back(core_cycle);

      // Follow the messages that may wait behind a REJECTED answer
      loose = rejects_unseen > 0 || (loose_last >= reset_base && !passed_on(loose_last));
      if (loose) begin
        loose_last = accepted.size() - 1;
      end
      if (route_of(cmd_data) == 4) begin
        rejects_unseen++;
      end

      if (cmd_data[3:0] == OP_TEARDOWN) begin
        teardown_cycles.push_back(core_cycle);
      end
      if (cmd_data[3:0] == OP_QUEUE_SETUP && teardown_cycles.size() > 0) begin
        setups_held++;
      end else if (cmd_data[3:0] == OP_QUEUE_SETUP) begin
        setups_pending.push_back(loose);
      end
    end

    if (dut.qs_valid && dut.qs_ready) begin
      qs_log.push_back({dut.qs_queue, dut.qs_enable, dut.qs_ddgst, dut.qs_hdgst, dut.qs_seq});
    end
    if (dut.sg_valid && dut.sg_ready) begin
      sg_log.push_back({dut.sg_index, dut.sg_word});
      passed[1]++;
    end
    if (dut.cs_valid && dut.cs_ready) begin
      cs_log.push_back({dut.cs_slot, dut.cs_head, dut.cs_length, dut.cs_generation});
      passed[2]++;
    end
    if (dut.td_valid && dut.td_ready) begin
      passed[3]++;
      td_log.push_back(dut.td_slot);
    end
    core_cycle++;
  end

  // Random back-pressure on the placement and ingress channels

  int ready_percent = 100;

  always @(negedge clk) begin
    dut.u_placement.drive_sg_ready = ($urandom_range(99) < ready_percent);
    dut.u_placement.drive_cs_ready = ($urandom_range(99) < ready_percent);
    dut.u_ingress.drive_qs_ready = ($urandom_range(99) < ready_percent);
  end

  // Command driver

  task automatic send(input logic [127:0] message);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_data = message;
    while (!cmd_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_data = 128'd0;
  endtask

  // Offer the messages of stream_messages back to back, moving on at each transfer
  logic [127:0] stream_messages [$];

  task automatic send_stream(output int cycles);
    int index;
    bit transfer;
    index = 0;
    cycles = 0;
    @(negedge clk);
    while (index < stream_messages.size()) begin
      cmd_valid = 1'b1;
      cmd_data = stream_messages[index];
      transfer = (cmd_ready === 1'b1);
      @(negedge clk);
      cycles++;
      if (transfer) begin
        index++;
      end
    end
    cmd_valid = 1'b0;
    cmd_data = 128'd0;
  endtask

  task automatic wait_responses(input int count, input int limit);
    int waited = 0;
    while (responses.size() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(responses.size() >= count, $sformatf("expected %0d responses, saw %0d", count, responses.size()));
  endtask

  function automatic logic [127:0] queue_setup(input logic [4:0] queue, input logic hdgst, input logic ddgst, input logic enable, input logic [31:0] seq);
    return {64'd0, seq, 20'd0, enable, ddgst, hdgst, queue, OP_QUEUE_SETUP};
  endfunction

  function automatic logic [127:0] sge_write(input logic [10:0] index, input logic first, input logic last, input logic [10:0] link, input logic [23:0] length, input logic [63:0] address);
    return {address, 12'd0, length, link, last, first, index, OP_SGE_WRITE};
  endfunction

  function automatic logic [127:0] command_setup(input logic [4:0] queue, input logic [15:0] cid, input logic [10:0] head, input logic [23:0] length);
    return {68'd0, length, head, cid, queue, OP_COMMAND_SETUP};
  endfunction

  function automatic logic [127:0] teardown(input logic [4:0] queue, input logic [15:0] cid);
    return {103'd0, cid, queue, OP_TEARDOWN};
  endfunction

  // Ring master

  logic [31:0] ring_queue [$];
  logic [63:0] expected_forward [$];
  logic [63:0] generated [$];
  bit          forward_check = 1'b1;
  bit          traffic = 1'b0;
  bit          input_second = 1'b0;
  bit          input_own = 1'b0;
  int          ring_cycle = 0;
  int          request_cycle = 0;
  int          forwarded = 0;
  logic [63:0] head;

  always @(negedge ring_clk) begin
    if (traffic && ring_queue.size() == 0 && $urandom_range(99) < 40) begin
      logic [3:0] node;
      logic [1:0] kind;
      node = 4'($urandom_range(15));
      kind = 2'($urandom_range(3));
      // Keep requests for this node out of the background traffic
      if (node == NODE && kind != RING_RESPONSE) begin
        node = NODE + 4'd1;
      end
      ring_queue.push_back({node, kind, 2'($urandom_range(3)), 12'd0, 12'($urandom)});
      ring_queue.push_back($urandom);
    end
    if (ring_queue.size() > 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_queue.pop_front();
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 32'd0;
    end
  end

  always @(posedge ring_clk) begin
    // Start checking once the node has seen its reset, which in a four-state simulator takes two edges
    if (ring_reset_edges >= 2) begin
      ring_reset_seen = 1'b1;
    end
    // Keep ring_out_valid low after every edge at which the node sees its reset, the first included
    if (ring_reset_active) begin
      check(ring_out_valid === 1'b0, $sformatf("ring_out_valid is %b after a ring reset edge", ring_out_valid));
    end
    // Note the first edge of each ring reset that the node sees
    if (!dut.ring_reset_n) begin
      ring_reset_edges++;
      if (!ring_reset_active) begin
        ring_reset_cycle = ring_cycle;
      end
    end
    ring_reset_active = !dut.ring_reset_n;
    if (ring_reset_seen) begin
      check((^{ring_out_valid, dut.access_request}) !== 1'bx, "unknown control output in the ring domain");
      check(!ring_out_valid || (^ring_out_data) !== 1'bx, "unknown ring word sent");
    end

    if (ring_in_valid) begin
      if (!input_second) begin
        input_own = (ring_in_data[31:28] == NODE) && (ring_in_data[27:26] == RING_READ || ring_in_data[27:26] == RING_WRITE);
        if (input_own) begin
          request_cycle = ring_cycle;
        end
      end
      if (!input_own && forward_check) begin
        expected_forward.push_back({32'(ring_cycle + 2), ring_in_data});
      end
      input_second = !input_second;
    end else begin
      input_second = 1'b0;
    end

    if (expected_forward.size() > 0) begin
      head = expected_forward[0];
    end
    if (expected_forward.size() > 0 && int'(head[63:32]) == ring_cycle) begin
      check(ring_out_valid === 1'b1 && ring_out_data === head[31:0],
            $sformatf("word %h was not passed through two cycles after it arrived", head[31:0]));
      void'(expected_forward.pop_front());
      forwarded++;
    end else if (ring_out_valid) begin
      generated.push_back({32'(ring_cycle), ring_out_data});
    end

    ring_cycle = ring_cycle + 1;
  end

  task automatic ring_access(input logic [1:0] kind, input logic [11:0] address, input logic [31:0] value,
                             output logic [1:0] status, output logic [31:0] answer, output int latency);
    int waited = 0;
    logic [63:0] header;
    logic [63:0] data;
    ring_queue.push_back({NODE, kind, 2'd0, 12'd0, address});
    ring_queue.push_back(value);
    while (generated.size() < 2 && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    status = 2'd3;
    answer = 32'hDEAD_BEEF;
    latency = -1;
    if (generated.size() < 2) begin
      check(1'b0, $sformatf("no response to the ring access at %h", address));
      return;
    end
    header = generated.pop_front();
    data = generated.pop_front();
    check(header[31:28] == NODE && header[27:26] == RING_RESPONSE && header[23:12] == 12'd0 && header[11:0] == address,
          $sformatf("bad response header %h for address %h", header[31:0], address));
    check(data[63:32] == header[63:32] + 1, "response words are not on consecutive cycles");
    status = header[25:24];
    answer = data[31:0];
    latency = int'(header[63:32]) - request_cycle;
  endtask

  task automatic ring_read(input logic [11:0] address, input logic [1:0] want_status, input logic [31:0] want_value);
    logic [1:0]  status;
    logic [31:0] answer;
    int          latency;
    ring_access(RING_READ, address, 32'd0, status, answer, latency);
    check(status == want_status && answer == want_value,
          $sformatf("read %h: status %0d data %h, expected status %0d data %h", address, status, answer, want_status, want_value));
  endtask

  task automatic ring_write(input logic [11:0] address, input logic [31:0] value, input logic [1:0] want_status);
    logic [1:0]  status;
    logic [31:0] answer;
    int          latency;
    logic [31:0] want_value;
    want_value = (want_status == 2'd0) ? value : 32'd0;
    ring_access(RING_WRITE, address, value, status, answer, latency);
    check(status == want_status && answer == want_value,
          $sformatf("write %h: status %0d data %h, expected status %0d data %h", address, status, answer, want_status, want_value));
  endtask

  // Event and counter drivers

  task automatic pulse_td_done();
    @(negedge clk);
    dut.u_placement.drive_td_done = 1'b1;
    @(negedge clk);
    dut.u_placement.drive_td_done = 1'b0;
  endtask

  function automatic logic [63:0] event_word(input logic [3:0] kind, input int serial);
    return {32'(serial), 7'd0, 16'(serial), 5'(serial), kind};
  endfunction

  task automatic wait_init();
    while (dut.init_done !== 1'b1) begin
      @(posedge clk);
    end
  endtask

  // Tests

  task automatic test_init();
    $display("test init: RESET_DONE after the table is written empty");
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    ring_read(12'h000, 2'd1, 32'd0);
    check(cmd_ready === 1'b0 && rx_ready === 1'b0, "ready outputs high during initialization");
    wait_init();
    wait_responses(1, 100);
    check(responses.size() == 1 && responses[0] == {60'd0, KIND_RESET_DONE}, "RESET_DONE missing or wrong");
    responses.delete();
  endtask

  task automatic test_decode();
    $display("test decode: queue setup, SGE offsets and command setup under back-pressure");
    ready_percent = 40;
    qs_log.delete();
    sg_log.delete();
    cs_log.delete();

    send(queue_setup(5'd7, 1'b1, 1'b0, 1'b1, 32'hA5A5_0001));
    send(queue_setup(5'd30, 1'b0, 1'b1, 1'b0, 32'h0000_1234));

    // Two lists, the first written in three pieces
    send(sge_write(11'd100, 1'b1, 1'b0, 11'd101, 24'd4096, 64'h0000_0001_0000_0000));
    send(sge_write(11'd101, 1'b0, 1'b0, 11'd102, 24'd1000, 64'h0000_0002_0000_0010));
    send(sge_write(11'd102, 1'b0, 1'b1, 11'd0, 24'd512, 64'hFFFF_FFFF_FFFF_FFE0));
    send(sge_write(11'd2047, 1'b1, 1'b0, 11'd8, 24'hFFFFFF, 64'h1234_5678_9ABC_DEF0));
    send(sge_write(11'd8, 1'b0, 1'b1, 11'd0, 24'd77, 64'h0));
    send(sge_write(11'd9, 1'b1, 1'b1, 11'd0, 24'd5, 64'h0));

    send(command_setup(5'd3, 16'h02C5, 11'd100, 24'd5608));
    send(command_setup(5'd31, 16'h03FF, 11'd2047, 24'hFFFFFF));

    repeat (20) @(posedge clk);
    ready_percent = 100;

    check(qs_log.size() == 2, "queue setups not issued");
    if (qs_log.size() == 2) begin
      check(qs_log[0] == {5'd7, 1'b1, 1'b0, 1'b1, 32'hA5A5_0001}, "queue setup fields wrong");
      check(qs_log[1] == {5'd30, 1'b0, 1'b1, 1'b0, 32'h0000_1234}, "second queue setup fields wrong");
    end

    check(sg_log.size() == 6, $sformatf("expected 6 SGE writes, saw %0d", sg_log.size()));
    if (sg_log.size() == 6) begin
      check(sg_log[0] == {11'd100, 64'h0000_0001_0000_0000, 24'd4096, 24'd0, 11'd101, 1'b0}, "first entry wrong");
      check(sg_log[1] == {11'd101, 64'h0000_0002_0000_0010, 24'd1000, 24'd4096, 11'd102, 1'b0}, "second entry start wrong");
      check(sg_log[2] == {11'd102, 64'hFFFF_FFFF_FFFF_FFE0, 24'd512, 24'd5096, 11'd0, 1'b1}, "third entry start wrong");
      check(sg_log[3] == {11'd2047, 64'h1234_5678_9ABC_DEF0, 24'hFFFFFF, 24'd0, 11'd8, 1'b0}, "new list does not start at 0");
      check(sg_log[4] == {11'd8, 64'h0, 24'd77, 24'hFFFFFF, 11'd0, 1'b1}, "entry after a full-length entry wrong");
      check(sg_log[5] == {11'd9, 64'h0, 24'd5, 24'd0, 11'd0, 1'b1}, "single-entry list wrong");
    end

    check(cs_log.size() == 2, "command setups not issued");
    if (cs_log.size() == 2) begin
      check(cs_log[0] == {5'd3, 6'd5, 11'd100, 24'd5608, 4'hB}, "command setup fields wrong");
      check(cs_log[1] == {5'd31, 6'h3F, 11'd2047, 24'hFFFFFF, 4'hF}, "second command setup fields wrong");
    end
    check(responses.size() == 0, "accepted setups sent a response");
  endtask

  task automatic test_reject();
    int sg_before;
    int cs_before;
    int td_before;
    logic [127:0] cid_setup;
    logic [127:0] cid_teardown;
    logic [127:0] empty_setup;
    logic [127:0] empty_entry;
    $display("test reject: unknown operations, CID[15:10] set, length 0");
    cid_setup = command_setup(5'd4, 16'h0440, 11'd3, 24'd100);
    cid_teardown = teardown(5'd9, 16'h8001);
    empty_setup = command_setup(5'd2, 16'h0001, 11'd3, 24'd0);
    empty_entry = sge_write(11'd1234, 1'b0, 1'b0, 11'd77, 24'd0, 64'h0000_0040_0000_0000);
    sg_before = sg_log.size();
    cs_before = cs_log.size();
    td_before = td_log.size();
    responses.delete();

    send({96'h1111_2222_3333_4444_5555_6666, 32'h89AB_CDE0});
    send({96'h0, 32'h0000_0FF9});
    send(cid_setup);
    send(cid_teardown);
    send(empty_setup);
    send(empty_entry);
    wait_responses(6, 200);

    if (responses.size() == 6) begin
      check(responses[0] == {32'h89AB_CDE0, 7'd1, 16'd0, 5'd0, KIND_REJECTED}, $sformatf("operation 0 answer %h", responses[0]));
      check(responses[1] == {32'h0000_0FF9, 7'd1, 16'd0, 5'd0, KIND_REJECTED}, $sformatf("operation 9 answer %h", responses[1]));
      check(responses[2] == {cid_setup[31:0], 7'd2, 16'h0440, 5'd4, KIND_REJECTED}, $sformatf("CID setup answer %h", responses[2]));
      check(responses[3] == {cid_teardown[31:0], 7'd2, 16'h8001, 5'd9, KIND_REJECTED}, $sformatf("CID teardown answer %h", responses[3]));
      check(responses[4] == {empty_setup[31:0], 7'd3, 16'h0001, 5'd2, KIND_REJECTED}, $sformatf("length 0 answer %h", responses[4]));
      check(responses[5] == {empty_entry[31:0], 7'd3, empty_entry[24:9], empty_entry[8:4], KIND_REJECTED}, $sformatf("SGE length 0 answer %h", responses[5]));
    end
    check(sg_log.size() == sg_before && cs_log.size() == cs_before && td_log.size() == td_before, "a rejected message reached placement");
    responses.delete();
  endtask

  task automatic test_teardown();
    $display("test teardown: cmd_ready stays low until TEARDOWN_DONE has left the port");
    responses.delete();
    td_log.delete();
    dut.u_placement.drive_td_ready = 1'b0;
    fork
      send(teardown(5'd3, 16'h02C5));
      begin
        // Offer the next message at once, which must wait for the answer
        repeat (3) @(negedge clk);
        send(queue_setup(5'd1, 1'b0, 1'b0, 1'b1, 32'd0));
      end
      begin
        wait (dut.td_valid === 1'b1);
        repeat (5) @(negedge clk);
        dut.u_placement.drive_td_ready = 1'b1;
        @(negedge clk);
        dut.u_placement.drive_td_ready = 1'b0;
        repeat (30) @(negedge clk);
        check(responses.size() == 0, "answer before td_done");
        cmd_rsp_ready = 1'b0;
        pulse_td_done();
        repeat (20) @(negedge clk);
        check(cmd_rsp_valid === 1'b1 && cmd_rsp_data[3:0] == KIND_TEARDOWN_DONE, "TEARDOWN_DONE not offered");
        check(cmd_ready === 1'b0, "cmd_ready high while the answer waits at the port");
        cmd_rsp_ready = 1'b1;
      end
    join
    repeat (10) @(posedge clk);
    check(td_log.size() == 1 && td_log[0] == {5'd3, 6'd5}, "teardown slot wrong");
    check(responses.size() >= 1 && responses[0] == {32'd0, 7'd0, 16'h02C5, 5'd3, KIND_TEARDOWN_DONE}, "TEARDOWN_DONE fields wrong");

    // Answer in the cycle of acceptance
    responses.delete();
    fork
      send(teardown(5'd0, 16'h0000));
      begin
        wait (dut.td_valid === 1'b1);
        @(negedge clk);
        dut.u_placement.drive_td_ready = 1'b1;
        dut.u_placement.drive_td_done = 1'b1;
        @(negedge clk);
        dut.u_placement.drive_td_ready = 1'b0;
        dut.u_placement.drive_td_done = 1'b0;
      end
    join
    wait_responses(1, 50);
    check(responses.size() == 1 && responses[0] == {60'd0, KIND_TEARDOWN_DONE}, "TEARDOWN_DONE with td_done at acceptance");
    responses.delete();
  endtask

  // Build a random mix of lists, queue setups and command setups
  function automatic void random_messages(input int lists, input bit rejects);
    stream_messages.delete();
    for (int list = 0; list < lists; list++) begin
      int entries;
      entries = $urandom_range(8, 1);
      for (int entry = 0; entry < entries; entry++) begin
        logic [23:0] length;
        length = ($urandom_range(3) == 0) ? 24'($urandom_range(24'hFFFFFF, 24'hF00000)) : 24'($urandom_range(9000, 1));
        stream_messages.push_back(sge_write(11'($urandom), entry == 0, entry == entries - 1, 11'($urandom), length, {$urandom, $urandom}));
        if ($urandom_range(3) == 0) begin
          stream_messages.push_back(queue_setup(5'($urandom), 1'($urandom), 1'($urandom), 1'($urandom), $urandom));
        end
        if ($urandom_range(4) == 0) begin
          stream_messages.push_back(command_setup(5'($urandom), {6'd0, 10'($urandom)}, 11'($urandom), 24'($urandom_range(24'hFFFFFF, 1))));
        end
        if (rejects && $urandom_range(5) == 0) begin
          stream_messages.push_back(sge_write(11'($urandom), 1'b0, 1'b0, 11'($urandom), 24'd0, {$urandom, $urandom}));
        end
      end
    end
  endfunction

  // Check the channel logs and responses against the messages
  logic [40:0]  qs_want [$];
  logic [134:0] sg_want [$];
  logic [49:0]  cs_want [$];
  logic [63:0]  rsp_want [$];

  task automatic check_stream(input string label);
    logic [23:0] start;
    int          mismatches;
    qs_want.delete();
    sg_want.delete();
    cs_want.delete();
    rsp_want.delete();
    start = 24'd0;
    foreach (stream_messages[index]) begin
      logic [127:0] message;
      message = stream_messages[index];
      case (message[3:0])
        OP_QUEUE_SETUP: qs_want.push_back({message[8:4], message[11], message[10], message[9], message[63:32]});
        OP_COMMAND_SETUP: cs_want.push_back({message[8:4], message[14:9], message[35:25], message[59:36], message[18:15]});
        OP_SGE_WRITE: begin
          if (message[51:28] == 24'd0) begin
            rsp_want.push_back({message[31:0], 7'd3, message[24:9], message[8:4], KIND_REJECTED});
          end else begin
            start = message[15] ? 24'd0 : start;
            sg_want.push_back({message[14:4], message[127:64], message[51:28], start, message[27:17], message[16]});
            start = start + message[51:28];
          end
        end
        default: ;
      endcase
    end
    wait_responses(rsp_want.size(), 200);
    check(qs_log.size() == qs_want.size() && sg_log.size() == sg_want.size() && cs_log.size() == cs_want.size() && responses.size() == rsp_want.size(),
          $sformatf("%s: issued %0d/%0d/%0d and %0d responses, expected %0d/%0d/%0d and %0d", label, qs_log.size(), sg_log.size(), cs_log.size(),
                    responses.size(), qs_want.size(), sg_want.size(), cs_want.size(), rsp_want.size()));
    mismatches = 0;
    foreach (qs_want[index]) begin
      mismatches += (index >= qs_log.size() || qs_log[index] != qs_want[index]);
    end
    foreach (sg_want[index]) begin
      mismatches += (index >= sg_log.size() || sg_log[index] != sg_want[index]);
    end
    foreach (cs_want[index]) begin
      mismatches += (index >= cs_log.size() || cs_log[index] != cs_want[index]);
    end
    foreach (rsp_want[index]) begin
      mismatches += (index >= responses.size() || responses[index] != rsp_want[index]);
    end
    check(mismatches == 0, $sformatf("%s: %0d issued messages or responses differ", label, mismatches));
  endtask

  task automatic test_stream();
    int cycles;
    $display("test stream: messages back to back, one a cycle while the channels accept");
    qs_log.delete();
    sg_log.delete();
    cs_log.delete();
    responses.delete();
    ready_percent = 100;
    random_messages(12, 1'b0);
    send_stream(cycles);
    repeat (10) @(posedge clk);
    $display("  %0d messages in %0d cycles with the channels ready", stream_messages.size(), cycles);
    check(cycles == stream_messages.size(), $sformatf("%0d messages took %0d cycles", stream_messages.size(), cycles));
    check_stream("stream with the channels ready");

    qs_log.delete();
    sg_log.delete();
    cs_log.delete();
    responses.delete();
    ready_percent = 50;
    random_messages(20, 1'b1);
    send_stream(cycles);
    repeat (20) @(posedge clk);
    ready_percent = 100;
    $display("  %0d messages in %0d cycles with the channels ready half the time", stream_messages.size(), cycles);
    check_stream("stream under back-pressure");
    responses.delete();
  endtask

  task automatic test_teardown_follow();
    int cycles;
    $display("test teardown follow: a message right behind a teardown waits for the answer");
    qs_log.delete();
    td_log.delete();
    responses.delete();
    accepted_cycles.delete();
    stream_messages.delete();
    stream_messages.push_back(teardown(5'd5, 16'h0007));
    stream_messages.push_back(queue_setup(5'd9, 1'b1, 1'b0, 1'b1, 32'h0909_0909));
    stream_messages.push_back(teardown(5'd6, 16'h0008));
    stream_messages.push_back(teardown(5'd7, 16'h0009));
    stream_messages.push_back(queue_setup(5'd10, 1'b0, 1'b1, 1'b1, 32'h1010_1010));
    fork
      send_stream(cycles);
      begin
        // Finish each teardown some cycles after it is taken
        for (int round = 0; round < 3; round++) begin
          wait (dut.td_valid === 1'b1);
          repeat (4) @(negedge clk);
          dut.u_placement.drive_td_ready = 1'b1;
          @(negedge clk);
          dut.u_placement.drive_td_ready = 1'b0;
          repeat (6) @(negedge clk);
          if (round == 0) begin
            check(qs_log.size() == 0, "the message behind a teardown was issued before the answer");
          end
          pulse_td_done();
        end
      end
    join
    repeat (10) @(posedge clk);
    check(accepted_cycles.size() == 5 && accepted_cycles[1] == accepted_cycles[0] + 1 && accepted_cycles[3] == accepted_cycles[2] + 1,
          "the message right behind a teardown was not taken into the second slot");
    check(td_log.size() == 3 && td_log[0] == {5'd5, 6'd7} && td_log[1] == {5'd6, 6'd8} && td_log[2] == {5'd7, 6'd9}, "teardowns out of order");
    check(qs_log.size() == 2 && qs_log[0] == {5'd9, 1'b1, 1'b0, 1'b1, 32'h0909_0909} && qs_log[1] == {5'd10, 1'b1, 1'b1, 1'b0, 32'h1010_1010},
          "queue setups behind teardowns lost or out of order");
    check(responses.size() == 3 && responses[0] == {32'd0, 7'd0, 16'h0007, 5'd5, KIND_TEARDOWN_DONE}
          && responses[1] == {32'd0, 7'd0, 16'h0008, 5'd6, KIND_TEARDOWN_DONE} && responses[2] == {32'd0, 7'd0, 16'h0009, 5'd7, KIND_TEARDOWN_DONE},
          "teardown answers wrong or out of order");
    responses.delete();
  endtask

  task automatic test_teardown_between_setups();
    int cycles;
    $display("test teardown between setups: the setup ahead goes out while it waits, the one behind after the answer");
    qs_log.delete();
    td_log.delete();
    responses.delete();
    stream_messages.delete();
    stream_messages.push_back(queue_setup(5'd11, 1'b0, 1'b0, 1'b1, 32'h1111_0000));
    stream_messages.push_back(teardown(5'd12, 16'h000A));
    stream_messages.push_back(queue_setup(5'd13, 1'b1, 1'b1, 1'b1, 32'h1313_0000));
    ready_percent = 0;
    fork
      send_stream(cycles);
      begin
        // Release qs_ready with all three messages in the port
        repeat (12) @(negedge clk);
        check(qs_log.size() == 0, "a queue setup went out with qs_ready low");
        ready_percent = 100;
        wait (dut.td_valid === 1'b1);
        check(qs_log.size() == 1, "the queue setup ahead of the teardown did not go out first");
        repeat (3) @(negedge clk);
        dut.u_placement.drive_td_ready = 1'b1;
        @(negedge clk);
        dut.u_placement.drive_td_ready = 1'b0;

        // Hold the answer at the port for a while
        cmd_rsp_ready = 1'b0;
        pulse_td_done();
        repeat (25) @(negedge clk);
        check(qs_log.size() == 1, "the queue setup behind the teardown went out before the answer");
        cmd_rsp_ready = 1'b1;
      end
    join
    repeat (10) @(posedge clk);
    check(qs_log.size() == 2 && qs_log[0] == {5'd11, 1'b1, 1'b0, 1'b0, 32'h1111_0000} && qs_log[1] == {5'd13, 1'b1, 1'b1, 1'b1, 32'h1313_0000},
          "queue setups around a teardown lost or out of order");
    check(td_log.size() == 1 && td_log[0] == {5'd12, 6'd10}, "teardown slot wrong");
    check(responses.size() == 1 && responses[0] == {32'd0, 7'd0, 16'h000A, 5'd12, KIND_TEARDOWN_DONE}, "teardown answer wrong");
    responses.delete();
  endtask

  task automatic test_events();
    $display("test events: each source alone and in pairs, in arrival order");
    responses.delete();
    @(negedge clk);
    dut.u_placement.drive_write_valid = 1'b1;
    dut.u_placement.drive_write_data = event_word(KIND_WRITE_ERROR, 40);
    @(negedge clk);
    dut.u_placement.drive_write_valid = 1'b0;
    dut.u_ingress.drive_event_valid = 1'b1;
    dut.u_ingress.drive_event_data = event_word(KIND_DATA_DIGEST_ERROR, 41);
    @(negedge clk);
    dut.u_ingress.drive_event_valid = 1'b0;
    dut.u_placement.drive_lookup_valid = 1'b1;
    dut.u_placement.drive_lookup_data = event_word(KIND_NOT_PLACED, 42);
    dut.u_placement.drive_write_valid = 1'b1;
    dut.u_placement.drive_write_data = event_word(KIND_WRITE_ERROR, 43);
    @(negedge clk);
    dut.u_placement.drive_lookup_valid = 1'b0;
    dut.u_ingress.drive_event_valid = 1'b1;
    dut.u_ingress.drive_event_data = event_word(KIND_DATA_DIGEST_ERROR, 44);
    @(negedge clk);
    dut.u_ingress.drive_event_valid = 1'b0;
    dut.u_placement.drive_write_valid = 1'b0;
    @(negedge clk);
    dut.u_placement.drive_lookup_valid = 1'b1;
    dut.u_placement.drive_lookup_data = event_word(KIND_NOT_PLACED, 46);
    @(negedge clk);
    dut.u_placement.drive_lookup_valid = 1'b0;
    wait_responses(7, 50);
    if (responses.size() == 7) begin
      check(responses[0] == event_word(KIND_WRITE_ERROR, 40), "write error event alone");
      check(responses[1] == event_word(KIND_DATA_DIGEST_ERROR, 41), "digest event alone");
      check(responses[2] == event_word(KIND_NOT_PLACED, 42), "lookup event of a pair");
      check(responses[3] == event_word(KIND_WRITE_ERROR, 43), "write event of a pair");
      check(responses[4] == event_word(KIND_DATA_DIGEST_ERROR, 44), "digest event of a pair");
      check(responses[5] == event_word(KIND_WRITE_ERROR, 43), "write event held for two cycles");
      check(responses[6] == event_word(KIND_NOT_PLACED, 46), "lookup event alone");
    end
    responses.delete();
  endtask

  task automatic test_queue_full();
    $display("test queue full: 30 events against 18 places, then a teardown answer that waits");
    responses.delete();
    cmd_rsp_ready = 1'b0;
    for (int cycle = 0; cycle < 10; cycle++) begin
      @(negedge clk);
      dut.u_ingress.drive_event_valid = 1'b1;
      dut.u_ingress.drive_event_data = event_word(KIND_DATA_DIGEST_ERROR, 3 * cycle);
      dut.u_placement.drive_lookup_valid = 1'b1;
      dut.u_placement.drive_lookup_data = event_word(KIND_NOT_PLACED, 3 * cycle + 1);
      dut.u_placement.drive_write_valid = 1'b1;
      dut.u_placement.drive_write_data = event_word(KIND_WRITE_ERROR, 3 * cycle + 2);
    end
    @(negedge clk);
    dut.u_ingress.drive_event_valid = 1'b0;
    dut.u_placement.drive_lookup_valid = 1'b0;
    dut.u_placement.drive_write_valid = 1'b0;

    fork
      send(teardown(5'd12, 16'h0010));
      begin
        wait (dut.td_valid === 1'b1);
        @(negedge clk);
        dut.u_placement.drive_td_ready = 1'b1;
        @(negedge clk);
        dut.u_placement.drive_td_ready = 1'b0;
        pulse_td_done();
      end
    join
    repeat (10) @(negedge clk);
    check(responses.size() == 0, "a response left while cmd_rsp_ready was low");
    cmd_rsp_ready = 1'b1;
    wait_responses(19, 100);
    repeat (10) @(posedge clk);
    check(responses.size() == 19, $sformatf("expected 18 events and one answer, saw %0d", responses.size()));
    for (int index = 0; index < 18 && index < responses.size(); index++) begin
      logic [3:0] kind;
      kind = (index % 3 == 0) ? KIND_DATA_DIGEST_ERROR : ((index % 3 == 1) ? KIND_NOT_PLACED : KIND_WRITE_ERROR);
      check(responses[index] == event_word(kind, index), $sformatf("event %0d is %h", index, responses[index]));
    end
    if (responses.size() == 19) begin
      check(responses[18] == {32'd0, 7'd0, 16'h0010, 5'd12, KIND_TEARDOWN_DONE}, "teardown answer lost or wrong after a full queue");
    end
    responses.delete();
    ring_read(12'h120, 2'd0, 32'd12);
  endtask

  // Log the walker marks and any qs_pending while a test watches for it
  logic [5:0] mark_log [$];
  bit         pending_seen = 1'b0;

  always @(posedge clk) begin
    if (dut.slot_mark === 1'b1) begin
      mark_log.push_back({dut.slot_mark_teardown, dut.slot_mark_queue});
    end
    if (dut.qs_pending === 1'b1) begin
      pending_seen = 1'b1;
    end
  end

  // Fill the 18 places of the response queue with REJECTED answers, and send one more that must wait
  task automatic fill_with_rejects();
    for (int index = 0; index < 19; index++) begin
      send({96'd0, 28'(index), 4'h9});
    end
  endtask

  task automatic test_reject_wait();
    int cs_before;
    int qs_before;
    int td_before;
    $display("test reject wait: a setup, a queue setup and a teardown behind a REJECTED answer that waits for room");
    responses.delete();
    mark_log.delete();
    cs_before = cs_log.size();
    qs_before = qs_log.size();
    td_before = td_log.size();
    cmd_rsp_ready = 1'b0;
    fill_with_rejects();
    send(command_setup(5'd3, 16'h0011, 11'd40, 24'd4096));
    pending_seen = 1'b0;
    send(queue_setup(5'd4, 1'b0, 1'b0, 1'b1, 32'h0404_0404));
    repeat (100) @(negedge clk);
    check(mark_log.size() == 0, "a setup behind a waiting REJECTED answer was marked for the walker before it left the port");
    check(!pending_seen, "qs_pending rose for a queue setup behind a waiting REJECTED answer");
    check(cs_log.size() == cs_before && qs_log.size() == qs_before, "a message overtook a waiting REJECTED answer");
    cmd_rsp_ready = 1'b1;
    wait_responses(19, 200);
    repeat (20) @(negedge clk);
    check(mark_log.size() == 1 && mark_log[0] == {1'b0, 5'd3}, $sformatf("%0d marks after the answers, expected the setup's", mark_log.size()));
    check(cs_log.size() == cs_before + 1 && qs_log.size() == qs_before + 1, "the setups behind the answers were not issued");
    for (int index = 0; index < responses.size(); index++) begin
      check(responses[index] == {28'(index), 4'h9, 7'd1, 16'd0, 5'd0, KIND_REJECTED}, $sformatf("answer %0d is %h", index, responses[index]));
    end
    responses.delete();

    mark_log.delete();
    cmd_rsp_ready = 1'b0;
    fill_with_rejects();
    send(teardown(5'd5, 16'h0012));
    repeat (100) @(negedge clk);
    check(mark_log.size() == 0, "a teardown behind a waiting REJECTED answer was marked for the walker before it left the port");
    check(td_log.size() == td_before, "a teardown overtook a waiting REJECTED answer");
    cmd_rsp_ready = 1'b1;
    wait (dut.td_valid === 1'b1);
    @(negedge clk);
    dut.u_placement.drive_td_ready = 1'b1;
    @(negedge clk);
    dut.u_placement.drive_td_ready = 1'b0;
    pulse_td_done();
    wait_responses(20, 200);
    repeat (10) @(negedge clk);
    check(mark_log.size() == 1 && mark_log[0] == {1'b1, 5'd5}, $sformatf("%0d marks after the answers, expected the teardown's", mark_log.size()));
    if (responses.size() == 20) begin
      check(responses[19] == {32'd0, 7'd0, 16'h0012, 5'd5, KIND_TEARDOWN_DONE}, "teardown answer lost or wrong behind REJECTED answers");
    end
    responses.delete();
  endtask

  task automatic test_registers();
    $display("test registers: identifier, control, status, read-only and unmapped addresses");
    ring_read(12'h000, 2'd0, 32'h0DD7_0001);
    ring_read(12'h004, 2'd0, 32'h0000_010F);
    ring_read(12'h008, 2'd0, 32'h0000_0001);
    check(dut.cfg_burst_max == 4'hF && dut.cfg_place_enable == 1'b1, "configuration reset values wrong");
    ring_write(12'h004, 32'h0000_0003, 2'd0);
    check(dut.cfg_burst_max == 4'h3 && dut.cfg_place_enable == 1'b0, "CONTROL write not applied");
    ring_read(12'h004, 2'd0, 32'h0000_0003);
    ring_write(12'h004, 32'hFFFF_FFFF, 2'd0);
    ring_read(12'h004, 2'd0, 32'h0000_010F);
    ring_write(12'h004, 32'h0000_0107, 2'd0);
    ring_write(12'h000, 32'h1234_5678, 2'd0);
    ring_write(12'h008, 32'h0, 2'd0);
    ring_read(12'h000, 2'd0, 32'h0DD7_0001);
    ring_read(12'h008, 2'd0, 32'h0000_0001);
    ring_read(12'h00C, 2'd2, 32'd0);
    ring_read(12'h12C, 2'd2, 32'd0);
    ring_read(12'h101, 2'd2, 32'd0);
    ring_read(12'h200, 2'd2, 32'd0);
    ring_read(12'hFFC, 2'd2, 32'd0);
    ring_write(12'h0FC, 32'h5555_5555, 2'd2);
    ring_read(12'h004, 2'd0, 32'h0000_0107);
  endtask

  task automatic test_counters();
    int expected [11];
    $display("test counters: increments from both groups, clear on write");
    for (int index = 0; index < 11; index++) begin
      expected[index] = 0;
    end
    ring_write(12'h120, 32'hFFFF_FFFF, 2'd0);
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(negedge clk);
      dut.u_placement.drive_counts = {cycle % 9 == 0, cycle % 3 == 0, cycle % 2 == 0};
      dut.u_ingress.drive_counts = {cycle % 11 == 0, cycle % 8 == 0, cycle % 7 == 0, cycle % 6 == 0, cycle % 5 == 0, cycle % 4 == 0};
      dut.u_placement.drive_bytes = 6'(cycle % 33);
      expected[0] += (cycle % 2 == 0);
      expected[1] += (cycle % 3 == 0);
      expected[7] += (cycle % 9 == 0);
      expected[2] += (cycle % 4 == 0);
      expected[3] += (cycle % 5 == 0);
      expected[4] += (cycle % 6 == 0);
      expected[5] += (cycle % 7 == 0);
      expected[6] += (cycle % 8 == 0);
      expected[9] += (cycle % 11 == 0);
      expected[10] += cycle % 33;
    end
    @(negedge clk);
    dut.u_placement.drive_counts = 3'd0;
    dut.u_ingress.drive_counts = 6'd0;
    dut.u_placement.drive_bytes = 6'd0;
    for (int index = 0; index < 11; index++) begin
      ring_read(12'(12'h100 + 4 * index), 2'd0, 32'(expected[index]));
    end
    ring_write(12'h110, 32'd0, 2'd0);
    ring_read(12'h110, 2'd0, 32'd0);
    ring_read(12'h114, 2'd0, 32'(expected[5]));
  endtask

  task automatic test_traffic();
    logic [1:0]  status;
    logic [31:0] answer;
    int          latency;
    int          worst;
    int          best;
    $display("test traffic: pass-through of other packets and response insertion");
    best = 1000;
    worst = 0;
    for (int round = 0; round < 4; round++) begin
      ring_access(RING_READ, 12'h000, 32'd0, status, answer, latency);
      best = (latency < best) ? latency : best;
    end
    $display("  idle ring: %0d ring cycles from request header in to response header out", best);
    ring_access(RING_READ, 12'h200, 32'd0, status, answer, latency);
    check(status == 2'd2, "unmapped read not answered with status 2");
    $display("  unmapped address: %0d ring cycles", latency);
    traffic = 1'b1;
    for (int round = 0; round < 40; round++) begin
      ring_access((round % 2 == 0) ? RING_READ : RING_WRITE, (round % 2 == 0) ? 12'h000 : 12'h004, 32'h0000_0100 | 32'(round % 16), status, answer, latency);
      check(status == 2'd0, "access under traffic failed");
      check(round % 2 == 1 || answer == 32'h0DD7_0001, "read under traffic returned wrong data");
      worst = (latency > worst) ? latency : worst;
    end
    traffic = 1'b0;
    repeat (10) @(posedge ring_clk);
    check(generated.size() == 0, "the node sent words of its own that were not responses");
    check(expected_forward.size() == 0, "forwarded words outstanding");
    $display("  busy ring: worst %0d ring cycles, %0d words passed through", worst, forwarded);
  endtask

  task automatic test_ring_reset_alone();
    $display("test ring reset alone: configuration and counters kept, command port unaffected");
    ring_write(12'h004, 32'h0000_0005, 2'd0);
    forward_check = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    fork
      send(queue_setup(5'd2, 1'b0, 1'b0, 1'b1, 32'h77));
      repeat (3) @(negedge ring_clk);
    join
    ring_rst_n = 1'b1;
    wait (dut.ring_reset_n === 1'b1);
    @(negedge ring_clk);
    expected_forward.delete();
    forward_check = 1'b1;
    // Request in the first cycle after the node's reset ends
    ring_read(12'h004, 2'd0, 32'h0000_0005);
    ring_read(12'h110, 2'd0, 32'd0);
    check(qs_log.size() > 0 && qs_log[qs_log.size() - 1] == {5'd2, 1'b1, 1'b0, 1'b0, 32'h77}, "queue setup during ring reset lost");

    // Offer a request in the first cycle after ring_rst_n rises, inside the synchronizer's delay
    forward_check = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_queue.push_back({NODE, RING_READ, 2'd0, 12'd0, 12'h000});
    ring_queue.push_back(32'd0);
    repeat (30) @(posedge ring_clk);
    $display("  request in the first cycle after ring_rst_n rose: %0d response words", generated.size());
    check(generated.size() == 0 || generated.size() == 2, "a partial response after the ring reset");
    generated.delete();

    // Cut a passing packet with the end of the reset at each offset
    for (int offset = 0; offset < 4; offset++) begin
      logic [63:0] first;
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (2) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (offset) @(negedge ring_clk);
      ring_queue.push_back({NODE + 4'd3, RING_READ, 2'd0, 12'd0, 12'(offset)});
      ring_queue.push_back(32'h0000_0000);
      repeat (10) @(posedge ring_clk);
      first = (generated.size() > 0) ? generated[0] : 64'd0;
      check(generated.size() == 0 || (generated.size() == 2 && first[31:0] == {NODE + 4'd3, RING_READ, 2'd0, 12'd0, 12'(offset)}),
            $sformatf("packet cut by the end of a ring reset at offset %0d left %0d words", offset, generated.size()));
      generated.delete();
    end
    expected_forward.delete();
    forward_check = 1'b1;
    ring_read(12'h000, 2'd0, 32'h0DD7_0001);
  endtask

  task automatic test_ring_reset_mid_access(input int delay, input logic [1:0] kind);
    $display("test ring reset %0d ring cycles into a %0s: no response or a whole one, next access normal", delay, (kind == RING_READ) ? "read" : "write");
    forward_check = 1'b0;
    ring_queue.push_back({NODE, kind, 2'd0, 12'd0, 12'h004});
    ring_queue.push_back(32'h0000_0009);
    repeat (delay) @(negedge ring_clk);
    $display("  reset with the node in state %0d, request %0d, acknowledge %0d, response %0d", dut.u_ring_stop.state, dut.access_request, dut.access_acknowledge, dut.u_ring_stop.response_pending);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (40) @(posedge ring_clk);
    // Lose the access, or cut it after words that left before the node saw the reset
    if (generated.size() > 0) begin
      logic [63:0] first;
      logic [63:0] last;
      first = generated[0];
      last = generated[generated.size() - 1];
      $display("  %0d response words had left before the reset", generated.size());
      check(first[31:26] == {NODE, RING_RESPONSE}, $sformatf("word %h sent for an access lost to the ring reset", first[31:0]));
      check(int'(last[63:32]) <= ring_reset_cycle, "a response word sent after the node saw the ring reset");
    end
    check(generated.size() <= 2, $sformatf("%0d words sent for an access lost to the ring reset", generated.size()));
    generated.delete();
    expected_forward.delete();
    forward_check = 1'b1;
    begin
      logic [1:0]  status;
      logic [31:0] answer;
      int          latency;
      ring_access(RING_READ, 12'h004, 32'd0, status, answer, latency);
      check(status == 2'd0 && (answer == 32'h5 || (kind == RING_WRITE && answer == 32'h9)), $sformatf("access after ring reset: status %0d data %h", status, answer));
    end
    ring_write(12'h004, 32'h0000_0005, 2'd0);
  endtask

  task automatic test_ring_reset_after_header();
    logic [63:0] header;
    $display("test ring reset behind a response header: the header leaves alone");
    forward_check = 1'b0;
    generated.delete();
    ring_queue.push_back({NODE, RING_READ, 2'd0, 12'd0, 12'h000});
    ring_queue.push_back(32'd0);

    // Reset in the cycle the header is on the port
    while (!(ring_out_valid === 1'b1 && ring_out_data[31:26] == {NODE, RING_RESPONSE})) begin
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    check(generated.size() == 1, $sformatf("%0d words of a response cut by a ring reset", generated.size()));
    if (generated.size() == 1) begin
      header = generated[0];
      check(header[31:26] == {NODE, RING_RESPONSE} && int'(header[63:32]) <= ring_reset_cycle,
            $sformatf("word %h at ring cycle %0d, with the reset seen at %0d", header[31:0], header[63:32], ring_reset_cycle));
    end
    generated.delete();
    expected_forward.delete();
    forward_check = 1'b1;
    ring_read(12'h000, 2'd0, 32'h0DD7_0001);
  endtask

  task automatic test_core_reset();
    logic [1:0]  status;
    logic [31:0] answer;
    int          latency;
    $display("test core reset: mid-traffic with a teardown pending, ring answers status 1");
    responses.delete();
    ring_write(12'h004, 32'h0000_0002, 2'd0);
    dut.u_placement.drive_counts = 3'b001;
    cmd_rsp_ready = 1'b0;
    dut.u_ingress.drive_event_valid = 1'b1;
    dut.u_ingress.drive_event_data = event_word(KIND_DATA_DIGEST_ERROR, 99);
    fork
      send(teardown(5'd6, 16'h0006));
      begin
        wait (dut.td_valid === 1'b1);
        @(negedge clk);
        dut.u_placement.drive_td_ready = 1'b1;
        @(negedge clk);
        dut.u_placement.drive_td_ready = 1'b0;
      end
    join
    repeat (5) @(negedge clk);

    // Start a ring access and reset the core while it crosses
    ring_queue.push_back({NODE, RING_READ, 2'd0, 12'd0, 12'h000});
    ring_queue.push_back(32'd0);
    wait (dut.access_request === 1'b1);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    check(cmd_ready === 1'b0 && cmd_rsp_valid === 1'b0 && rx_ready === 1'b0 && axi_bready === 1'b0, "ready or valid outputs high after the reset edge");
    while (generated.size() < 2) begin
      @(posedge ring_clk);
    end
    begin
      logic [63:0] header;
      logic [63:0] data;
      header = generated.pop_front();
      data = generated.pop_front();
      $display("  access across the core reset answered with status %0d", header[25:24]);
      check((header[25:24] == 2'd1 && data[31:0] == 32'd0) || (header[25:24] == 2'd0 && data[31:0] == 32'h0DD7_0001),
            $sformatf("access across the core reset: status %0d data %h", header[25:24], data[31:0]));
    end
    dut.u_ingress.drive_event_valid = 1'b0;
    dut.u_placement.drive_counts = 3'b000;
    cmd_rsp_ready = 1'b1;
    repeat (3) @(negedge clk);
    responses.delete();

    ring_read(12'h000, 2'd1, 32'd0);
    ring_write(12'h004, 32'h3, 2'd1);
    ring_read(12'h0FC, 2'd1, 32'd0);
    rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);
    ring_read(12'h000, 2'd1, 32'd0);

    // Offer a message before initialization ends, so it goes in the first ready cycle
    fork
      send(queue_setup(5'd4, 1'b1, 1'b1, 1'b1, 32'hCAFE));
      begin
        wait (cmd_ready === 1'b1);
        check(cmd_valid === 1'b1, "message not offered at the first ready cycle");
      end
    join
    repeat (20) @(posedge clk);
    check(responses.size() >= 1 && responses[0] == {60'd0, KIND_RESET_DONE}, "RESET_DONE not first after the core reset");
    check(qs_log.size() > 0 && qs_log[qs_log.size() - 1] == {5'd4, 1'b1, 1'b1, 1'b1, 32'hCAFE}, "message in the first ready cycle lost");
    check(responses.size() == 1, "pending teardown or events survived the core reset");
    responses.delete();

    // Pulse the core reset as a ring write reaches the core, which must not apply it during initialization
    ring_queue.push_back({NODE, RING_WRITE, 2'd0, 12'd0, 12'h004});
    ring_queue.push_back(32'h0000_0001);
    wait (dut.access_request === 1'b1);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    while (generated.size() < 2) begin
      @(posedge ring_clk);
    end
    begin
      logic [63:0] header;
      logic [63:0] data;
      header = generated.pop_front();
      data = generated.pop_front();
      $display("  write across a short core reset answered with status %0d", header[25:24]);
    end
    wait_init();
    responses.delete();

    // Ring access in the first ring cycle the core reports ready
    wait (dut.u_ring_stop.ready_synced === 1'b1);
    ring_access(RING_READ, 12'h004, 32'd0, status, answer, latency);
    check(status == 2'd0 && answer == 32'h0000_010F, $sformatf("CONTROL after the core reset: status %0d data %h", status, answer));
    for (int index = 0; index < 11; index++) begin
      ring_read(12'(12'h100 + 4 * index), 2'd0, 32'd0);
    end
  endtask

  // Watchdog

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    test_init();
    test_decode();
    test_reject();
    test_teardown();
    test_stream();
    test_teardown_follow();
    test_teardown_between_setups();
    test_events();
    test_queue_full();
    test_reject_wait();
    test_registers();
    test_counters();
    test_traffic();
    test_ring_reset_alone();
    test_ring_reset_mid_access(1, RING_READ);
    test_ring_reset_mid_access(4, RING_WRITE);
    test_ring_reset_mid_access(7, RING_READ);
    test_ring_reset_mid_access(8, RING_WRITE);
    test_ring_reset_mid_access(9, RING_READ);
    test_ring_reset_after_header();
    test_core_reset();
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
