// sikkim_ddp testbench

module sikkim_ddp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ddp_ref_model::*;
  import ddp_stimulus::*;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  logic         rx_valid;
  logic         rx_ready;
  logic [255:0] rx_data;
  logic [4:0]   rx_queue;
  logic [5:0]   rx_bytes;
  logic [31:0]  rx_seq;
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
  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         cmd_rsp_valid;
  logic         cmd_rsp_ready;
  logic [63:0]  cmd_rsp_data;
  logic         rsy_req_valid;
  logic         rsy_req_ready;
  logic [63:0]  rsy_req_data;
  logic         rsy_cfm_valid;
  logic         rsy_cfm_ready;
  logic [39:0]  rsy_cfm_data;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [3:0]   ring_id;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  real period_ns;
  real ring_period_ns;
  string test;
  int seed;
  longint watchdog_cycles;
  longint release_cycle;
  bit core_reset_handled;
  bit measure_throughput;
  real stream_gbps;

  sikkim_ddp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_data        (rx_data),
    .rx_queue       (rx_queue),
    .rx_bytes       (rx_bytes),
    .rx_seq         (rx_seq),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awid       (axi_awid),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_rsp_valid  (cmd_rsp_valid),
    .cmd_rsp_ready  (cmd_rsp_ready),
    .cmd_rsp_data   (cmd_rsp_data),
    .rsy_req_valid  (rsy_req_valid),
    .rsy_req_ready  (rsy_req_ready),
    .rsy_req_data   (rsy_req_data),
    .rsy_cfm_valid  (rsy_cfm_valid),
    .rsy_cfm_ready  (rsy_cfm_ready),
    .rsy_cfm_data   (rsy_cfm_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_id        (ring_id),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ddp_stream_driver u_stream (
    .clk      (clk),
    .rst_n    (rst_n),
    .rx_valid (rx_valid),
    .rx_ready (rx_ready),
    .rx_data  (rx_data),
    .rx_queue (rx_queue),
    .rx_bytes (rx_bytes),
    .rx_seq   (rx_seq)
  );

  ddp_command_driver u_command (
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .cmd_rsp_valid (cmd_rsp_valid),
    .cmd_rsp_ready (cmd_rsp_ready),
    .cmd_rsp_data  (cmd_rsp_data)
  );

  ddp_resync_firmware u_firmware (
    .clk           (clk),
    .rst_n         (rst_n),
    .rsy_req_valid (rsy_req_valid),
    .rsy_req_ready (rsy_req_ready),
    .rsy_req_data  (rsy_req_data),
    .rsy_cfm_valid (rsy_cfm_valid),
    .rsy_cfm_ready (rsy_cfm_ready),
    .rsy_cfm_data  (rsy_cfm_data)
  );

  ddp_host_model u_host (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awid    (axi_awid),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp)
  );

  ddp_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Edge counters, and the model's core reset once the engine has seen rst_n low
  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (!core_reset_handled) begin
        core_reset();
        clear_streams();
        burst_max_check = 15;
        core_reset_handled = 1;
      end
    end else begin
      core_reset_handled = 0;
    end
  end

  always @(negedge ring_clk)
    ring_cycle++;

  // Ready and valid outputs stay low from the edge after reset until initialization ends
  bit in_reset;
  bit reset_acted;
  longint first_ready_cycle;

  always @(posedge clk) begin
    if (in_reset) begin
      if (rst_n && cmd_rsp_valid && cmd_rsp_data[3:0] == KIND_RESET_DONE) begin
        if (cycle < release_cycle + 2040)
          fail($sformatf("RESET_DONE %0d cycles after release, before the command table can be cleared",
                         cycle - release_cycle));
        if (first_ready_cycle >= 0 && cycle - first_ready_cycle > 4)
          fail($sformatf("RESET_DONE %0d cycles after the first ready output rose", cycle - first_ready_cycle));
        in_reset = 0;
        first_ready_cycle = -1;
      end else begin
        if (rst_n && (rx_ready || cmd_ready || rsy_cfm_ready || axi_bready) && first_ready_cycle < 0) begin
          if (cycle < release_cycle + 2040)
            fail($sformatf("ready during reset or initialization: rx %0b cmd %0b rsy_cfm %0b axi_b %0b",
                           rx_ready, cmd_ready, rsy_cfm_ready, axi_bready));
          first_ready_cycle = cycle;
        end
        if (!rst_n && (rx_ready || cmd_ready || rsy_cfm_ready || axi_bready) && reset_acted)
          fail($sformatf("ready during reset: rx %0b cmd %0b rsy_cfm %0b axi_b %0b",
                         rx_ready, cmd_ready, rsy_cfm_ready, axi_bready));
        if (first_ready_cycle >= 0 && cycle - first_ready_cycle > 4)
          fail("no RESET_DONE within 4 cycles of the first ready output");
        if (axi_awvalid || axi_wvalid || rsy_req_valid || cmd_rsp_valid)
          fail($sformatf("valid during reset or initialization: aw %0b w %0b rsy_req %0b cmd_rsp %0b",
                         axi_awvalid, axi_wvalid, rsy_req_valid, cmd_rsp_valid));
        if (rst_n && cycle > release_cycle + 3000) begin
          fail("no RESET_DONE within 3000 cycles of release");
          in_reset = 0;
        end
      end
    end
    if (!rst_n) begin
      in_reset = 1;
      reset_acted = 1;
      first_ready_cycle = -1;
    end
  end

  // Outputs hold while valid and not ready
  logic         held_aw;
  logic [78:0]  held_aw_data;
  logic         held_w;
  logic [288:0] held_w_data;
  logic         held_rsp;
  logic [63:0]  held_rsp_data;
  logic         held_req;
  logic [63:0]  held_req_data;
  logic         held_rst_n;

  always @(posedge clk) begin
    if (reset_acted && rst_n && held_rst_n && !in_reset) begin
      if (held_aw && (!axi_awvalid || {axi_awaddr, axi_awlen, axi_awid} != held_aw_data))
        fail("AW channel changed while valid and not ready");
      if (held_w && (!axi_wvalid || {axi_wdata, axi_wstrb, axi_wlast} != held_w_data))
        fail("W channel changed while valid and not ready");
      if (held_rsp && (!cmd_rsp_valid || cmd_rsp_data != held_rsp_data))
        fail("cmd_rsp changed while valid and not ready");
      if (held_req && (!rsy_req_valid || rsy_req_data != held_req_data))
        fail("rsy_req changed while valid and not ready");
    end
    held_aw = axi_awvalid && !axi_awready;
    held_aw_data = {axi_awaddr, axi_awlen, axi_awid};
    held_w = axi_wvalid && !axi_wready;
    held_w_data = {axi_wdata, axi_wstrb, axi_wlast};
    held_rsp = cmd_rsp_valid && !cmd_rsp_ready;
    held_rsp_data = cmd_rsp_data;
    held_req = rsy_req_valid && !rsy_req_ready;
    held_req_data = rsy_req_data;
    held_rst_n = rst_n;
  end

  // Peak traffic window, from the first accepted beat to the last AW handshake
  bit peak_window;
  real peak_start_ns;
  real peak_end_ns;

  always @(posedge clk)
    if (peak_window) begin
      if (rx_valid && rx_ready && peak_start_ns < 0.0)
        peak_start_ns = $realtime;
      if (axi_awvalid && axi_awready)
        peak_end_ns = $realtime;
    end

  // IDs answered with an error response
  localparam int TRACKER_ENTRIES = 64;
  bit [127:0] error_ids;

  always @(posedge clk)
    if (rst_n && axi_bvalid && axi_bready && axi_bresp != 2'd0)
      error_ids[axi_bid] = 1;

  // Waits

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain_commands(int limit = 20000);
    longint start;
    start = cycle;
    while (commands.size() > 0 && cycle - start < limit)
      @(posedge clk);
    if (commands.size() > 0)
      fail($sformatf("%0d command messages not accepted", commands.size()));
    repeat (2) @(posedge clk);
  endtask

  task automatic wait_streams(int limit = 200000);
    longint start;
    start = cycle;
    while (!(streams_empty() && presented_queue < 0) && cycle - start < limit)
      @(posedge clk);
    if (!streams_empty())
      fail("stream beats left unaccepted");
  endtask

  // Give the offered beats a bounded time, for steps that hold the host and go on either way
  task automatic wait_offered(int limit);
    longint start;
    start = cycle;
    while (!(streams_empty() && presented_queue < 0) && cycle - start < limit)
      @(posedge clk);
  endtask

  task automatic wait_blocked(int queue, int limit = 20000, int settle = 4);
    longint start;
    start = cycle;
    while (cycle - start < limit) begin
      @(posedge clk);
      if (presented_queue != queue && streams[queue].items.size() > 0 && streams[queue].items[0].barrier)
        break;
    end
    repeat (settle) @(posedge clk);
  endtask

  task automatic wait_confirmations(int limit = 5000);
    longint start;
    start = cycle;
    while (confirmations.size() > 0 && cycle - start < limit)
      @(posedge clk);
    if (confirmations.size() > 0)
      fail("confirmation not accepted");
  endtask

  // Resync request of a queue seen from index from on; from moves past it
  task automatic wait_request(int queue, inout int from, output int unsigned seq, input int limit = 20000);
    longint start;
    start = cycle;
    seq = 0;
    while (cycle - start < limit) begin
      for (int i = from; i < requests_seen.size(); i++)
        if (requests_seen[i][36:32] == queue) begin
          seq = requests_seen[i][31:0];
          from = i + 1;
          return;
        end
      @(posedge clk);
    end
    fail($sformatf("no resync request from queue %0d", queue));
  endtask

  task automatic wait_response(bit [63:0] value, int limit = 20000);
    longint start;
    start = cycle;
    while (cycle - start < limit) begin
      foreach (responses_seen[i])
        if (responses_seen[i] == value)
          return;
      @(posedge clk);
    end
    fail($sformatf("no response %s", event_text(value)));
  endtask

  task automatic wait_quiet(int limit = 40000);
    longint start;
    int calm;
    start = cycle;
    calm = 0;
    while (cycle - start < limit && calm < 300) begin
      @(posedge clk);
      if (streams_empty() && presented_queue < 0 && commands.size() == 0 && confirmations.size() == 0 &&
          host_open == 0 && cycle - host_activity > 50 && !cmd_rsp_valid && !rsy_req_valid)
        calm++;
      else
        calm = 0;
    end
    if (calm < 300)
      fail($sformatf("traffic did not settle: streams empty %0b, commands %0d, host open %0d",
                     streams_empty(), commands.size(), host_open));
  endtask

  // Register ring

  task automatic ring_access(bit write, int address, int unsigned data, output int status,
                             output int unsigned value);
    ring_packet packet;
    packet = new();
    packet.header = {ring_node[3:0], write ? 2'd2 : 2'd1, 2'd0, 12'd0, address[11:0]};
    packet.data = write ? data : 32'd0;
    ring_requests.push_back(packet);
    while (!packet.done)
      @(posedge ring_clk);
    if (packet.lost) begin
      status = -1;
      value = 0;
    end else begin
      status = packet.response_header[25:24];
      value = packet.response_data;
    end
  endtask

  task automatic ring_read(int address, output int unsigned value);
    int status;
    ring_access(0, address, 0, status, value);
    if (status != 0)
      fail($sformatf("ring read of 0x%03h answered with status %0d", address, status));
  endtask

  task automatic ring_write(int address, int unsigned data);
    int status;
    int unsigned value;
    ring_access(1, address, data, status, value);
    if (status != 0)
      fail($sformatf("ring write of 0x%03h answered with status %0d", address, status));
    else if (value != data)
      fail($sformatf("ring write response to 0x%03h carries 0x%08h, written 0x%08h", address, value, data));
    register_write(address, data);
  endtask

  // Ring access that must meet the core in reset or initialization
  task automatic ring_read_in_reset(int address);
    int status;
    int unsigned value;
    ring_access(0, address, 0, status, value);
    if (status != 1 || value != 0)
      fail($sformatf("ring read of 0x%03h during core reset: status %0d data 0x%08h, expected status 1 and 0",
                     address, status, value));
  endtask

  // Bursts may take either BURST_MAX while the write crosses to the core
  task automatic set_control(int unsigned value);
    ring_write(12'h004, value);
    burst_max_check = 15;
    wait_cycles(40);
    burst_max_check = value[3:0];
  endtask

  task automatic check_registers();
    int unsigned value;
    int unsigned expected;
    bit show;
    show = show_all;
    show_all = 1;
    settle_counters();
    for (int address = 0; address <= 8; address += 4) begin
      ring_read(address, value);
      void'(register_value(address, expected));
      if (value != expected)
        fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, value, expected));
    end
    for (int i = 0; i < COUNTERS; i++) begin
      ring_read(12'h100 + 4 * i, value);
      if (!counter_matches(i, value))
        fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name(i), value, counter_min[i],
                       counter_max[i]));
    end
    show_all = show;
    note($sformatf("registers checked: %0d PDUs placed, %0d not placed, %0d bytes written",
                   counter_min[CNT_PDUS_PLACED], counter_min[CNT_PDUS_NOT_PLACED], bytes_written));
  endtask

  // Read one counter against the model, then clear it
  task automatic check_counter(int index);
    int unsigned value;
    settle_counters();
    ring_read(12'h100 + 4 * index, value);
    if (!counter_matches(index, value))
      fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name(index), value, counter_min[index],
                     counter_max[index]));
    ring_write(12'h100 + 4 * index, 32'h0);
  endtask

  // Resets

  task automatic pulse_core_reset(int length);
    @(negedge clk);
    rst_n = 0;
    note("rst_n asserted");
    repeat (length) @(negedge clk);
    rst_n = 1;
    release_cycle = cycle;
  endtask

  task automatic wait_reset_done();
    longint start;
    start = cycle;
    while (reset_done_pending && cycle - start < 4000)
      @(posedge clk);
    if (reset_done_pending)
      fail("no RESET_DONE");
    else
      note("RESET_DONE");
    @(posedge clk);
  endtask

  // Traffic

  // Commands of random size on one queue, their PDUs interleaved in the stream
  function automatic void random_queue_traffic(int queue, int command_count, int cid_first, int length_min,
                                               int length_max, int entry_min, int entry_max, int pdu_min,
                                               int pdu_max, int unaligned, int other_percent);
    plan_list lists[$];
    for (int c = 0; c < command_count; c++) begin
      int cid;
      int total;
      int left;
      int lengths[$];
      plan_list list;
      cid = (pick(0, 15) << 6) | ((cid_first + c) & 63);
      total = pick(length_min, length_max);
      left = total;
      while (left > 0) begin
        int length;
        length = pick(entry_min, entry_max);
        if (length > left)
          length = left;
        lengths.push_back(length);
        left -= length;
      end
      void'(setup_command(queue, cid, lengths, unaligned));
      list = new();
      left = 0;
      while (left < total) begin
        pdu_plan plan;
        plan = new();
        plan.cid = cid;
        plan.datao = left;
        plan.datal = pick(pdu_min, pdu_max);
        if (plan.datao + plan.datal > total)
          plan.datal = total - plan.datao;
        list.items.push_back(plan);
        left += plan.datal;
      end
      lists.push_back(list);
    end
    while (lists.size() > 0) begin
      int index;
      pdu_plan plan;
      index = $urandom % lists.size();
      plan = lists[index].items.pop_front();
      streams[queue].add_c2h(plan.cid, plan.datao, plan.datal, DAMAGE_NONE, lists[index].items.size() == 0);
      if (chance(other_percent))
        streams[queue].add_other(chance(50) ? 8'h05 : 8'h09);
      if (lists[index].items.size() == 0)
        lists.delete(index);
    end
  endfunction

  // Command with entries of 256 bytes, for tests that place PDUs by entry
  function automatic void entry_command(int queue, int cid, int count);
    void'(setup_uniform(queue, cid, 256, count, 50));
  endfunction

  // Pad with a PDU of another type so that the next header starts at the given lane of a 32-byte beat
  function automatic void align_header(int queue, int lane);
    int pad;
    int digest;
    digest = streams[queue].header_digest ? 4 : 0;
    pad = (lane - streams[queue].pending.size() % 32 + 64) % 32;
    if (pad < 8 + digest)
      pad += 32;
    streams[queue].add_other(8'h05, pad - digest);
  endfunction

  // Send a command message a given number of cycles after the PDU's first beat is accepted
  task automatic race_lookup(int queue, int cid, int datao, int datal, bit [127:0] message, int delay);
    streams[queue].add_c2h(cid, datao, datal, DAMAGE_NONE, 1);
    streams[queue].flush(32, 32);
    @(posedge clk);
    while (!(rx_valid && rx_ready && rx_queue == 5'(queue)))
      @(posedge clk);
    wait_cycles(delay);
    commands.push_back(message);
    drain_commands();
    wait_streams();
  endtask

  // Runs

  task automatic test_sustained();
    longint total;
    note("sustained: 32 queues in segment runs, 4 and 8 KiB PDUs over 4 KiB SGEs, B after 762 cycles");
    interleave = INTERLEAVE_SEGMENTS;
    b_delay_min = 762;
    b_delay_max = 762;
    for (int q = 0; q < QUEUES; q++)
      setup_queue(q, q % 4 >= 2, q % 2 == 1, $urandom);
    for (int q = 0; q < QUEUES; q++)
      for (int c = 0; c < 2; c++) begin
        int cid;
        int offset;
        int lengths[$];
        cid = (pick(0, 15) << 6) | (c + 1);
        lengths = '{4096, 4096, 4096};
        void'(setup_command(q, cid, lengths, 25));
        offset = 0;
        while (offset < 12288) begin
          int size;
          size = chance(50) ? 4096 : 8192;
          if (offset + size > 12288)
            size = 12288 - offset;
          streams[q].add_c2h(cid, offset, size, DAMAGE_NONE, offset + size == 12288);
          offset += size;
        end
        streams[q].add_other(8'h05);
      end
    drain_commands();
    total = 0;
    for (int q = 0; q < QUEUES; q++) begin
      streams[q].flush(32, 32, 16, 46);
      total += streams[q].offered;
    end
    rx_mark_bytes[0] = rx_accepted_bytes + total / 10;
    rx_mark_bytes[1] = rx_accepted_bytes + total * 9 / 10;
    measure_throughput = 1;
    note($sformatf("offering %0d bytes at full rate", total));
    wait_streams();
    note("stream accepted");
  endtask

  // Every command is set up before the traffic, which then runs as one round. Each PDU takes three SGE
  // entries, so 64 commands of 10 PDUs use 1,920 of the pool's 2,048.
  task automatic test_peak();
    note("peak: 64-byte PDUs on 32 queues, both digests, every beat split at an SGE end");
    interleave = INTERLEAVE_ROUND_ROBIN;
    b_delay_min = 24;
    b_delay_max = 24;
    for (int q = 0; q < QUEUES; q++)
      setup_queue(q, 1, 1, $urandom);
    for (int q = 0; q < QUEUES; q++)
      for (int c = 0; c < 2; c++) begin
        int cid;
        int lengths[$];
        cid = (1 << 6) | (c + 1);
        for (int k = 0; k < 10; k++) begin
          lengths.push_back(2);
          lengths.push_back(28);
          lengths.push_back(2);
        end
        void'(setup_command(q, cid, lengths, 100));
        for (int k = 0; k < 10; k++)
          streams[q].add_c2h(cid, 32 * k, 32, DAMAGE_NONE, k == 9);
      end
    drain_commands();
    peak_window = 1;
    for (int q = 0; q < QUEUES; q++)
      streams[q].flush(32, 32);
    note($sformatf("%0d commands set up, traffic offered", 2 * QUEUES));
    wait_streams();
    wait_quiet();
    peak_window = 0;
    $display("FIGURE peak_traffic_start_ns %0.3f", peak_start_ns);
    $display("FIGURE peak_traffic_end_ns %0.3f", peak_end_ns);
  endtask

  // Two queues from first on, each with 150 C2HData PDUs of 1 to 300 bytes, each followed by up to two PDUs of
  // another type: of 16 bytes, or of 8 or 12 bytes where short_others is set
  task automatic interleave_with_others(int first, bit short_others);
    for (int q = first; q < first + 2; q++) begin
      setup_queue(q, 0, 0, $urandom);
      void'(setup_uniform(q, 12'h0C0 + q, 4096, 16));
    end
    drain_commands();
    for (int q = first; q < first + 2; q++) begin
      int offset;
      offset = 0;
      for (int k = 0; k < 150; k++) begin
        int length;
        length = pick(1, 300);
        streams[q].add_c2h(12'h0C0 + q, offset, length);
        offset += length;
        for (int j = pick(0, 2); j > 0; j--)
          streams[q].add_other(8'h05, short_others ? (chance(50) ? 8 : 12) : 16);
      end
      streams[q].flush(32, 32);
    end
    wait_streams();
    wait_quiet();
  endtask

  task automatic test_interleave();
    note("interleave: queues beat by beat with beats of 1 to 32 bytes, three commands a queue");
    interleave = INTERLEAVE_BEATS;
    b_delay_min = 4;
    b_delay_max = 60;
    for (int q = 0; q < 8; q++)
      setup_queue(q, chance(50), chance(50), q == 5 ? 32'hFFFF_FF00 : $urandom);
    for (int q = 0; q < 8; q++)
      random_queue_traffic(q, 3, 8 * q, 500, 2500, 37, 700, 1, 700, 50, 15);
    drain_commands();
    for (int q = 0; q < 8; q++)
      streams[q].flush(1, 32);
    wait_streams();
    wait_quiet();

    note("interleave: 24 queues in segment runs of partial and full beats");
    interleave = INTERLEAVE_SEGMENTS;
    for (int q = 8; q < QUEUES; q++)
      setup_queue(q, chance(50), chance(50), $urandom);
    for (int q = 8; q < QUEUES; q++)
      random_queue_traffic(q, 2, 8 * q, 1000, 6000, 200, 3000, 64, 2048, 40, 10);
    drain_commands();
    for (int q = 8; q < QUEUES; q++)
      streams[q].flush(20, 32, 16, 30);
    wait_streams();
    wait_quiet();

    note("interleave: two commands alternating on one queue with PDUs of 1 to 8 bytes");
    setup_queue(3, 0, 0, $urandom);
    void'(setup_uniform(3, 12'h0D0, 64, 8));
    void'(setup_uniform(3, 12'h0D1, 64, 8));
    drain_commands();
    begin
      int offset[2];
      offset = '{0, 0};
      for (int k = 0; k < 80; k++) begin
        int size;
        size = pick(1, 8);
        streams[3].add_c2h(12'h0D0 + k % 2, offset[k % 2], size);
        offset[k % 2] += size;
      end
    end
    streams[3].flush(32, 32);
    wait_streams();
    wait_quiet();

    note("interleave: back-to-back PDUs of one queue with both digests, headers at byte 4");
    setup_queue(2, 1, 1, $urandom);
    void'(setup_uniform(2, 12'h0C5, 96, 40, 100));
    drain_commands();
    for (int k = 0; k < 60; k++)
      streams[2].add_c2h(12'h0C5, 32 * k, pick(1, 31));
    streams[2].flush(32, 32);
    void'(setup_uniform(2, 12'h0C6, 64, 64, 100));
    drain_commands();
    wait_streams();
    streams[2].add_c2h(12'h0C6, 0, 36);
    for (int k = 1; k < 20; k++)
      streams[2].add_c2h(12'h0C6, 64 * k, 64);
    streams[2].flush(32, 32);
    wait_streams();
    wait_quiet();

    // Only bit 10 of these DATAL values is set above bit 4
    note("interleave: headers at byte 16, so that a DATAL of 1024 to 1055 opens the next beat");
    for (int q = 4; q < 7; q += 2) begin
      setup_queue(q, q == 6, q == 6, $urandom);
      void'(setup_uniform(q, 12'h0E0 + q, 4096, 2, 50));
    end
    drain_commands();
    for (int q = 4; q < 7; q += 2) begin
      int offset;
      offset = 0;
      for (int k = 0; k < 6; k++) begin
        int length;
        length = 1024 + pick(0, 31);
        align_header(q, 16);
        streams[q].add_c2h(12'h0E0 + q, offset, length);
        offset += length;
      end
      streams[q].flush(32, 32);
    end
    wait_streams();
    wait_quiet();

    // A header that starts at byte 5 to 13 has its DATAL in the first beat, and a DATAL of 1 to 8 ends
    // its PDU in the second beat
    note("interleave: short PDUs whose headers cross into the next beat after their DATAL");
    for (int q = 5; q < 8; q += 2) begin
      setup_queue(q, q == 7, q == 7, $urandom);
      void'(setup_uniform(q, 12'h0E0 + q, 1024, 1));
    end
    drain_commands();
    for (int q = 5; q < 8; q += 2) begin
      int offset;
      offset = 0;
      for (int k = 0; k < 60; k++) begin
        int length;
        length = pick(1, 8);
        if (chance(60))
          align_header(q, pick(q == 7 ? 5 : 9, 13));
        streams[q].add_c2h(12'h0E0 + q, offset, length);
        offset += length;
      end
      streams[q].flush(32, 32);
    end
    wait_streams();
    wait_quiet();

    // The previous PDU ends at the header's lane, so the parse count that the pass ahead forwards still
    // holds its last data bytes. The next beat is cut short, so that the header's own PDU ends inside it
    // while that stale count would call the PDU long.
    note("interleave: headers across the beat end after their DATAL, then a short beat that ends the PDU");
    for (int q = 10; q < 12; q++) begin
      setup_queue(q, q == 11, q == 11, $urandom);
      void'(setup_uniform(q, 12'h0EA + q, 16384, 1));
    end
    drain_commands();
    for (int q = 10; q < 12; q++) begin
      int header;
      int digest;
      int offset;
      header = q == 11 ? 28 : 24;
      digest = q == 11 ? 4 : 0;
      offset = 0;
      for (int k = 0; k < 32; k++) begin
        int lane;
        int start;
        int size;
        int after;
        int length;

        // Place the next header at the lane
        lane = pick(q == 11 ? 6 : 9, 13);
        length = pick(40, 100);
        start = header + length + digest;
        length += (lane - start % 32 + 32) % 32;
        streams[q].add_c2h(12'h0EA + q, offset, length);
        offset += length;
        start = streams[q].pending.size();

        // Size the short beat so that the header's PDU ends in it, with bytes of the next header after
        size = pick(header + lane + digest - 30, 2 * lane + header - 32);
        after = 32 - lane + size - header;
        length = pick(1, after - digest - 1);
        streams[q].add_c2h(12'h0EA + q, offset, length);
        offset += length;
        streams[q].add_c2h(12'h0EA + q, offset, 50);
        offset += 50;

        streams[q].flush(32, 32, 1000, 1000, start + 32 - lane);
        streams[q].flush(size, size, 1000, 1000, size);
        streams[q].flush(32, 32);
      end
    end
    wait_streams();
    wait_quiet();

    // Each C2HData PDU is followed by up to two 16-byte PDUs of another type, so that a header often starts in
    // the last 16 bytes of a beat, and the queues take turns beat by beat, so that the state of a queue's
    // previous pass often comes from two stages ahead in the parser
    note("interleave: two queues beat by beat, with 16-byte PDUs of another type after the data");
    interleave = INTERLEAVE_BEATS;
    interleave_with_others(24, 0);

    // The same with other PDUs of 8 and 12 bytes, so that a header also starts in the last 8 or 4 bytes of
    // a beat and a data PDU's bytes fall into more beats of the queue
    note("interleave: two queues beat by beat, with 8- and 12-byte PDUs of another type after the data");
    interleave_with_others(26, 1);

    others_latency();
  endtask

  // Short C2HData PDUs on one queue, each followed by one to three PDUs of another type of 8 to 12 bytes
  task automatic others_latency();
    int offset;
    note("interleave: PDUs of 1 to 40 bytes on one queue with 8- to 12-byte PDUs of another type between them");
    interleave = INTERLEAVE_SEGMENTS;
    b_delay_min = 1;
    b_delay_max = 20;
    setup_queue(28, 0, 0, $urandom);
    void'(setup_uniform(28, 12'h0DC, 8192, 1));
    drain_commands();
    offset = 0;
    for (int k = 0; k < 150; k++) begin
      int length;
      length = pick(1, 40);
      streams[28].add_c2h(12'h0DC, offset, length);
      offset += length;
      for (int j = pick(1, 3); j > 0; j--)
        streams[28].add_other(8'h05, pick(8, 12));
    end
    streams[28].flush(32, 32);
    wait_streams();
    wait_quiet();
  endtask

  task automatic test_walks();
    int unsigned seq;
    int from;
    note("walks: commands A B C A on one queue, 8 KiB PDUs over 4 KiB SGEs");
    interleave = INTERLEAVE_SEGMENTS;
    b_delay_min = 8;
    b_delay_max = 30;
    setup_queue(1, 1, 1, $urandom);
    for (int c = 0; c < 3; c++)
      void'(setup_uniform(1, 12'h011 + c, 4096, 4, 30));
    drain_commands();
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < 3; c++)
        streams[1].add_c2h(12'h011 + c, 8192 * k, 8192, DAMAGE_NONE, k == 1);
    streams[1].flush(32, 32);
    wait_streams();
    wait_quiet();

    note("walks: 0 to 3 inline steps placed, 5 steps not placed and walked in idle cycles");
    setup_queue(2, 0, 1, $urandom);
    entry_command(2, 12'h0A2, 40);
    drain_commands();
    streams[2].add_c2h(12'h0A2, 0, 100);
    streams[2].add_c2h(12'h0A2, 100, 200);
    streams[2].add_c2h(12'h0A2, 522, 20);
    streams[2].add_c2h(12'h0A2, 1029, 10);
    streams[2].add_c2h(12'h0A2, 1799, 10);
    streams[2].add_c2h(12'h0A2, 3075, 700);
    streams[2].flush(32, 32);
    streams[2].pause(300);
    streams[2].add_c2h(12'h0A2, 3775, 300);
    streams[2].add_c2h(12'h0A2, 0, 10);
    streams[2].add_c2h(12'h0A2, 10235, 10);
    streams[2].add_c2h(12'h0A2, 4609, 100);
    streams[2].flush(32, 32);
    wait_streams();
    wait_quiet();

    // Skip a PDU whose DATAO plus DATAL is the last byte of entry 4, where the walk's end test
    // carries through bit 1, and start the next PDU on that byte
    note("walks: an idle-cycle walk whose target is the last byte of an odd-length entry");
    setup_queue(2, 0, 0, $urandom);
    void'(setup_uniform(2, 12'h0A3, 257, 8));
    drain_commands();
    streams[2].add_c2h(12'h0A3, 1100, 184);
    streams[2].flush(32, 32);
    streams[2].pause(300);
    streams[2].add_c2h(12'h0A3, 1284, 100);
    streams[2].add_c2h(12'h0A3, 1384, 200, DAMAGE_NONE, 1);
    streams[2].flush(32, 32);
    wait_streams();
    wait_quiet();

    note("walks: list shorter than the command, DATAO past its end and a PDU cut at its end");
    setup_queue(3, 1, 0, $urandom);
    entry_command(3, 12'h0E3, 4);
    commands.push_back(command_message(3, 12'h0E3, next_entry - 4, 8192));
    drain_commands();
    streams[3].add_c2h(12'h0E3, 2000, 100);
    streams[3].add_c2h(12'h0E3, 900, 300);
    streams[3].add_c2h(12'h0E3, 1300, 50);
    streams[3].flush(1, 32);
    wait_streams();
    wait_quiet();

    note("walks: PDUs that reach the end of a short list, from the cursor and after a walk");
    for (int k = 0; k < 6; k++) begin
      entry_command(3, 12'h0E4 + k, 4);
      commands.push_back(command_message(3, 12'h0E4 + k, next_entry - 4, 8192));
    end
    drain_commands();
    streams[3].add_c2h(12'h0E4, 0, 1000);
    streams[3].add_c2h(12'h0E4, 1000, 24);
    streams[3].add_c2h(12'h0E4, 1024, 50);
    streams[3].add_c2h(12'h0E5, 0, 1010);
    streams[3].add_c2h(12'h0E5, 1010, 30);
    streams[3].add_c2h(12'h0E6, 0, 1014);
    streams[3].add_c2h(12'h0E6, 1014, 16);
    streams[3].add_c2h(12'h0E7, 0, 996);
    streams[3].add_c2h(12'h0E7, 996, 34);
    streams[3].add_c2h(12'h0E8, 1010, 30);
    streams[3].add_c2h(12'h0E9, 1000, 26);
    streams[3].flush(1, 32);
    wait_streams();
    wait_quiet();

    // A header at lane 20 leaves 20 data bytes in the next beat, enough to pass the list end at 1024
    note("walks: a list end inside the first data beat, after a walk and from the cursor");
    setup_queue(8, 0, 0, $urandom);
    for (int k = 0; k < 4; k++) begin
      entry_command(8, 12'h0E8 + k, 4);
      commands.push_back(command_message(8, 12'h0E8 + k, next_entry - 4, 8192));
    end
    drain_commands();
    align_header(8, 20);
    streams[8].add_c2h(12'h0E8, 1010, 20);
    align_header(8, 20);
    streams[8].add_c2h(12'h0E9, 1010, 30);
    align_header(8, 10);
    streams[8].add_c2h(12'h0EA, 0, 1010);
    streams[8].add_c2h(12'h0EA, 1010, 20);
    align_header(8, 10);
    streams[8].add_c2h(12'h0EB, 0, 1010);
    streams[8].add_c2h(12'h0EB, 1010, 30);
    streams[8].flush(32, 32);
    wait_streams();
    wait_quiet();

    note("walks: lookups of another queue during an idle-cycle walk");
    setup_queue(6, 0, 0, $urandom);
    setup_queue(7, 0, 0, $urandom);
    void'(setup_uniform(6, 12'h016, 16, 200));
    void'(setup_uniform(7, 12'h017, 4096, 4));
    void'(setup_uniform(7, 12'h018, 4096, 4));
    drain_commands();
    streams[6].add_c2h(12'h016, 3000, 16);
    streams[6].flush(32, 32);
    streams[6].pause(3000);
    streams[6].add_c2h(12'h016, 3016, 16);
    streams[6].flush(32, 32);
    streams[7].barrier(42);
    for (int k = 0; k < 200; k++)
      streams[7].add_c2h(k % 2 ? 12'h018 : 12'h017, 64 * (k / 2), 64);
    streams[7].flush(32, 32);
    wait_response(pack_event(KIND_NOT_PLACED, 6, 12'h016, 4, 3000));
    flags[42] = 1;
    for (int k = 0; k < 250; k++)
      commands.push_back(command_message(9, 12'h019, next_entry - 1, 4096));
    wait_streams();
    wait_quiet();

    note("walks: resume after resync, the first PDU placed again needs a long walk");
    setup_queue(4, 1, 1, $urandom);
    entry_command(4, 12'h044, 16);
    drain_commands();
    streams[4].add_c2h(12'h044, 0, 224);
    streams[4].add_c2h(12'h044, 256, 224);
    streams[4].add_c2h(12'h044, 512, 224, DAMAGE_HEADER_DIGEST);
    for (int k = 3; k < 6; k++)
      streams[4].add_c2h(12'h044, 256 * k, 224);
    streams[4].flush(32, 32);
    streams[4].barrier(41);
    streams[4].add_c2h(12'h044, 256 * 6, 224);
    streams[4].flush(32, 32);
    streams[4].pause(200);
    streams[4].add_c2h(12'h044, 256 * 7, 224);
    streams[4].add_c2h(12'h044, 256 * 8, 224);
    streams[4].flush(32, 32);
    from = requests_seen.size();
    wait_request(4, from, seq);
    wait_blocked(4);
    confirmations.push_back(confirmation(4, seq, 0));
    wait_confirmations();
    wait_cycles(40);
    flags[41] = 1;
    wait_streams();
    wait_quiet();

    note("walks: PLACE_ENABLE clear, then BURST_MAX 3");
    setup_queue(5, 0, 0, $urandom);
    void'(setup_uniform(5, 12'h015, 4096, 3, 50));
    drain_commands();
    set_control(32'h0000_0003);
    streams[5].add_c2h(12'h015, 0, 1000);
    streams[5].flush(32, 32);
    wait_streams();
    wait_quiet();
    set_control(32'h0000_0103);
    streams[5].add_c2h(12'h015, 0, 6000);
    streams[5].add_c2h(12'h015, 6000, 6000);
    streams[5].flush(32, 32);
    wait_streams();
    wait_quiet();
    set_control(32'h0000_010F);

    // Start the buffer 300 bytes below the boundary, so that the beat over it is split at the page end
    note("walks: one SGE across a 4 GiB boundary of the host address");
    setup_queue(6, 0, 0, $urandom);
    commands.push_back(sge_message(next_entry, 1, 1, 0, 2048, 64'h0000_0013_0000_0000 - 300));
    commands.push_back(command_message(6, 12'h016, next_entry, 2048));
    next_entry = (next_entry + 1) % ENTRIES;
    entries_used++;
    drain_commands();
    streams[6].add_c2h(12'h016, 0, 2048, DAMAGE_NONE, 1);
    streams[6].flush(32, 32);
    wait_streams();
    wait_quiet();

    // Start a header at lane 17, so that DATAL byte 0 comes in lane 1 of the next beat, and set
    // bit 1 of DATAL and bit 17 of PLEN
    note("walks: a 128 KiB PDU whose header starts at lane 17");
    setup_queue(6, 0, 0, $urandom);
    void'(setup_uniform(6, 12'h01C, 4096, 33));
    drain_commands();
    align_header(6, 17);
    streams[6].add_c2h(12'h01C, 0, 131075, DAMAGE_NONE, 1);
    streams[6].flush(32, 32);
    wait_streams();
    wait_quiet();

    // Two commands take turns, so every PDU is looked up afresh. Its 8 data bytes in the header's beat
    // end 1 to 7 bytes past a 512-byte boundary, so the writer takes the piece in two halves and only
    // the first half closes a burst at the boundary.
    note("walks: first pieces across a 512-byte boundary, with the next beats back to back");
    setup_queue(12, 0, 0, $urandom);
    void'(setup_uniform(12, 12'h01D, 8192, 1));
    void'(setup_uniform(12, 12'h01E, 8192, 1));
    drain_commands();
    for (int k = 0; k < 14; k++)
      streams[12].add_c2h(k % 2 ? 12'h01E : 12'h01D, 512 * (k / 2 + 1) - k % 7 - 1, 200);
    streams[12].flush(32, 32);
    wait_streams();
    wait_quiet();

    walk_sge_writes();
    walk_latency();
    walk_latency_bound();
    walk_table_writes();
  endtask

  // The SGE writes of a new list wait for the pool while every lookup of another queue walks three 16-byte
  // entries inline. Both lists take every eighth entry, so that each write waits on a walk read of its own
  // bank. The walked list is used on past each write, so a write that lands in it is placed.
  task automatic walk_sge_writes();
    int lengths[$];
    note("walks: SGE writes of one queue while the other's lookups walk three entries inline in the same bank");
    setup_queue(13, 0, 0, $urandom);
    setup_queue(14, 0, 0, $urandom);
    next_entry = (next_entry + 7) / 8 * 8 % ENTRIES;
    for (int k = 0; k < 64; k++)
      lengths.push_back(16);
    void'(setup_command(13, 12'h01F, lengths, 0, 8));
    drain_commands();
    for (int k = 0; k < 21; k++)
      streams[13].add_c2h(12'h01F, 48 * k, 1);
    streams[13].flush(32, 32);

    // Write the new list once the walks have started
    while (!(rx_valid && rx_ready && rx_queue == 5'd13))
      @(posedge clk);
    wait_cycles(4);
    lengths.delete();
    for (int k = 0; k < 24; k++)
      lengths.push_back(128);
    void'(setup_command(14, 12'h020, lengths, 0, 8));
    drain_commands();
    wait_streams();
    wait_quiet();

    // Place the new command over every entry
    for (int k = 0; k < 6; k++)
      streams[14].add_c2h(12'h020, 512 * k, 512);
    streams[14].flush(32, 32);
    wait_streams();
    wait_quiet();
  endtask

  // Every lookup walks three 16-byte entries inline
  task automatic walk_latency();
    int lengths[$];
    int round_worst;
    note("walks: PDUs of one byte, each 48 bytes past the last over 16-byte entries, B after 1 to 20 cycles");
    b_delay_min = 1;
    b_delay_max = 20;
    setup_queue(11, 0, 0, $urandom);
    for (int c = 0; c < 4; c++) begin
      int count;
      count = pick(32, 52);
      void'(setup_uniform(11, 12'h0B0 + c, 16, 3 * count));
      drain_commands();
      for (int k = 0; k < count; k++)
        streams[11].add_c2h(12'h0B0 + c, 48 * k, 1);
      streams[11].flush(32, 32);
      wait_streams();
      wait_quiet();
    end

    // Each PDU's two bytes cross an entry end, and the next PDU starts three entries on. A 4 KiB PDU goes
    // first, so that the burst follows a run of full data beats without a pause.
    note("walks: a 4 KiB PDU, then PDUs of two bytes across an entry end, each 64 bytes past the last, four rounds");
    round_worst = 0;
    setup_queue(14, 0, 0, $urandom);
    for (int i = 0; i < 164; i++)
      lengths.push_back(16);
    for (int round = 0; round < 4; round++) begin
      int first;
      int second;
      int worst;
      int samples;
      int skipped;
      first = ((2 + round) << 6) | 6'h35;
      second = ((2 + round) << 6) | 6'h34;
      void'(setup_uniform(14, first, 4096, 1));
      void'(setup_command(14, second, lengths));
      drain_commands();
      wait_quiet();

      // Measure the round's worst latency on its own
      worst = latency_worst;
      latency_worst = 0;
      samples = latency_samples;
      skipped = latency_skipped;
      streams[14].add_c2h(first, 0, 4096);
      for (int k = 0; k < 40; k++)
        streams[14].add_c2h(second, 64 * k + 15, 2);
      streams[14].flush(32, 32);
      wait_streams();
      wait_quiet();
      note($sformatf("walks: round %0d, worst header latency %0d cycles over %0d PDUs, %0d left out", round + 1,
                     latency_worst, latency_samples - samples, latency_skipped - skipped));
      if (latency_samples == samples)
        fail($sformatf("walks: round %0d, no header latency measured", round + 1));
      if (latency_worst > WALK_LATENCY_BOUND)
        fail($sformatf("walks: round %0d, worst header latency %0d cycles, over the bound of %0d", round + 1,
                       latency_worst, WALK_LATENCY_BOUND));
      if (latency_worst > round_worst)
        round_worst = latency_worst;
      if (worst > latency_worst)
        latency_worst = worst;

      // Tear both commands down before the next round
      commands.push_back(teardown_message(14, first));
      commands.push_back(teardown_message(14, second));
      wait_response(pack_event(KIND_TEARDOWN_DONE, 14, first, 0, 0));
      wait_response(pack_event(KIND_TEARDOWN_DONE, 14, second, 0, 0));
    end
    wait_quiet();
    $display("FIGURE walk_latency_cycles %0d", round_worst);
  endtask

  // Full data beats over one-byte entries cost the walker 64 cycles each. A 4 KiB entry goes first, so
  // that the walker's mean work is one cycle and every credit is out when the one-byte entries begin. The
  // header of the next PDU then follows as many of those beats as the credits let in before it, and its
  // own lookup walks 3 entries. The rounds move the header by 4 bytes at a time against the credit loop.
  task automatic walk_latency_bound();
    note("walks: full beats over one-byte SGE entries after a 4 KiB entry, then a header that walks 3 entries");
    b_delay_min = 1;
    b_delay_max = 20;
    setup_queue(15, 0, 0, $urandom);
    for (int round = 0; round < 5; round++) begin
      int lengths[$];
      int count;
      count = 316 + 4 * round;
      lengths.push_back(4096);
      for (int i = 0; i < count; i++)
        lengths.push_back(1);
      void'(setup_command(15, 12'h0C0 + 2 * round, lengths));
      void'(setup_uniform(15, 12'h0C1 + 2 * round, 16, 8));
      drain_commands();
      streams[15].add_c2h(12'h0C0 + 2 * round, 0, 4096 + count, DAMAGE_NONE, 1);
      streams[15].add_c2h(12'h0C1 + 2 * round, 48, 8, DAMAGE_NONE, 1);
      streams[15].flush(32, 32);
      wait_streams();
      wait_quiet();
    end
  endtask

  // Offer COMMAND_SETUP messages on cmd_ back to back, alternating between a queue and another, until told
  // to stop. Each one writes the command table.
  bit setups_on;

  task automatic offer_setups(int queue, int other, int head, int length);
    setups_on = 1;
    fork
      begin
        int k;
        k = 0;
        while (setups_on) begin
          if (commands.size() < 3) begin
            commands.push_back(command_message(k % 2 ? other : queue, ((1 + k % 8) << 6) | 6'h30, head, length));
            k++;
          end
          @(posedge clk);
        end
      end
    join_none
  endtask

  // Stop the setups and report how many cmd_ took
  task automatic stop_setups(int accepted_before, longint start);
    setups_on = 0;
    drain_commands();
    note($sformatf("walks: %0d setups accepted on cmd_ in %0d cycles", commands_accepted - accepted_before,
                   cycle - start));
  endtask

  // Lookups behind table writes. Two commands take turns on one queue with PDUs of two bytes across an entry
  // end, so that every lookup walks 3 entries from the table cursor that the other command's header has just
  // written back, and every fourth pair is followed by a PDU of a third command that lies more than 3
  // entries past its cursor and is walked in idle cycles. The first pass has a quiet cmd_, and the second
  // offers setups back to back, half of them on the stream's own queue. Then the longest round of
  // walk_latency_bound runs again with setups offered.
  task automatic walk_table_writes();
    int lengths[$];
    int accepted;
    int quiet_worst;
    int busy_worst;
    int worst;
    longint start;
    note("walks: lookups from a written-back cursor and idle-cycle walks, with a quiet cmd_ and with setups back to back");
    b_delay_min = 1;
    b_delay_max = 20;
    setup_queue(16, 0, 0, $urandom);
    setup_queue(17, 0, 0, $urandom);
    worst = latency_worst;
    for (int pass = 0; pass < 2; pass++) begin
      int opening;
      int turn_a;
      int turn_b;
      int skipped;
      opening = (1 << 6) | (6'h20 + 4 * pass);
      turn_a = opening + 1;
      turn_b = opening + 2;
      skipped = opening + 3;
      lengths.delete();
      for (int i = 0; i < 164; i++)
        lengths.push_back(16);
      void'(setup_uniform(16, opening, 4096, 1));
      void'(setup_command(16, turn_a, lengths));
      void'(setup_command(16, turn_b, lengths));
      void'(setup_uniform(16, skipped, 16, 110));
      drain_commands();
      wait_quiet();

      // Measure the pass on its own
      latency_worst = 0;
      accepted = commands_accepted;
      start = cycle;
      if (pass == 1)
        offer_setups(16, 17, next_entry - 1, 4096);
      streams[16].add_c2h(opening, 0, 4096);
      for (int k = 0; k < 40; k++) begin
        streams[16].add_c2h(turn_a, 64 * k + 15, 2);
        streams[16].add_c2h(turn_b, 64 * k + 15, 2);
        if (k % 4 == 3)
          streams[16].add_c2h(skipped, 160 * (k / 4) + 100, 2);
      end
      streams[16].flush(32, 32);
      wait_streams();
      wait_cycles(200);
      if (pass == 1) begin
        stop_setups(accepted, start);
        busy_worst = latency_worst;
      end else begin
        quiet_worst = latency_worst;
      end
      wait_quiet();
      note($sformatf("walks: pass %0d, worst header latency %0d cycles", pass + 1, latency_worst));
    end
    note($sformatf("walks: worst header latency %0d cycles with a quiet cmd_, %0d with setups back to back",
                   quiet_worst, busy_worst));
    if (worst < busy_worst)
      worst = busy_worst;
    if (worst < quiet_worst)
      worst = quiet_worst;

    // The longest round of walk_latency_bound, with setups on the header's own queue offered from 1 to 4
    // beats before the header's beat, so that the ones marked ahead of its descriptor are written only after
    // the beats ahead have left P, while it waits in T. In the last two rounds one setup follows each of 4
    // beats that end 1 or 2 beats before the header's, so that each holds another beat in T.
    note("walks: full beats over one-byte SGE entries, then a header that walks 3 entries, setups from just before it");
    setup_queue(18, 0, 0, $urandom);
    busy_worst = 0;
    for (int round = 0; round < 6; round++) begin
      int total;
      int skip;
      lengths.delete();
      lengths.push_back(4096);
      for (int i = 0; i < 332; i++)
        lengths.push_back(1);
      void'(setup_command(18, 12'h0D0 + 2 * round, lengths));
      void'(setup_uniform(18, 12'h0D1 + 2 * round, 16, 8));
      drain_commands();
      wait_quiet();
      latency_worst = 0;
      streams[18].add_c2h(12'h0D0 + 2 * round, 0, 4096 + 332, DAMAGE_NONE, 1);
      streams[18].add_c2h(12'h0D1 + 2 * round, 48, 8, DAMAGE_NONE, 1);
      streams[18].flush(32, 32);

      // Start the setups a few beats before the one that completes the header
      total = (24 + 4096 + 332 + 23) / 32 + 1;
      skip = round < 4 ? total - 1 - round : total - 4 - (round - 4);
      for (int seen = 0; seen < skip && !(streams_empty() && presented_queue < 0); ) begin
        @(posedge clk);
        if (rx_valid && rx_ready && rx_queue == 5'd18)
          seen++;
      end
      accepted = commands_accepted;
      start = cycle;
      if (round < 4) begin
        offer_setups(18, 18, next_entry - 1, 4096);
      end else begin
        for (int k = 0; k < 4; k++) begin
          commands.push_back(command_message(18, ((1 + k) << 6) | 6'h30, next_entry - 1, 4096));
          do
            @(posedge clk);
          while (!(rx_valid && rx_ready && rx_queue == 5'd18) && !(streams_empty() && presented_queue < 0));
        end
      end
      wait_streams();
      wait_cycles(1000);
      stop_setups(accepted, start);
      wait_quiet();
      note($sformatf("walks: round %0d, worst header latency %0d cycles", round + 1, latency_worst));
      if (busy_worst < latency_worst)
        busy_worst = latency_worst;
    end
    latency_worst = busy_worst;
    if (latency_worst < worst)
      latency_worst = worst;
  endtask

  // Let a command's PDU arrive in full while AWREADY is held low, then tear the command down before the
  // host takes its bursts
  task automatic teardown_after_arrival();
    note("teardown: PDUs accepted in full behind a held AW channel, then their teardown");
    b_delay_min = 2;
    b_delay_max = 8;
    setup_queue(26, 0, 0, $urandom);
    setup_queue(27, 0, 0, $urandom);
    drain_commands();
    for (int variant = 0; variant < 3; variant++) begin
      int cid;
      int total;
      int lengths[$];
      string hold;
      string sizes;
      cid = 12'h01A + variant;
      case (variant)
        0: lengths = '{8, 25, 17, 20, 9, 24, 18, 25};
        1: lengths = '{12, 22, 16, 25, 8, 21, 23, 25};
        default: lengths = '{156};
      endcase
      total = setup_command(26, cid, lengths);
      if (variant == 2)
        void'(setup_uniform(27, 12'h01F, 30, 4));
      drain_commands();
      wait_cycles(20);

      // Hold AWREADY alone, then with WREADY, then behind the bursts of a command of queue 27
      case (variant)
        0: hold = "AWREADY low";
        1: hold = "AWREADY and WREADY low";
        default: hold = "AWREADY low, behind the bursts of a PDU of queue 27";
      endcase
      sizes = "";
      foreach (lengths[i]) begin
        if (i > 0)
          sizes = {sizes, " "};
        sizes = {sizes, $sformatf("%0d", lengths[i])};
      end
      note($sformatf("teardown: CID 0x%03h, %0d bytes in SGE entries of %s bytes, %s", cid, total, sizes, hold));
      aw_mode = AW_RANDOM;
      aw_ready_percent = 0;
      w_ready_percent = variant == 1 ? 0 : 100;
      wait_cycles(2);
      if (variant == 2) begin
        streams[27].add_c2h(12'h01F, 0, 120, DAMAGE_NONE, 1);
        streams[27].flush(32, 32);
        wait_offered(100);
      end
      streams[26].add_c2h(cid, 0, total, DAMAGE_NONE, 1);
      streams[26].flush(32, 32);
      wait_offered(300);

      // Tear down 200 cycles after the last beat, and open the host 100 cycles later
      wait_cycles(200);
      if (!streams_empty())
        note("teardown: the PDU is still arriving at its teardown");
      commands.push_back(teardown_message(26, cid));
      drain_commands();
      wait_cycles(100);
      aw_ready_percent = 100;
      w_ready_percent = 100;
      wait_response(pack_event(KIND_TEARDOWN_DONE, 26, cid, 0, 0));
      aw_mode = AW_ALWAYS;
      wait_streams();
      wait_quiet(5000);
    end

    // Both PDUs are accepted before the setup that replaces their command, and the second one still waits
    // inside the engine behind the bursts of the first
    note("teardown: command replaced while two of its PDUs wait behind a held AW channel");
    begin
      int lengths[$];
      lengths = '{8, 25, 17, 20, 9, 24, 18, 25, 20};
      void'(setup_command(26, 12'h01D, lengths));
      drain_commands();
      wait_cycles(20);
      aw_mode = AW_RANDOM;
      aw_ready_percent = 0;
      wait_cycles(2);
      streams[26].add_c2h(12'h01D, 0, 146);
      streams[26].add_c2h(12'h01D, 146, 20, DAMAGE_NONE, 1);
      streams[26].flush(32, 32);
      wait_offered(300);
      wait_cycles(200);
      if (!streams_empty())
        note("teardown: the second PDU is still arriving at the setup");
      void'(setup_uniform(26, 12'h05D, 64, 4));
      drain_commands();
      wait_cycles(100);
      aw_ready_percent = 100;
      aw_mode = AW_ALWAYS;
      wait_streams();
      wait_quiet(5000);
      streams[26].add_c2h(12'h05D, 0, 256, DAMAGE_NONE, 1);
      streams[26].flush(32, 32);
      wait_streams();
      wait_quiet();
    end
  endtask

  // Tear a command down while its PDU still arrives beat by beat beside a second queue, 32 to 35 beats into the
  // PDU. Bytes accepted more than 12 cycles after the teardown must not be written.
  task automatic teardown_while_arriving();
    note("teardown: mid-PDU with the queue's stream still arriving, beat by beat beside a second queue");
    interleave = INTERLEAVE_ROUND_ROBIN;
    setup_queue(18, 0, 0, $urandom);
    setup_queue(19, 0, 0, $urandom);
    drain_commands();
    for (int delay = 0; delay < 4; delay++) begin
      int taken;
      void'(setup_uniform(18, 12'h028 + delay, 512, 4));
      void'(setup_uniform(19, 12'h028 + delay, 512, 4));
      drain_commands();
      streams[18].add_c2h(12'h028 + delay, 0, 2048, DAMAGE_NONE, 1);
      streams[19].add_c2h(12'h028 + delay, 0, 2048, DAMAGE_NONE, 1);
      streams[18].flush(32, 32);
      streams[19].flush(32, 32);

      // Count the torn-down queue's beats from its first
      taken = 0;
      while (taken < 32 + delay) begin
        @(posedge clk);
        if (rx_valid && rx_ready && rx_queue == 5'd18)
          taken++;
      end
      commands.push_back(teardown_message(18, 12'h028 + delay));
      wait_response(pack_event(KIND_TEARDOWN_DONE, 18, 12'h028 + delay, 0, 0));
      wait_streams();
      wait_quiet();
    end
    interleave = INTERLEAVE_SEGMENTS;
  endtask

  task automatic test_teardown();
    int head;
    note("teardown: an empty slot, and a set-up slot without traffic");
    interleave = INTERLEAVE_SEGMENTS;
    b_delay_min = 250;
    b_delay_max = 350;
    commands.push_back(teardown_message(20, 12'h013));
    setup_queue(21, 0, 0, $urandom);
    void'(setup_uniform(21, 12'h0D1, 512, 2));
    commands.push_back(teardown_message(21, 12'h0D1));
    drain_commands();

    note("teardown: background traffic on queues 10 to 17");
    for (int q = 10; q < 18; q++)
      setup_queue(q, chance(50), chance(50), $urandom);
    for (int q = 10; q < 18; q++)
      random_queue_traffic(q, 2, 8 * q, 4000, 12000, 500, 4096, 500, 4096, 30, 5);
    drain_commands();
    for (int q = 10; q < 18; q++)
      streams[q].flush(32, 32, 16, 40);

    note("teardown: mid-PDU with the queue paused");
    setup_queue(4, 1, 1, $urandom);
    void'(setup_uniform(4, 12'h021, 4096, 4, 50));
    void'(setup_uniform(4, 12'h022, 4096, 1, 50));
    drain_commands();
    streams[4].add_c2h(12'h021, 0, 16384, DAMAGE_NONE, 1);
    streams[4].flush(32, 32, 16, 40, 8192);
    streams[4].barrier(1);
    streams[4].flush(32, 32);
    streams[4].add_c2h(12'h022, 0, 2048, DAMAGE_NONE, 1);
    streams[4].flush(32, 32);
    wait_blocked(4);
    commands.push_back(teardown_message(4, 12'h021));
    wait_response(pack_event(KIND_TEARDOWN_DONE, 4, 12'h021, 0, 0));
    flags[1] = 1;

    note("teardown: 0x0045 torn down with writes in flight, slot reused at once for 0x0085");
    setup_queue(5, 0, 1, $urandom);
    void'(setup_uniform(5, 12'h045, 2048, 2, 50));
    drain_commands();
    streams[5].add_c2h(12'h045, 0, 2048);
    streams[5].flush(32, 32);
    wait_streams();
    wait_cycles(30);
    commands.push_back(teardown_message(5, 12'h045));
    void'(setup_uniform(5, 12'h085, 2048, 2, 50));
    drain_commands();
    wait_cycles(32);
    streams[5].add_c2h(12'h045, 2048, 1024);
    streams[5].add_c2h(12'h085, 0, 3000, DAMAGE_NONE, 1);
    streams[5].flush(32, 32);
    wait_streams();

    note("teardown: slot torn down and set up again during its idle-cycle walk");
    setup_queue(6, 0, 0, $urandom);
    void'(setup_uniform(6, 12'h007, 16, 600));
    drain_commands();
    streams[6].add_c2h(12'h007, 8000, 16);
    streams[6].flush(32, 32);
    wait_response(pack_event(KIND_NOT_PLACED, 6, 12'h007, 4, 8000));
    commands.push_back(teardown_message(6, 12'h007));
    void'(setup_uniform(6, 12'h047, 64, 2));
    drain_commands();
    wait_cycles(32);
    streams[6].add_c2h(12'h047, 0, 100);
    streams[6].flush(32, 32);

    // The same setup sent again leaves the placement unchanged, whichever side of the lookup it lands on
    note("teardown: setup of a slot repeated while its PDU is looked up");
    setup_queue(22, 0, 0, $urandom);
    drain_commands();
    for (int delay = 0; delay < 16; delay++) begin
      int head;
      head = next_entry;
      void'(setup_uniform(22, 12'h010 + delay, 4096, 1));
      drain_commands();
      wait_cycles(8);
      streams[22].add_c2h(12'h010 + delay, 0, 200, DAMAGE_NONE, 1);
      streams[22].flush(32, 32);
      @(posedge clk);
      while (!(rx_valid && rx_ready && rx_queue == 5'd22))
        @(posedge clk);
      wait_cycles(delay);
      commands.push_back(command_message(22, 12'h010 + delay, head, 4096));
      drain_commands();
      wait_streams();
      wait_quiet(3000);
    end

    // Each message writes the PDU's slot without changing the outcome, so the result does not depend on
    // which side of the lookup it lands
    note("teardown: teardown and setups racing the lookup of PDUs that fail reasons 1, 2, 3 and 5");
    setup_queue(24, 0, 0, $urandom);
    setup_queue(25, 0, 0, $urandom);
    void'(setup_uniform(25, 12'h000, 4096, 1));
    head = next_entry - 1;
    drain_commands();
    for (int delay = 0; delay < 16; delay++) begin
      race_lookup(24, 12'h000 + delay, 0, 64, teardown_message(24, 12'h000 + delay), delay);
      wait_response(pack_event(KIND_NOT_PLACED, 24, 12'h000 + delay, 1, 0));
      commands.push_back(command_message(24, 12'h010 + delay, head, 4096));
      commands.push_back(command_message(24, 12'h020 + delay, head, 100));
      commands.push_back(command_message(24, 12'h030 + delay, head, 4096));
      drain_commands();
      race_lookup(24, 12'h050 + delay, 0, 64, command_message(24, 12'h010 + delay, head, 4096), delay);
      wait_response(pack_event(KIND_NOT_PLACED, 24, 12'h050 + delay, 2, 0));
      race_lookup(24, 12'h020 + delay, 0, 200, command_message(24, 12'h020 + delay, head, 100), delay);
      wait_response(pack_event(KIND_NOT_PLACED, 24, 12'h020 + delay, 3, 0));
      race_lookup(24, 16'h0430 + delay, 0, 64, command_message(24, 12'h030 + delay, head, 4096), delay);
      wait_response(pack_event(KIND_NOT_PLACED, 24, 16'h0430 + delay, 5, 0));
    end
    wait_quiet();

    note("teardown: setups racing the lookup with PLACE_ENABLE clear");
    set_control(32'h0000_000F);
    for (int delay = 0; delay < 16; delay++) begin
      race_lookup(25, 12'h000, 64 * delay, 64, command_message(25, 12'h000, head, 4096), delay);
      wait_response(pack_event(KIND_NOT_PLACED, 25, 12'h000, 7, 64 * delay));
    end
    set_control(32'h0000_010F);
    wait_quiet();

    note("teardown: mid-PDU with its last beats still in the engine");
    setup_queue(23, 0, 0, $urandom);
    drain_commands();
    for (int delay = 0; delay < 8; delay++) begin
      void'(setup_uniform(23, 12'h008 + delay, 128, 32));
      drain_commands();
      streams[23].add_c2h(12'h008 + delay, 0, 2048, DAMAGE_NONE, 1);
      streams[23].flush(32, 32, 16, 46, 24 + 512);
      streams[23].barrier(200 + delay);
      streams[23].flush(32, 32);
      wait_blocked(23, 20000, 0);
      wait_cycles(delay);
      commands.push_back(teardown_message(23, 12'h008 + delay));
      wait_response(pack_event(KIND_TEARDOWN_DONE, 23, 12'h008 + delay, 0, 0));
      flags[200 + delay] = 1;
      wait_streams();
    end
    wait_quiet();

    note("teardown: two setups of one slot, and CIDs with bits 15:10 set");
    setup_queue(7, 1, 0, $urandom);
    void'(setup_uniform(7, 12'h010, 1024, 1));
    void'(setup_uniform(7, 12'h050, 1024, 1));
    commands.push_back(command_message(7, 16'h0801, 0, 100));
    commands.push_back(teardown_message(7, 16'h8001));
    drain_commands();
    wait_cycles(32);
    streams[7].add_c2h(12'h050, 0, 1024);
    streams[7].add_c2h(12'h010, 0, 100);
    streams[7].add_c2h(16'h0403, 0, 100);
    streams[7].add_c2h(16'h0410, 0, 100);
    streams[7].flush(1, 32);
    wait_streams();
    wait_quiet();

    teardown_while_arriving();
    teardown_after_arrival();
  endtask

  // A slot message or queue setup taken at the edge after a message whose REJECTED answer waits for room in a
  // full response queue, with traffic of two queues offered 100 cycles later. Queue 28 is A and 29 is B.
  task automatic stream_behind_rejected();
    string names[3];
    names = '{"TEARDOWN", "COMMAND_SETUP", "QUEUE_SETUP"};
    setup_queue(28, 0, 0, $urandom);
    setup_queue(29, 0, 0, $urandom);
    void'(setup_uniform(28, 12'h050, 4000, 5));
    void'(setup_uniform(28, 12'h051, 4000, 5));
    void'(setup_uniform(29, 12'h052, 4000, 5));
    drain_commands();
    wait_quiet();

    for (int variant = 0; variant < 3; variant++) begin
      bit [127:0] held;
      longint rejected_at;
      longint held_at;
      longint offered_at;
      int offered[2];
      int taken[2];
      note($sformatf("errors: %s taken behind a REJECTED answer that waits for room, then traffic on queues 28 and 29",
                     names[variant]));

      // Fill the response queue with NOT_PLACED events of an empty slot
      response_ready_percent = 0;
      events_droppable = 1;
      for (int k = 0; k < 24; k++)
        streams[28].add_c2h(12'h03F, 2000 * variant + 64 * k, pick(1, 40));
      streams[28].flush(32, 32);
      wait_streams();
      wait_cycles(200);

      // Send the message that follows the rejected one. A new list is written ahead of the rejected message,
      // so that its setup is the message taken behind the waiting answer.
      case (variant)
        0: held = teardown_message(28, 12'h050);
        1: begin
          void'(setup_uniform(28, 12'h090, 4000, 5));
          held = commands.pop_back();
        end
        default: begin
          held = queue_setup_message(30, 0, 0, 1, 32'h0100_0000 * variant);
          streams[30].next_seq = 32'h0100_0000 * variant;
        end
      endcase
      commands.push_back({124'h0, 4'h9});
      commands.push_back(held);

      // Find the edges that take both messages
      rejected_at = -1;
      held_at = -1;
      while (rejected_at < 0 && commands.size() > 0) begin
        @(posedge clk);
        if (cmd_valid && cmd_ready && cmd_data[3:0] == 4'h9)
          rejected_at = cycle;
      end
      if (rejected_at < 0) begin
        fail("errors: rejected message not seen on cmd_");
        rejected_at = cycle;
      end
      while (cycle < rejected_at + 99) begin
        @(posedge clk);
        if (cmd_valid && cmd_ready && cmd_data == held && held_at < 0)
          held_at = cycle;
      end
      if (held_at < 0)
        note($sformatf("errors: rejected message taken at cycle %0d, the %s not taken before the traffic",
                       rejected_at, names[variant]));
      else
        note($sformatf("errors: rejected message taken at cycle %0d, the %s at cycle %0d", rejected_at,
                       names[variant], held_at));

      // Offer a 4,000-byte PDU of B and an 8-byte PDU of A from 100 cycles after the rejected message
      streams[29].add_c2h(12'h052, 4000 * variant, 4000);
      streams[29].flush(32, 32);
      streams[28].add_c2h(12'h051, 8 * variant, 8);
      streams[28].flush(32, 32);
      offered[0] = streams[28].items.size();
      offered[1] = streams[29].items.size();
      taken = '{0, 0};
      offered_at = cycle;

      // Allow 1,000 cycles for the 127 beats, several times what one beat a cycle from the credit counter needs
      // with the host ready
      while (cycle < offered_at + 1000 && taken[0] + taken[1] < offered[0] + offered[1]) begin
        @(posedge clk);
        if (rx_valid && rx_ready && rx_queue == 5'd28)
          taken[0]++;
        if (rx_valid && rx_ready && rx_queue == 5'd29)
          taken[1]++;
      end
      if (taken[0] + taken[1] < offered[0] + offered[1])
        fail($sformatf("errors: stream stopped behind a %s that waits for a REJECTED answer: %0d of %0d beats of queue 28 and %0d of %0d of queue 29 taken in %0d cycles with cmd_rsp_ready low",
                       names[variant], taken[0], offered[0], taken[1], offered[1], cycle - offered_at));
      else
        note($sformatf("errors: %0d beats of queues 28 and 29 taken in %0d cycles with cmd_rsp_ready low",
                       offered[0] + offered[1], cycle - offered_at));

      // Take the answers, events and writes
      events_droppable = 0;
      response_ready_percent = 100;
      drain_commands();
      wait_streams();
      wait_quiet();
      check_registers();
    end
  endtask

  task automatic test_errors();
    int cids[8];
    note("errors: corrupted data and digests, SLVERR and DECERR responses");
    interleave = INTERLEAVE_SEGMENTS;
    b_delay_min = 10;
    b_delay_max = 120;
    error_percent = 6;
    for (int q = 0; q < 8; q++)
      setup_queue(q, q % 2, 1, $urandom);

    // Spread the generations so that write errors carry every CID bit. They
    // are computed rather than drawn, to keep the run's random sequence.
    for (int q = 0; q < 8; q++) begin
      cids[q] = (((7 * q + 2) % 16) << 6) | (12'h030 + q);
      void'(setup_uniform(q, cids[q], 1024, 8, 30));
      for (int k = 0; k < 8; k++)
        streams[q].add_c2h(cids[q], 1024 * k, 1024, (k + q) % 3 == 1 ? (k % 2 ? DAMAGE_DATA : DAMAGE_DATA_DIGEST) :
                           DAMAGE_NONE);
    end
    drain_commands();
    for (int q = 0; q < 8; q++)
      streams[q].flush(8, 32, 16, 30);
    streams[6].add_other(8'h05, 24, DAMAGE_HLEN);
    streams[6].flush(8, 32);
    streams[6].add_c2h(cids[6], 0, 100);
    streams[6].flush(8, 32);
    streams[7].add_c2h(cids[7], 0, 100, DAMAGE_HEADER_DIGEST);
    streams[7].flush(32, 32);
    streams[7].add_c2h(cids[7], 100, 100);
    streams[7].flush(8, 32);
    wait_streams();
    wait_quiet();
    error_percent = 0;

    note("errors: rejected messages");
    commands.push_back(128'h0);
    commands.push_back({64'h1234_5678_9ABC_DEF0, 64'h0000_0000_0000_0055});
    commands.push_back({124'h0, 4'hF});
    commands.push_back(command_message(9, 12'h019, 0, 0));
    commands.push_back(command_message(9, 16'h2019, 0, 64));
    drain_commands();

    // PLEN and the header digest agree with the damaged PDO, so only the PDO check rejects the header
    note("errors: PDO of the other digest setting, in one beat and across two, and an empty SGE_WRITE");
    setup_queue(18, 0, 0, $urandom);
    setup_queue(19, 1, 1, $urandom);
    entry_command(18, 12'h032, 8);
    commands.push_back(sge_message(next_entry - 8, 1, 1, 0, 0, 64'h0000_00AB_CD00_0000));
    entry_command(19, 12'h033, 8);
    drain_commands();
    streams[18].add_c2h(12'h032, 0, 100);
    streams[18].add_c2h(12'h032, 100, 100, DAMAGE_PDO);
    streams[18].add_c2h(12'h032, 200, 100);
    streams[18].add_c2h(12'h032, 300, 100);
    streams[18].flush(32, 32);
    streams[19].add_c2h(12'h033, 0, 61);
    streams[19].add_c2h(12'h033, 61, 100, DAMAGE_PDO);
    streams[19].add_c2h(12'h033, 161, 100);
    streams[19].add_c2h(12'h033, 261, 100);
    streams[19].flush(32, 32);
    wait_streams();
    wait_quiet();

    note("errors: response queue held full while PDUs of an empty slot raise events");
    setup_queue(9, 0, 0, $urandom);
    drain_commands();
    wait_cycles(20);
    response_ready_percent = 0;
    events_droppable = 1;
    for (int k = 0; k < 40; k++)
      streams[9].add_c2h(12'h03F, 100 * k, 60);
    streams[9].flush(32, 32);
    wait_streams();
    wait_cycles(100);
    commands.push_back(teardown_message(9, 12'h03F));
    wait_cycles(200);
    events_droppable = 0;
    response_ready_percent = 100;
    drain_commands();
    wait_quiet();

    // Move the queue's write position by eight entries, so the full queue wraps at another entry
    note("errors: response queue held full again, eight entries further on");
    for (int k = 0; k < 8; k++)
      streams[9].add_c2h(12'h03E, 100 * k, 60);
    streams[9].flush(32, 32);
    wait_streams();
    wait_quiet();
    response_ready_percent = 0;
    events_droppable = 1;
    for (int k = 0; k < 24; k++)
      streams[9].add_c2h(12'h03D, 100 * k, 60);
    streams[9].flush(32, 32);
    wait_streams();
    wait_cycles(100);
    events_droppable = 0;
    response_ready_percent = 100;
    wait_quiet();

    // The first burst closes a cycle after it opens, at a word end, while the queue's next beat
    // is still in the ingress pipeline; that beat has a sequence gap, so no later burst follows.
    note("errors: first burst ends on a word end, then a sequence gap ends the PDU");
    for (int delay = 0; delay < 8; delay++) begin
      int queue;
      longint unsigned address;
      queue = 10 + delay;
      setup_queue(queue, 0, 0, $urandom);
      address = host_buffer(4096, 24);
      commands.push_back(sge_message(next_entry, 1, 1, 0, 4096, address));
      commands.push_back(command_message(queue, 12'h040 + delay, next_entry, 4096));
      next_entry = (next_entry + 1) % ENTRIES;
      entries_used++;
      drain_commands();
      streams[queue].add_c2h(12'h040 + delay, 0, 200);
      streams[queue].flush(32, 32, 16, 46, 32);
      if (delay > 0)
        streams[queue].pause(delay);
      streams[queue].drop(8);
      streams[queue].flush(32, 32);
      wait_streams();
      wait_quiet(3000);
    end

    // Hold every B response until the tracker has filled, and make each one an
    // error, so that the generation kept by every entry reaches an event's CID
    note("errors: SLVERR and DECERR through every tracker entry");
    b_delay_min = 1200;
    b_delay_max = 1200;
    error_percent = 100;
    for (int q = 0; q < 8; q++) begin
      setup_queue(20 + q, 0, 0, $urandom);
      cids[q] = ((q + 1) << 6) | 12'h02A;
      void'(setup_uniform(20 + q, cids[q], 4096, 2));
      for (int k = 0; k < 8; k++)
        streams[20 + q].add_c2h(cids[q], 1024 * k, 1024);
    end
    drain_commands();
    error_ids = '0;
    for (int q = 0; q < 8; q++)
      streams[20 + q].flush(32, 32);
    wait_streams();
    wait_quiet();
    error_percent = 0;
    if ($countones(error_ids) != TRACKER_ENTRIES)
      fail($sformatf("error responses reached %0d of the %0d tracker entries", $countones(error_ids),
                     TRACKER_ENTRIES));
    else
      note($sformatf("error responses reached all %0d tracker entries", TRACKER_ENTRIES));

    b_delay_min = 10;
    b_delay_max = 120;
    stream_behind_rejected();
  endtask

  task automatic test_host();
    int modes[4];
    note("host: 16 queues under each host mode");
    interleave = INTERLEAVE_SEGMENTS;
    modes = '{AW_AFTER_WLAST, AW_AFTER_WVALID, AW_RANDOM, AW_ALWAYS};
    for (int q = 0; q < 16; q++)
      setup_queue(q, chance(50), chance(50), $urandom);
    drain_commands();
    for (int m = 0; m < 4; m++) begin
      aw_mode = modes[m];
      aw_ready_percent = 40;
      w_ready_percent = m == 0 ? 100 : (m == 3 ? 100 : 60);
      b_delay_min = m == 3 ? 4 : 30;
      b_delay_max = m == 3 ? 20 : 500;
      note($sformatf("host: AWREADY mode %0d, WREADY %0d%%, B after %0d to %0d cycles", aw_mode, w_ready_percent,
                     b_delay_min, b_delay_max));
      for (int q = 0; q < 16; q++)
        random_queue_traffic(q, 1, 16 * m + q % 16, 1500, 4000, 100, 2000, 256, 3000, 50, 0);
      drain_commands();
      for (int q = 0; q < 16; q++)
        streams[q].flush(32, 32, 16, 40);
      wait_streams();
      wait_quiet();
    end

    // Answer B only in the first 2 cycles of every 27, so the tracker fills and an open burst waits up to about
    // 20 cycles for its next piece. Queue 21 sends a PDU of an unknown command beat by beat between the beats
    // of queue 20, so the continuation often waits in placement's FIFO behind beats that place nothing. Each
    // buffer starts 24 bytes into a word, so every data beat fills one host word.
    note("host: B responses in batches 27 cycles apart, BURST_MAX 3, beats of a PDU not placed in between");
    aw_mode = AW_ALWAYS;
    w_ready_percent = 100;
    b_delay_min = 20;
    b_delay_max = 40;
    b_batch_period = 27;
    b_batch_open = 2;
    setup_queue(20, 0, 0, $urandom);
    setup_queue(21, 0, 0, $urandom);
    set_control(32'h0000_0103);
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 8; k++)
        commands.push_back(sge_message((next_entry + k) % ENTRIES, k == 0, k == 7, (next_entry + k + 1) % ENTRIES,
                                       4096, host_buffer(4096, 24)));
      commands.push_back(command_message(20, 12'h0F4 + round, next_entry, 32768));
      next_entry = (next_entry + 8) % ENTRIES;
      entries_used += 8;
      drain_commands();
      streams[20].add_c2h(12'h0F4 + round, 0, 32768, DAMAGE_NONE, 1);
      streams[21].add_c2h(12'h0F5 + round, 0, 32768, DAMAGE_NONE, 1);
      streams[20].flush(32, 32, 1, 1);
      streams[21].flush(32, 32, 1, 1);
      wait_streams();
      wait_quiet();
    end
    b_batch_period = 0;
    set_control(32'h0000_010F);

    note("host: B response with an ID that is not outstanding");
    stray_b_id = 17;
    stray_b_response = 2;
    stray_b = 1;
    wait_cycles(50);
  endtask

  // Queue setups with a beat at the new sequence, or a confirmation of the old request, a few edges behind
  task automatic setup_order();
    int unsigned seq;
    int from;
    note("resync: first beat at the new sequence offered 1 to 3 cycles after a queue setup");
    setup_queue(18, 0, 0, $urandom);
    void'(setup_uniform(18, 12'h012, 4096, 1));
    drain_commands();
    for (int delay = 1; delay <= 3; delay++) begin
      bit [127:0] message;
      longint setup_edge;
      longint beat_edge;
      wait_cycles(30);
      @(negedge clk);
      setup_queue(18, delay % 2, delay / 2 % 2, $urandom);
      message = commands[$];
      streams[18].barrier(180 + delay);
      streams[18].add_c2h(12'h012, 256 * delay, 200);
      streams[18].flush(32, 32);

      // Release the beat only once the setup is taken, so that it can never come first
      fork
        begin
          do @(posedge clk); while (!(cmd_valid && cmd_ready && cmd_data == message));
          setup_edge = cycle;
          repeat (delay - 1) @(posedge clk);
          @(negedge clk);
          flags[180 + delay] = 1;
        end
        begin
          do @(posedge clk); while (!(rx_valid && rx_ready && rx_queue == 5'd18));
          beat_edge = cycle;
        end
      join
      note($sformatf("resync: queue setup taken at %0d, first beat at %0d", setup_edge, beat_edge));
      wait_streams();
      wait_quiet(3000);
      check_counter(CNT_SEQUENCE_GAPS);
    end

    note("resync: confirmation of the old request offered 0 to 3 cycles after a queue setup");
    setup_queue(19, 0, 0, $urandom);
    void'(setup_uniform(19, 12'h013, 4096, 1));
    drain_commands();
    for (int delay = 0; delay <= 3; delay++) begin
      bit [127:0] message;
      longint setup_edge;
      longint confirm_edge;
      longint dropped_min;
      longint dropped_max;

      // Lose position on a gap whose beat starts with a candidate header, then stop the stream
      streams[19].next_seq += 64;
      streams[19].add_c2h(12'h013, 0, 100);
      streams[19].flush(32, 32);
      from = requests_seen.size();
      wait_request(19, from, seq);
      wait_streams();
      wait_cycles(30);
      dropped_min = counter_min[CNT_CONFIRMATIONS_DROPPED];
      dropped_max = counter_max[CNT_CONFIRMATIONS_DROPPED];

      // Offer the confirmation from the edge that offers the setup or from a later one
      @(negedge clk);
      setup_queue(19, 0, 0, $urandom);
      message = commands[$];
      fork
        begin
          repeat (delay) @(negedge clk);
          confirmations.push_back(confirmation(19, seq, 0));
        end
        begin
          do @(posedge clk); while (!(cmd_valid && cmd_ready && cmd_data == message));
          setup_edge = cycle;
        end
        begin
          do @(posedge clk); while (!(rsy_cfm_valid && rsy_cfm_ready));
          confirm_edge = cycle;
        end
      join
      note($sformatf("resync: queue setup taken at %0d, confirmation at %0d", setup_edge, confirm_edge));

      // Either outcome is allowed for a confirmation taken at the setup's own edge
      if (confirm_edge == setup_edge) begin
        counter_min[CNT_CONFIRMATIONS_DROPPED] = dropped_min;
        counter_max[CNT_CONFIRMATIONS_DROPPED] = dropped_max + 1;
      end
      wait_quiet(3000);
      check_counter(CNT_CONFIRMATIONS_DROPPED);
    end
  endtask

  // Hold rsy_req_ready low while every queue finds a candidate, then confirm each request as it comes
  task automatic held_requests();
    bit requested[QUEUES];
    string missing;
    int from;
    longint start;
    note("resync: a candidate on each of the 32 queues while rsy_req_ready is low for 2,000 cycles");
    request_ready_percent = 0;
    for (int q = 0; q < QUEUES; q++) begin
      setup_queue(q, 0, 0, $urandom);
      entry_command(q, 12'h03C, 4);
    end
    drain_commands();
    for (int q = 0; q < QUEUES; q++) begin
      streams[q].next_seq += 64;
      streams[q].add_c2h(12'h03C, 0, 200);
      streams[q].flush(32, 32);
    end
    wait_streams();
    wait_cycles(2000);
    from = requests_seen.size();
    request_ready_percent = 100;

    start = cycle;
    while (cycle - start < 400) begin
      @(posedge clk);
      for (; from < requests_seen.size(); from++) begin
        int queue;
        queue = requests_seen[from][36:32];
        requested[queue] = 1;
        confirmations.push_back(confirmation(queue, requests_seen[from][31:0], 0));
      end
    end
    missing = "";
    for (int q = 0; q < QUEUES; q++)
      if (!requested[q])
        missing = {missing, $sformatf(" %0d", q)};
    if (missing != "")
      fail($sformatf("no resync request within 400 cycles of rsy_req_ready rising, from queues%s", missing));
    wait_confirmations();

    // Send each queue's next PDU, which is placed where the queue was confirmed
    for (int q = 0; q < QUEUES; q++) begin
      streams[q].add_c2h(12'h03C, 200, 300, DAMAGE_NONE, 1);
      streams[q].flush(32, 32);
    end
    wait_streams();
    wait_quiet();
  endtask

  // Hold rsy_req_ready low while the next two queues fill the two requests held for the port, then let the queue
  // find a candidate, lose it at a tracked header with a wrong PLEN and find a newer one. Only the newer request of
  // the queue may leave.
  task automatic replaced_request(int queue, int flag);
    string step;
    int unsigned base;
    int unsigned requests;
    int seen[QUEUES];
    int from;
    longint start;
    int fillers[2];
    step = $sformatf("a newer candidate of queue %0d replaces a request held back by rsy_req_ready", queue);
    fillers = '{(queue + 1) % QUEUES, (queue + 2) % QUEUES};
    note($sformatf("resync: %s", step));
    base = $urandom;
    setup_queue(queue, 1, 1, base);
    entry_command(queue, 12'h01B, 16);
    foreach (fillers[f]) begin
      setup_queue(fillers[f], 0, 0, $urandom);
      entry_command(fillers[f], 12'h01C, 4);
    end
    drain_commands();
    read_counter(CNT_RESYNC_REQUESTS, requests);
    request_ready_percent = 0;
    from = requests_seen.size();

    // Give the two other queues a gap whose beat starts with a candidate
    foreach (fillers[f]) begin
      streams[fillers[f]].next_seq += 64;
      streams[fillers[f]].add_c2h(12'h01C, 0, 200);
      streams[fillers[f]].flush(32, 32);
    end
    wait_streams();
    wait_cycles(20);

    // Lose position at PDU 1's header digest and again at PDU 3's PLEN, so that PDU 4 is the last candidate
    for (int k = 0; k < 6; k++)
      streams[queue].add_c2h(12'h01B, 256 * k, 224, k == 1 ? DAMAGE_HEADER_DIGEST : (k == 3 ? DAMAGE_PLEN : DAMAGE_NONE));
    streams[queue].flush(32, 32);
    streams[queue].barrier(flag);
    streams[queue].add_c2h(12'h01B, 256 * 6, 224, DAMAGE_NONE, 1);
    streams[queue].flush(32, 32);
    wait_blocked(queue);
    wait_cycles(50);

    // Release the request port and expect one request of each queue, the newer one of the queue
    request_ready_percent = 100;
    start = cycle;
    while (cycle - start < 200)
      @(posedge clk);
    for (int i = from; i < requests_seen.size(); i++) begin
      int requester;
      requester = requests_seen[i][36:32];
      seen[requester]++;
      // The newer candidate is PDU 4, or a later one where random data holds an earlier start that fails
      if (requester == queue && requests_seen[i][31:0] - base < 1024)
        fail($sformatf("%s: request at sequence 0x%08h, expected 0x%08h or later alone", step,
                       requests_seen[i][31:0], base + 1024));
      confirmations.push_back(confirmation(requester, requests_seen[i][31:0], 0));
    end
    foreach (seen[q])
      if ((q == queue || q == fillers[0] || q == fillers[1]) && seen[q] != 1)
        fail($sformatf("%s: %0d requests of queue %0d, expected 1", step, seen[q], q));
    wait_confirmations();
    check_counter_change(step, CNT_RESYNC_REQUESTS, requests, 3);

    // Let the queue's PDU 6 be placed
    wait_cycles(40);
    flags[flag] = 1;
    wait_streams();
    wait_quiet();
  endtask

  task automatic test_resync();
    int unsigned seq;
    int unsigned seq_b;
    int from;
    note("resync: header digest error, confirmation, then a duplicate confirmation");
    interleave = INTERLEAVE_SEGMENTS;
    setup_queue(6, 1, 1, $urandom);
    entry_command(6, 12'h006, 16);
    drain_commands();
    for (int k = 0; k < 4; k++)
      streams[6].add_c2h(12'h006, 256 * k, 224, k == 2 ? DAMAGE_HEADER_DIGEST : DAMAGE_NONE);
    streams[6].flush(32, 32);
    streams[6].barrier(61);
    for (int k = 4; k < 6; k++)
      streams[6].add_c2h(12'h006, 256 * k, 224);
    streams[6].flush(32, 32);
    from = requests_seen.size();
    wait_request(6, from, seq);
    wait_blocked(6);
    confirmations.push_back(confirmation(6, seq, 0));
    wait_confirmations();
    wait_cycles(40);
    flags[61] = 1;
    wait_streams();
    confirmations.push_back(confirmation(6, seq, 0));
    wait_confirmations();
    wait_quiet();

    note("resync: early confirmation, then a sequence gap");
    setup_queue(7, 0, 0, 32'hFFFF_FE80);
    entry_command(7, 12'h047, 16);
    drain_commands();
    confirmations.push_back(confirmation(7, 32'hFFFF_FE80 + 512, 0));
    wait_confirmations();
    streams[7].add_c2h(12'h047, 0, 232);
    streams[7].add_c2h(12'h047, 256, 232);
    streams[7].flush(32, 32, 16, 46, 384);
    streams[7].drop(64);
    streams[7].flush(32, 32);
    streams[7].add_c2h(12'h047, 512, 232);
    streams[7].flush(32, 32);
    streams[7].barrier(71);
    for (int k = 3; k < 5; k++)
      streams[7].add_c2h(12'h047, 256 * k, 232);
    streams[7].flush(32, 32);
    from = requests_seen.size();
    wait_request(7, from, seq);
    wait_blocked(7);
    confirmations.push_back(confirmation(7, seq, 0));
    wait_confirmations();
    wait_cycles(40);
    flags[71] = 1;
    wait_streams();
    wait_quiet();

    note("resync: PLEN error, late confirmation after three tracked PDUs");
    setup_queue(8, 1, 1, $urandom);
    entry_command(8, 12'h008, 16);
    drain_commands();
    for (int k = 0; k < 5; k++)
      streams[8].add_c2h(12'h008, 256 * k, 224, k == 1 ? DAMAGE_PLEN : DAMAGE_NONE);
    streams[8].flush(32, 32);
    streams[8].barrier(81);
    streams[8].add_c2h(12'h008, 256 * 5, 224);
    streams[8].flush(32, 32);
    streams[8].pause(200);
    streams[8].add_c2h(12'h008, 256 * 6, 224);
    streams[8].flush(32, 32);
    from = requests_seen.size();
    wait_request(8, from, seq);
    wait_blocked(8);
    confirmations.push_back(confirmation(8, seq, 0));
    wait_confirmations();
    wait_cycles(40);
    flags[81] = 1;
    wait_streams();
    wait_quiet();

    note("resync: stale confirmation after a newer gap");
    setup_queue(9, 1, 0, $urandom);
    entry_command(9, 12'h009, 16);
    drain_commands();
    streams[9].add_c2h(12'h009, 0, 228);
    streams[9].flush(32, 32, 16, 46, 128);
    streams[9].drop(32);
    streams[9].flush(32, 32);
    streams[9].add_c2h(12'h009, 256, 228);
    streams[9].add_c2h(12'h009, 512, 228);
    streams[9].flush(32, 32, 16, 46, 256 + 128);
    streams[9].drop(32);
    streams[9].flush(32, 32);
    streams[9].add_c2h(12'h009, 768, 228);
    streams[9].flush(32, 32);
    streams[9].barrier(91);
    streams[9].add_c2h(12'h009, 1024, 228);
    streams[9].flush(32, 32);
    streams[9].pause(200);
    streams[9].add_c2h(12'h009, 1280, 228);
    streams[9].flush(32, 32);
    from = requests_seen.size();
    wait_request(9, from, seq);
    wait_request(9, from, seq_b);
    wait_blocked(9);
    confirmations.push_back(confirmation(9, seq, 0));
    confirmations.push_back(confirmation(9, seq_b, 0));
    wait_confirmations();
    wait_cycles(40);
    flags[91] = 1;
    wait_streams();
    wait_quiet();

    note("resync: rejected candidate, hunt again from the next beat");
    setup_queue(10, 1, 1, $urandom);
    entry_command(10, 12'h00A, 16);
    drain_commands();
    for (int k = 0; k < 3; k++)
      streams[10].add_c2h(12'h00A, 256 * k, 224, k == 1 ? DAMAGE_HEADER_DIGEST : DAMAGE_NONE);
    streams[10].flush(32, 32, 16, 46, 512 + 32);
    streams[10].barrier(101);
    streams[10].flush(32, 32);
    streams[10].add_c2h(12'h00A, 768, 224);
    streams[10].flush(32, 32);
    streams[10].barrier(102);
    streams[10].add_c2h(12'h00A, 1024, 224);
    streams[10].flush(32, 32);
    streams[10].pause(200);
    streams[10].add_c2h(12'h00A, 1280, 224);
    streams[10].flush(32, 32);
    from = requests_seen.size();
    wait_request(10, from, seq);
    wait_blocked(10);
    confirmations.push_back(confirmation(10, seq, 1));
    wait_confirmations();
    wait_cycles(40);
    from = requests_seen.size();
    flags[101] = 1;
    wait_request(10, from, seq);
    wait_blocked(10);
    confirmations.push_back(confirmation(10, seq, 0));
    wait_confirmations();
    wait_cycles(40);
    flags[102] = 1;
    wait_streams();
    wait_quiet();

    note("resync: false candidate with a 1 GiB PLEN, and a header across two beats");
    setup_queue(11, 1, 1, $urandom);
    entry_command(11, 12'h00B, 16);
    drain_commands();
    streams[11].add_c2h(12'h00B, 0, 224);
    streams[11].add_c2h(12'h00B, 256, 208, DAMAGE_HEADER_DIGEST, 0, 36);
    streams[11].add_c2h(12'h00B, 512, 208);
    streams[11].add_c2h(12'h00B, 768, 224);
    streams[11].flush(32, 32);
    streams[11].barrier(111);
    streams[11].add_c2h(12'h00B, 1024, 224);
    streams[11].flush(32, 32);
    streams[11].pause(200);
    streams[11].add_c2h(12'h00B, 1280, 224);
    streams[11].flush(32, 32);
    from = requests_seen.size();
    wait_request(11, from, seq);
    wait_blocked(11);
    confirmations.push_back(confirmation(11, seq, 0));
    wait_confirmations();
    wait_cycles(40);
    flags[111] = 1;
    wait_streams();
    wait_quiet();

    // The false header at byte 4 passes every check but its PDU type, so only the type check rejects it
    note("resync: hunt past a header of another PDU type at byte 4");
    setup_queue(13, 0, 0, $urandom);
    entry_command(13, 12'h00D, 16);
    drain_commands();
    streams[13].add_c2h(12'h00D, 0, 232);
    streams[13].flush(32, 32);
    streams[13].drop(16);
    for (int i = 0; i < 4; i++)
      streams[13].pending.push_back(8'h00);
    begin
      byte unsigned header[32];
      streams[13].c2h_header(header, 12'h00D, 256, 100, 124, 0, DAMAGE_NONE);
      header[0] = 8'h05;
      for (int i = 0; i < 24; i++)
        streams[13].pending.push_back(header[i]);
    end
    for (int i = 0; i < 4; i++)
      streams[13].pending.push_back(8'h00);
    streams[13].flush(32, 32);
    streams[13].add_c2h(12'h00D, 512, 232);
    streams[13].flush(32, 32);
    streams[13].barrier(131);
    streams[13].add_c2h(12'h00D, 768, 232);
    streams[13].flush(32, 32);
    from = requests_seen.size();
    wait_request(13, from, seq);
    wait_blocked(13);
    confirmations.push_back(confirmation(13, seq, 0));
    wait_confirmations();
    wait_cycles(40);
    flags[131] = 1;
    wait_streams();
    wait_quiet();

    note("resync: requests of three queues held back by rsy_req_ready");
    request_ready_percent = 0;
    for (int q = 14; q < 17; q++) begin
      setup_queue(q, 1, 1, $urandom);
      entry_command(q, q, 16);
    end
    drain_commands();
    for (int q = 14; q < 17; q++) begin
      for (int k = 0; k < 4; k++)
        streams[q].add_c2h(q, 256 * k, 224, k == 1 ? DAMAGE_HEADER_DIGEST : DAMAGE_NONE);
      streams[q].flush(32, 32);
    end
    wait_streams();
    wait_cycles(50);
    request_ready_percent = 100;
    wait_quiet();

    note("resync: a sequence gap whose first beat holds a whole candidate header");
    setup_queue(17, 0, 0, $urandom);
    entry_command(17, 12'h011, 16);
    drain_commands();
    for (int k = 0; k < 4; k++)
      streams[17].add_c2h(12'h011, 256 * k, 232);
    streams[17].flush(32, 32, 16, 46, 480);
    streams[17].drop(28);
    streams[17].flush(32, 32);
    streams[17].barrier(171);
    streams[17].add_c2h(12'h011, 1024, 232);
    streams[17].flush(32, 32);
    from = requests_seen.size();
    wait_request(17, from, seq);
    wait_blocked(17);
    confirmations.push_back(confirmation(17, seq, 0));
    wait_confirmations();
    wait_cycles(40);
    flags[171] = 1;
    wait_streams();
    wait_quiet();

    note("resync: queue setup ends a resync, and the old confirmation is dropped");
    setup_queue(12, 0, 1, $urandom);
    entry_command(12, 12'h00C, 16);
    drain_commands();
    streams[12].add_c2h(12'h00C, 0, 228);
    streams[12].flush(32, 32, 16, 46, 64);
    streams[12].drop(32);
    streams[12].flush(32, 32);
    streams[12].add_c2h(12'h00C, 256, 228);
    streams[12].flush(32, 32);
    from = requests_seen.size();
    wait_request(12, from, seq);
    wait_streams();
    wait_cycles(20);
    setup_queue(12, 0, 1, 32'h0000_1000);
    drain_commands();
    wait_cycles(20);
    confirmations.push_back(confirmation(12, seq, 0));
    wait_confirmations();
    streams[12].add_c2h(12'h00C, 512, 228);
    streams[12].add_c2h(12'h00C, 768, 228);
    streams[12].flush(32, 32);
    wait_streams();
    wait_quiet();

    setup_order();
    held_requests();
    for (int q = 0; q < QUEUES; q++)
      replaced_request(q, 400 + q);
    resync_split_headers("headers 5 bytes into their beats, both digests", 18, 1, 32, 4069, 4096, 300);
    resync_split_headers("headers 31 bytes into their beats, both digests", 19, 1, 32, 4095, 4096, 301);
    resync_split_headers("16-byte beats, headers at their start, both digests", 21, 1, 16, 480, 480, 302);
    resync_split_headers("20-byte beats, headers 10 bytes in, no digests", 26, 0, 20, 226, 216, 303);
    resync_digest_gap(20, 3, 32'h8BAE_BC00, 310);
    resync_digest_gap(22, 1, $urandom, 311);
    resync_digest_gap(23, 2, $urandom, 312);
    resync_digest_gap(25, 4, $urandom, 313);
    resync_gap_split_start(320);
    resync_failed_header_split_start("a failed header whose next beat ends inside a candidate at lane 16, both digests",
                                     27, 1, 16, 0, 330);
    resync_failed_header_split_start("a candidate at lane 31 behind a decoy at lane 11 whose PLEN and DATAL disagree",
                                     28, 0, 35, 1, 331);

    // Headers with a bad digest whose next beat has gone on, past the locate stage or into it. The pause lets
    // the locate stage take DATAL from the stored state of a header that started in the beat before.
    resync_late_squash("a failed lane 0 header whose next beat holds data", 29, 1, DAMAGE_HEADER_DIGEST,
                       '{228, 100, 228, 228, 228, 228, 228}, '{1}, 2, -1, 340);
    resync_late_squash("a failed lane 0 header that ends its PDU, the next beat a candidate at lane 0", 30, 1,
                       DAMAGE_HEADER_DIGEST, '{228, 4, 228, 228, 228, 228}, '{1}, 2, -1, 341);
    resync_late_squash("a failed header from the beat before, the next beat a candidate at lane 0", 3, 1,
                       DAMAGE_HEADER_DIGEST, '{44, 28, 228, 228, 228, 228}, '{1}, 2, 96, 342);
    resync_late_squash("a failed header from the beat before, the next beat data", 4, 1, DAMAGE_HEADER_DIGEST,
                       '{44, 60, 228, 228, 228, 228}, '{1}, 2, 96, 343);

    // Without header digests a lane 0 header of DATAL 8 fills its beat, and the next beat follows it at once
    resync_late_squash("a lane 0 header with a bad PLEN that fills its beat, the next beat a candidate at lane 0",
                       31, 0, DAMAGE_PLEN, '{232, 8, 232, 232, 232, 232}, '{1}, 2, -1, 344);
    resync_late_squash("two such headers with a bad PLEN, then a candidate at lane 0", 30, 0, DAMAGE_PLEN,
                       '{232, 8, 8, 232, 232, 232, 232}, '{1, 2}, 3, -1, 345);
    resync_late_squash("a lane 0 header with a bad HLEN that fills its beat, then three more and a long PDU", 31,
                       0, DAMAGE_HLEN, '{232, 8, 8, 8, 8, 232, 232, 232}, '{1}, 2, -1, 346);
    resync_late_squash("three lane 0 headers with a bad PLEN that fill their beats, then a candidate", 3, 0,
                       DAMAGE_PLEN, '{232, 8, 8, 8, 8, 232, 232, 232}, '{1, 2, 3}, 4, -1, 347);

    // The rest of the failed header's beat holds the start of the next header
    resync_late_squash("a failed lane 0 header of a 1-byte PDU among 1-byte PDUs", 5, 1, DAMAGE_HEADER_DIGEST,
                       '{228, 1, 1, 1, 1, 1, 1, 1, 1, 228, 228, 228}, '{1}, -1, -1, 348);
    resync_late_squash("a failed header at lane 26 of a 1-byte PDU among 1-byte PDUs", 29, 1, DAMAGE_HEADER_DIGEST,
                       '{228, 1, 1, 1, 1, 1, 1, 1, 1, 228, 228, 228}, '{3}, -1, -1, 349);

    // The failed header's DATAL runs on past the candidate, which only a hunt from the beat after the data finds
    for (int idle = 0; idle < 4; idle++)
      resync_long_datal(29, idle, 350 + idle);
  endtask

  task automatic read_counter(int index, output int unsigned value);
    ring_read(12'h100 + 4 * index, value);
  endtask

  // Show every error here, as the register checks do
  task automatic check_counter_change(string step, int index, int unsigned first, int expected);
    int unsigned value;
    bit show;
    read_counter(index, value);
    show = show_all;
    show_all = 1;
    if (value - first != expected)
      fail($sformatf("%s: %s rose by %0d, expected %0d", step, counter_name(index), value - first, expected));
    show_all = show;
  endtask

  // After the first PDU every header starts at the same byte of a beat and crosses into the next beat. A whole
  // beat of the fourth PDU is lost, so every candidate after the gap is split across two beats.
  task automatic resync_split_headers(string step, int queue, bit digests, int beat_size, int first_datal,
                                      int datal, int flag);
    int starts[$];
    int datao;
    int gap;
    int hold;
    int after;
    int from;
    int unsigned base;
    int unsigned seq;
    int unsigned placed;
    int unsigned requests;
    int unsigned gaps;
    note($sformatf("resync: %s", step));
    base = $urandom;
    setup_queue(queue, digests, digests, base);
    void'(setup_uniform(queue, 12'h0C0 + queue, 65536, 3));
    drain_commands();
    read_counter(CNT_PDUS_PLACED, placed);
    read_counter(CNT_RESYNC_REQUESTS, requests);
    read_counter(CNT_SEQUENCE_GAPS, gaps);

    // Build a first PDU and 43 of one size
    datao = 0;
    for (int k = 0; k < 44; k++) begin
      starts.push_back(streams[queue].pending.size());
      streams[queue].add_c2h(12'h0C0 + queue, datao, k == 0 ? first_datal : datal);
      datao += k == 0 ? first_datal : datal;
    end

    // Lose a beat inside the fourth PDU's data, and hold the stream inside the seventh PDU's data
    gap = (starts[3] + 96) / beat_size * beat_size;
    hold = (starts[6] + datal / 2) / beat_size * beat_size;
    after = 0;
    foreach (starts[k])
      if (starts[k] >= hold)
        after++;
    streams[queue].flush(beat_size, beat_size, 1000, 1000, gap);
    streams[queue].drop(beat_size);
    streams[queue].flush(beat_size, beat_size, 1000, 1000, hold - gap - beat_size);
    streams[queue].barrier(flag);
    streams[queue].flush(beat_size, beat_size);

    // Confirm the first header after the gap
    from = requests_seen.size();
    wait_request(queue, from, seq, 5000);
    wait_blocked(queue);
    confirmations.push_back(confirmation(queue, base + starts[4], 0));
    wait_confirmations();
    wait_cycles(40);
    flags[flag] = 1;
    wait_streams();
    wait_quiet();
    check_counter_change(step, CNT_SEQUENCE_GAPS, gaps, 1);
    check_counter_change(step, CNT_RESYNC_REQUESTS, requests, 1);
    check_counter_change(step, CNT_PDUS_PLACED, placed, 3 + after);
  endtask

  // A beat ends inside a PDU's data digest. The gap after it cuts the digest's last bytes and all but the last
  // byte of a 25-byte PDU of another type, so the next beat holds that byte and then a whole C2HData header.
  task automatic resync_digest_gap(int queue, int cut, int unsigned base, int flag);
    string step;
    int starts[$];
    int datao;
    int hold;
    int after;
    int from;
    int unsigned seq;
    int unsigned placed;
    int unsigned requests;
    int unsigned gaps;
    int unsigned dropped;
    string unit;
    unit = "bytes";
    if (cut == 1)
      unit = "byte";
    step = $sformatf("a sequence gap that cuts %0d %s of a data digest", cut, unit);
    note($sformatf("resync: %s", step));
    setup_queue(queue, 0, 1, base);
    void'(setup_uniform(queue, 12'h0C0 + queue, 4096, 1));
    drain_commands();
    read_counter(CNT_PDUS_PLACED, placed);
    read_counter(CNT_RESYNC_REQUESTS, requests);
    read_counter(CNT_SEQUENCE_GAPS, gaps);
    read_counter(CNT_CONFIRMATIONS_DROPPED, dropped);

    // Build the cut PDU, the PDU of another type and PDUs of PLEN 112
    streams[queue].add_c2h(12'h0C0 + queue, 0, 36 + cut);
    streams[queue].add_other(8'h05, 25);
    datao = 36 + cut;
    for (int k = 0; k < 24; k++) begin
      starts.push_back(streams[queue].pending.size());
      streams[queue].add_c2h(12'h0C0 + queue, datao, 84);
      datao += 84;
    end

    // Offer beats at base, base + 32 and base + 88 + cut, one idle edge, then full beats to the hold
    hold = 120 + cut + 32 * 50;
    after = 0;
    foreach (starts[k])
      if (starts[k] >= hold)
        after++;
    streams[queue].flush(32, 32, 1000, 1000, 64);
    streams[queue].drop(cut + 24);
    streams[queue].flush(32, 32, 1000, 1000, 32);
    streams[queue].pause(1);
    streams[queue].flush(32, 32, 1000, 1000, 32 * 50);
    streams[queue].barrier(flag);
    streams[queue].flush(32, 32);

    // Confirm the header after the gap some 40 cycles after its request
    from = requests_seen.size();
    wait_request(queue, from, seq, 3000);
    wait_cycles(40);
    wait_blocked(queue);
    confirmations.push_back(confirmation(queue, base + 89 + cut, 0));
    wait_confirmations();
    wait_cycles(40);
    flags[flag] = 1;
    wait_streams();
    wait_quiet();
    check_counter_change(step, CNT_SEQUENCE_GAPS, gaps, 1);
    check_counter_change(step, CNT_RESYNC_REQUESTS, requests, 1);
    check_counter_change(step, CNT_CONFIRMATIONS_DROPPED, dropped, 0);

    // Count the PDU cut in its digest, since every data byte of it was written
    check_counter_change(step, CNT_PDUS_PLACED, placed, after + 1);
  endtask

  // The beat after a sequence gap ends with the first 16 bytes of PDU 2's header, which is not tried in a gap's
  // beat. PDU 3's header starts 16 bytes into a later beat, so it is the first candidate.
  task automatic resync_gap_split_start(int flag);
    string step;
    int starts[$];
    int hold;
    int after;
    int from;
    int unsigned base;
    int unsigned seq;
    int unsigned placed;
    int unsigned requests;
    int unsigned gaps;
    step = "a gap's beat that ends inside a header, which the hunt skips";
    note($sformatf("resync: %s", step));
    base = $urandom;
    setup_queue(24, 0, 0, base);
    void'(setup_uniform(24, 12'h0D8, 4096, 1));
    drain_commands();
    read_counter(CNT_PDUS_PLACED, placed);
    read_counter(CNT_RESYNC_REQUESTS, requests);
    read_counter(CNT_SEQUENCE_GAPS, gaps);

    // Build 12 PDUs of PLEN 224, lose the bytes from 64 to 16 before PDU 2, and hold the stream 20 beats on
    for (int k = 0; k < 12; k++) begin
      starts.push_back(streams[24].pending.size());
      streams[24].add_c2h(12'h0D8, 200 * k, 200);
    end
    hold = starts[2] - 16 + 32 * 20;
    after = 0;
    foreach (starts[k])
      if (starts[k] >= hold)
        after++;
    streams[24].flush(32, 32, 1000, 1000, 64);
    streams[24].drop(starts[2] - 16 - 64);
    streams[24].flush(32, 32, 1000, 1000, 32 * 20);
    streams[24].barrier(flag);
    streams[24].flush(32, 32);

    // Expect PDU 3's request and confirm it
    from = requests_seen.size();
    wait_request(24, from, seq, 3000);
    if (seq != base + starts[3])
      fail($sformatf("%s: request at sequence 0x%08h, expected 0x%08h", step, seq, base + starts[3]));
    wait_blocked(24);
    confirmations.push_back(confirmation(24, seq, 0));
    wait_confirmations();
    wait_cycles(40);
    flags[flag] = 1;
    wait_streams();
    wait_quiet();
    check_counter_change(step, CNT_SEQUENCE_GAPS, gaps, 1);
    check_counter_change(step, CNT_RESYNC_REQUESTS, requests, 1);
    check_counter_change(step, CNT_PDUS_PLACED, placed, after);
  endtask

  // Confirm the queue's next resync request, which must be at the expected sequence when one is given, and let
  // the held stream run out
  task automatic confirm_next_request(string step, int queue, bit check, int unsigned expected, int flag);
    int from;
    int unsigned seq;
    from = requests_seen.size();
    wait_request(queue, from, seq, 3000);
    if (check && seq != expected)
      fail($sformatf("%s: request at sequence 0x%08h, expected 0x%08h", step, seq, expected));
    wait_blocked(queue);
    confirmations.push_back(confirmation(queue, seq, 0));
    wait_confirmations();
    wait_cycles(40);
    flags[flag] = 1;
    wait_streams();
    wait_quiet();
  endtask

  // A header at lane 0 fails its digest, and its PDU ends inside the next beat, where the next header starts and
  // runs on into the beat after. That header is the first candidate. With a decoy, the failed PDU's last 20
  // bytes hold a C2HData header whose PLEN and DATAL disagree, which ends where the candidate starts.
  task automatic resync_failed_header_split_start(string step, int queue, bit data_digest, int failed_datal,
                                                  bit decoy, int flag);
    int starts[$];
    int lengths[$];
    int digest;
    int start;
    int datao;
    int hold;
    int after;
    int unsigned base;
    int unsigned placed;
    int unsigned requests;
    int unsigned errors;
    note($sformatf("resync: %s", step));
    base = $urandom;
    setup_queue(queue, 1, data_digest, base);
    void'(setup_uniform(queue, 12'h0C0 + queue, 4096, 1));
    drain_commands();
    read_counter(CNT_PDUS_PLACED, placed);
    read_counter(CNT_RESYNC_REQUESTS, requests);
    read_counter(CNT_HEADER_ERRORS, errors);

    // Size a PDU of 256 bytes, the failed one, a candidate that ends on a beat end, and six more of 256 bytes
    digest = data_digest ? 4 : 0;
    start = 256 + 28 + failed_datal + digest;
    lengths.push_back(256 - 28 - digest);
    lengths.push_back(failed_datal);
    lengths.push_back((start + 28 + digest + 200 + 31) / 32 * 32 - start - 28 - digest);
    for (int k = 0; k < 6; k++)
      lengths.push_back(256 - 28 - digest);

    // Build them, with the decoy in the failed PDU's last bytes
    datao = 0;
    foreach (lengths[k]) begin
      starts.push_back(streams[queue].pending.size());
      streams[queue].add_c2h(12'h0C0 + queue, datao, lengths[k], k == 1 ? DAMAGE_HEADER_DIGEST : DAMAGE_NONE);
      datao += lengths[k];
      if (k == 1 && decoy) begin
        byte unsigned header[32];
        streams[queue].c2h_header(header, 12'h0C0 + queue, 0, 100, 136, 0, DAMAGE_NONE);
        for (int i = 0; i < 20; i++)
          streams[queue].pending[streams[queue].pending.size() - 20 + i] = header[i];
      end
    end

    // Hold the stream 20 beats on
    hold = 32 * 20;
    after = 0;
    foreach (starts[k])
      if (starts[k] >= hold)
        after++;
    streams[queue].flush(32, 32, 1000, 1000, hold);
    streams[queue].barrier(flag);
    streams[queue].flush(32, 32);

    // Expect PDU 2's request and confirm it
    confirm_next_request(step, queue, 1, base + starts[2], flag);
    check_counter_change(step, CNT_HEADER_ERRORS, errors, 1);
    check_counter_change(step, CNT_RESYNC_REQUESTS, requests, 1);
    check_counter_change(step, CNT_PDUS_PLACED, placed, 1 + after);
  endtask

  // PDUs from byte 0 of a queue without data digests, in full beats, with the given damage to the headers listed
  // in failed. The stream pauses for 8 cycles before the byte pause_at when that is 0 or more, and it is held a
  // few beats after the first header that follows the failed ones. That header is confirmed when it is known to be
  // the candidate (expected at or above 0), and otherwise the request seen is confirmed.
  task automatic resync_late_squash(string step, int queue, bit header_digest, int damage_kind, int lengths[$],
                                    int failed[$], int expected, int pause_at, int flag);
    int starts[$];
    int datao;
    int hold;
    int first_failed;
    int after;
    int unsigned base;
    int unsigned placed;
    int unsigned requests;
    int unsigned gaps;
    note($sformatf("resync: %s", step));
    base = $urandom;
    setup_queue(queue, header_digest, 0, base);
    void'(setup_uniform(queue, 12'h0C0 + queue, 4096, 1));
    drain_commands();
    read_counter(CNT_PDUS_PLACED, placed);
    read_counter(CNT_RESYNC_REQUESTS, requests);
    read_counter(CNT_SEQUENCE_GAPS, gaps);

    // Build the PDUs
    datao = 0;
    foreach (lengths[k]) begin
      int damage;
      starts.push_back(streams[queue].pending.size());
      damage = DAMAGE_NONE;
      foreach (failed[f])
        if (failed[f] == k)
          damage = damage_kind;
      streams[queue].add_c2h(12'h0C0 + queue, datao, lengths[k], damage);
      datao += lengths[k];
    end

    // Hold the stream four beats past the header after the last failed one
    hold = (starts[failed[$] + 1] + 31) / 32 * 32 + 32 * 4;
    first_failed = failed[0];
    after = 0;
    foreach (starts[k])
      if (starts[k] >= hold)
        after++;
    if (pause_at >= 0) begin
      streams[queue].flush(32, 32, 1000, 1000, pause_at);
      streams[queue].pause(8);
      streams[queue].flush(32, 32, 1000, 1000, hold - pause_at);
    end else begin
      streams[queue].flush(32, 32, 1000, 1000, hold);
    end
    streams[queue].barrier(flag);
    streams[queue].flush(32, 32);

    // Confirm the candidate
    confirm_next_request(step, queue, expected >= 0, expected >= 0 ? base + starts[expected] : 0, flag);
    check_counter_change(step, CNT_SEQUENCE_GAPS, gaps, 0);
    check_counter_change(step, CNT_RESYNC_REQUESTS, requests, 1);
    check_counter_change(step, CNT_PDUS_PLACED, placed, first_failed + after);
  endtask

  // A lane 0 header whose DATAL is 1,024 more than its PLEN gives fails its checks, with its header digest good.
  // Its next beat holds data only and goes ahead of the check, and the candidate at lane 0 of the beat after it
  // is offered the given number of idle cycles later.
  task automatic resync_long_datal(int queue, int idle, int flag);
    string step;
    byte unsigned header[32];
    int starts[$];
    int hold;
    int after;
    int unsigned base;
    int unsigned placed;
    int unsigned requests;
    int unsigned errors;
    step = $sformatf("a lane 0 header whose DATAL disagrees with its PLEN, the candidate %0d cycles behind its data",
                     idle);
    note($sformatf("resync: %s", step));
    base = $urandom;
    setup_queue(queue, 1, 0, base);
    void'(setup_uniform(queue, 12'h0C0 + queue, 4096, 1));
    drain_commands();
    read_counter(CNT_PDUS_PLACED, placed);
    read_counter(CNT_RESYNC_REQUESTS, requests);
    read_counter(CNT_HEADER_ERRORS, errors);

    // Build a PDU of 8 beats, the failed one over the next 2, and five more of 8 beats
    starts.push_back(0);
    streams[queue].add_c2h(12'h0C0 + queue, 0, 228);
    starts.push_back(streams[queue].pending.size());
    streams[queue].c2h_header(header, 12'h0C0 + queue, 228, 36 + 1024, 28 + 36, 0, DAMAGE_NONE);
    for (int i = 0; i < 28; i++)
      streams[queue].pending.push_back(header[i]);

    // Fill its data without the C2HData type byte, so that neither of its beats holds a candidate
    for (int i = 0; i < 36; i++)
      streams[queue].pending.push_back(8'h80 + 8'(i));
    for (int k = 0; k < 5; k++) begin
      starts.push_back(streams[queue].pending.size());
      streams[queue].add_c2h(12'h0C0 + queue, 264 + 228 * k, 228);
    end

    // Pause before the candidate's beat, and hold the stream four beats past it
    hold = starts[2] + 32 * 4;
    after = 0;
    foreach (starts[k])
      if (starts[k] >= hold)
        after++;
    streams[queue].flush(32, 32, 1000, 1000, starts[2]);
    streams[queue].pause(idle);
    streams[queue].flush(32, 32, 1000, 1000, hold - starts[2]);
    streams[queue].barrier(flag);
    streams[queue].flush(32, 32);

    // Expect the request at the candidate and confirm it
    confirm_next_request(step, queue, 1, base + starts[2], flag);
    check_counter_change(step, CNT_HEADER_ERRORS, errors, 1);
    check_counter_change(step, CNT_RESYNC_REQUESTS, requests, 1);
    check_counter_change(step, CNT_PDUS_PLACED, placed, 1 + after);
  endtask

  // Hold an access on every input port across the reset, each taken the first cycle its ready rises
  task automatic first_cycle_accesses();
    beat_item item;
    item = new();
    item.count = 32;
    item.seq = 32'h0000_0100;
    for (int i = 0; i < 32; i++)
      item.data[i] = random_byte();
    streams[30].items.push_back(item);
    commands.push_back(queue_setup_message(0, 1, 1, 1, 32'h5000_0000));
    streams[0].header_digest = 1;
    streams[0].data_digest = 1;
    streams[0].next_seq = 32'h5000_0000;
    confirmations.push_back(confirmation(3, 32'h0000_1234, 0));
    stray_b_id = 9;
    stray_b_response = 2;
    stray_b = 1;
  endtask

  task automatic test_core_reset();
    int teardowns;
    note("core reset: traffic with a teardown pending and writes in flight");
    interleave = INTERLEAVE_SEGMENTS;
    b_delay_min = 300;
    b_delay_max = 500;
    set_control(32'h0000_0107);
    for (int q = 0; q < 8; q++)
      setup_queue(q, chance(50), chance(50), $urandom);
    for (int q = 0; q < 8; q++)
      random_queue_traffic(q, 2, 8 * q, 3000, 9000, 500, 4096, 500, 4096, 30, 0);
    drain_commands();
    for (int q = 0; q < 8; q++)
      streams[q].flush(32, 32, 16, 40);
    wait_cycles(1500);
    teardowns = commands_accepted;
    commands.push_back(teardown_message(0, 8 * 0));
    commands.push_back(teardown_message(1, 8 * 1 + 1));
    while (commands_accepted == teardowns)
      @(posedge clk);
    wait_cycles(5);
    fork
      begin
        int status;
        int unsigned value;
        ring_access(0, 12'h100, 0, status, value);
      end
    join_none
    wait_cycles(3);
    pulse_core_reset(3);
    first_cycle_accesses();
    ring_read_in_reset(12'h008);
    ring_read_in_reset(12'h100);
    wait_reset_done();
    drain_commands();
    wait_confirmations();
    wait_streams();
    wait_cycles(20);
    if (stray_b)
      fail("stray B response not accepted after RESET_DONE");
    check_registers();

    note("core reset: traffic again, then a reset with W bursts under way");
    b_delay_min = 10;
    b_delay_max = 40;
    for (int q = 0; q < 8; q++)
      setup_queue(q, q % 2, q % 2, $urandom);
    for (int q = 0; q < 8; q++)
      random_queue_traffic(q, 2, 8 * q + 2, 3000, 9000, 500, 4096, 500, 4096, 30, 0);
    drain_commands();
    for (int q = 0; q < 8; q++)
      streams[q].flush(32, 32, 16, 40);
    wait_cycles(800);
    while (!axi_wvalid)
      @(posedge clk);
    pulse_core_reset(2);
    wait_reset_done();
    wait_cycles(20);
    check_registers();

    note("core reset: placement after the reset");
    for (int q = 0; q < 4; q++)
      setup_queue(q, 1, 1, $urandom);
    for (int q = 0; q < 4; q++)
      random_queue_traffic(q, 2, 8 * q + 5, 1000, 4000, 300, 2000, 200, 2000, 30, 10);
    drain_commands();
    for (int q = 0; q < 4; q++)
      streams[q].flush(32, 32, 16, 40);
    wait_streams();
    wait_quiet();
  endtask

  task automatic passthrough(bit [31:0] header, bit [31:0] data, bit dropped = 0);
    ring_packet packet;
    packet = new();
    packet.header = header;
    packet.data = data;
    packet.passthrough = 1;
    packet.expect_dropped = dropped;
    ring_requests.push_back(packet);
  endtask

  task automatic test_ring();
    int status;
    int unsigned value;
    int unknown[6];
    note("ring: registers after reset");
    interleave = INTERLEAVE_SEGMENTS;
    check_registers();
    ring_access(1, 12'h000, 32'hFFFF_FFFF, status, value);
    if (status != 0 || value != 32'hFFFF_FFFF)
      fail($sformatf("write to ID answered with status %0d data 0x%08h", status, value));
    ring_access(1, 12'h008, 32'h0000_0000, status, value);
    if (status != 0 || value != 32'h0)
      fail($sformatf("write to STATUS answered with status %0d data 0x%08h", status, value));
    unknown = '{12'h00C, 12'h0FC, 12'h12C, 12'h200, 12'hFFC, 12'h102};
    foreach (unknown[i]) begin
      int address;
      address = unknown[i];
      ring_access(0, address, 0, status, value);
      if (status != 2)
        fail($sformatf("read of unknown register 0x%03h answered with status %0d", address, status));
      ring_access(1, address, 32'h1, status, value);
      if (status != 2)
        fail($sformatf("write of unknown register 0x%03h answered with status %0d", address, status));
    end
    set_control(32'h0000_0105);
    check_registers();

    note("ring: packets for other nodes and responses pass through");
    passthrough({4'((ring_node + 1) % 16), 2'd1, 2'd0, 12'd0, 12'h004}, 32'h0);
    passthrough({4'((ring_node + 2) % 16), 2'd2, 2'd0, 12'd0, 12'h100}, 32'hCAFE_F00D);
    passthrough({4'(ring_node), 2'd3, 2'd0, 12'd0, 12'h000}, 32'h0DD7_0001);
    passthrough({4'((ring_node + 3) % 16), 2'd3, 2'd2, 12'd0, 12'h0FC}, 32'h1234_5678);
    ring_read(12'h000, value);
    passthrough({4'((ring_node + 4) % 16), 2'd1, 2'd0, 12'd0, 12'h008}, 32'h0);
    ring_read(12'h004, value);

    note("ring: counters under traffic, then cleared");
    for (int q = 0; q < 4; q++)
      setup_queue(q, 1, 1, $urandom);
    for (int q = 0; q < 4; q++) begin
      void'(setup_uniform(q, 12'h020 + q, 512, 8, 50));
      for (int k = 0; k < 8; k++)
        streams[q].add_c2h(12'h020 + q, 512 * k, 512, k == 3 && q == 1 ? DAMAGE_DATA : DAMAGE_NONE);
      streams[q].add_c2h(12'h03E, 0, 64);
    end
    streams[20].next_seq = $urandom;
    streams[20].add_c2h(12'h001, 0, 64);
    drain_commands();
    for (int q = 0; q < 4; q++)
      streams[q].flush(32, 32, 16, 40);
    streams[20].flush(16, 32);
    wait_streams();
    wait_quiet();
    check_registers();
    for (int i = 0; i < COUNTERS; i++)
      ring_write(12'h100 + 4 * i, 32'hFFFF_FFFF);
    check_registers();

    note("ring: ring reset alone in mid-access and under traffic");
    for (int q = 0; q < 4; q++) begin
      void'(setup_uniform(q, 12'h028 + q, 512, 8, 50));
      for (int k = 0; k < 8; k++)
        streams[q].add_c2h(12'h028 + q, 512 * k, 512);
    end
    drain_commands();
    wait_cycles(20);
    for (int q = 0; q < 4; q++)
      streams[q].flush(32, 32, 16, 40);
    begin
      ring_packet packet;
      packet = new();
      packet.header = {ring_node[3:0], 2'd1, 2'd0, 12'd0, 12'h128};
      ring_requests.push_back(packet);
      while (!u_ring.second_word)
        @(posedge ring_clk);
      @(posedge ring_clk);
      @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 0;
      note("ring_rst_n asserted during a read");
      passthrough({4'((ring_node + 1) % 16), 2'd1, 2'd0, 12'd0, 12'h004}, 32'h0, 1);
      repeat (3) @(posedge ring_clk);

      // Release, then drive the header so the node samples it at the third edge, the first it takes
      @(negedge ring_clk);
      ring_rst_n = 1;
      @(posedge ring_clk);
      @(negedge ring_clk);
      packet = new();
      packet.header = {ring_node[3:0], 2'd1, 2'd0, 12'd0, 12'h000};
      ring_requests.push_back(packet);
      while (!packet.done)
        @(posedge ring_clk);
      if (packet.lost || packet.response_header[25:24] != 0 || packet.response_data != 32'h0DD7_0001)
        fail($sformatf("ring read of ID in the first cycle after ring reset: lost %0b, status %0d, data 0x%08h",
                       packet.lost, packet.response_header[25:24], packet.response_data));
    end
    ring_write(12'h004, 32'h0000_0105);
    wait_streams();
    wait_quiet();
    check_registers();

    note("ring: accesses during a core reset");
    fork
      begin
        int access_status;
        int unsigned access_value;
        ring_access(0, 12'h104, 0, access_status, access_value);
      end
    join_none
    wait_cycles(2);
    pulse_core_reset(4);
    ring_read_in_reset(12'h000);
    ring_read_in_reset(12'h004);
    ring_read_in_reset(12'h008);
    wait_reset_done();
    check_registers();

    note("ring: core reset while an access crosses to the core");
    for (int offset = 0; offset < 4; offset++) begin
      fork
        begin
          int access_status;
          int unsigned access_value;
          ring_access(0, 12'h000, 0, access_status, access_value);
          if (access_status < 0 || access_status > 1 || (access_status == 0 && access_value != 32'h0DD7_0001))
            fail($sformatf("read of ID across a core reset: status %0d data 0x%08h", access_status,
                           access_value));
        end
      join_none
      @(posedge ring_clk);
      while (!(ring_in_valid && ring_in_data[31:28] == 4'(ring_node)))
        @(posedge ring_clk);
      repeat (offset) @(posedge ring_clk);
      pulse_core_reset(4);
      wait_reset_done();
    end
    check_registers();
  endtask

  // Stream taken by one queue for each PDU size, between the edges that accept its 10% and 90% marks, so that
  // neither the start of the stream nor its drain is measured
  task automatic test_pdu_sizes();
    int sizes[8];
    real worst;
    note("pdu sizes: back-to-back PDUs of one DATAL for 64,000 bytes of stream, full beats at every edge");
    interleave = INTERLEAVE_SEGMENTS;
    b_delay_min = 1;
    b_delay_max = 4;
    sizes = '{1, 4, 8, 16, 40, 72, 1000, 4000};
    setup_queue(0, 0, 0, $urandom);
    worst = 0.0;
    foreach (sizes[i]) begin
      int count;
      longint total;
      real bytes;
      real cycles;
      real gbps;
      count = (64000 + 24 + sizes[i] - 1) / (24 + sizes[i]);
      void'(setup_uniform(0, 12'h040 + i, 1 << 20, 1));
      drain_commands();
      for (int k = 0; k < count; k++)
        streams[0].add_c2h(12'h040 + i, sizes[i] * k, sizes[i], DAMAGE_NONE, k == count - 1);
      total = streams[0].pending.size();
      rx_mark_bytes[0] = rx_accepted_bytes + total / 10;
      rx_mark_bytes[1] = rx_accepted_bytes + total * 9 / 10;
      rx_mark_cycle[0] = -1;
      rx_mark_cycle[1] = -1;
      streams[0].flush(32, 32);
      wait_streams(400000);
      wait_quiet();

      // Judge each size against the port's 200 Gb/s
      if (rx_mark_cycle[0] < 0 || rx_mark_cycle[1] <= rx_mark_cycle[0]) begin
        fail($sformatf("DATAL %0d: stream not taken", sizes[i]));
        continue;
      end
      bytes = real'(rx_mark_bytes[1] - rx_mark_bytes[0]);
      cycles = real'(rx_mark_cycle[1] - rx_mark_cycle[0]);
      gbps = 8.0 * bytes / (cycles * period_ns);
      note($sformatf("pdu sizes: DATAL %0d, %0d PDUs, %0.1f Gb/s, %0.3f beats a cycle", sizes[i], count, gbps,
                     bytes / 32.0 / cycles));
      if (gbps < 200.0)
        fail($sformatf("pdu sizes: DATAL %0d taken at %0.1f Gb/s, below the port's 200 Gb/s", sizes[i], gbps));
      if (i == 0 || gbps < worst)
        worst = gbps;
    end
    $display("FIGURE pdu_sizes_worst_gbps %0.1f", worst);
  endtask

  // End of run

  task automatic finish_run();
    wait_quiet();
    check_registers();
    final_check();
    if (measure_throughput) begin
      if (rx_mark_cycle[0] < 0 || rx_mark_cycle[1] <= rx_mark_cycle[0])
        fail("throughput window not reached");
      else begin
        stream_gbps = 8.0 * real'(rx_mark_bytes[1] - rx_mark_bytes[0]) /
                      (real'(rx_mark_cycle[1] - rx_mark_cycle[0]) * period_ns);
        $display("FIGURE stream_gbps %0.1f", stream_gbps);
      end
    end
    if (bytes_written > 0 || latency_samples > 0) begin
      note($sformatf("header latency over %0d PDUs, %0d left out for host back-pressure", latency_samples,
                     latency_skipped));
      $display("FIGURE header_latency_cycles %0d", latency_worst);
    end
    note($sformatf("%0d bursts and %0d W beats written, %0d errors", host_bursts, host_beats, error_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  initial begin
    int high_ps;
    int ring_high_ps;
    clk = 0;
    ring_clk = 0;
    rst_n = 0;
    ring_rst_n = 0;
    ring_id = 4'd5;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    cycle = 0;
    ring_cycle = 0;
    in_reset = 0;
    reset_acted = 0;
    held_aw = 0;
    held_w = 0;
    held_rsp = 0;
    held_req = 0;
    held_rst_n = 0;
    core_reset_handled = 0;
    measure_throughput = 0;
    release_cycle = 0;
    peak_window = 0;
    peak_start_ns = -1.0;
    peak_end_ns = -1.0;

    period_ns = 0.853;
    ring_period_ns = 5.0;
    seed = 1;
    test = "sustained";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($urandom(seed));
    ddp_ref_model::setup();
    ddp_stimulus::setup();
    ring_node = 5;
    watchdog_cycles = test == "sustained" ? 200000 : 120000;
    if (test == "pdu_sizes")
      watchdog_cycles = 600000;
    $display("[0] test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test, seed, period_ns, ring_period_ns);

    high_ps = int'(period_ns * 1000.0) / 2;
    ring_high_ps = int'(ring_period_ns * 1000.0) / 2;
    fork
      forever begin
        #(real'(high_ps) / 1000.0) clk = 1;
        #(period_ns - real'(high_ps) / 1000.0) clk = 0;
      end
      forever begin
        #(real'(ring_high_ps) / 1000.0) ring_clk = 1;
        #(ring_period_ns - real'(ring_high_ps) / 1000.0) ring_clk = 0;
      end
      begin
        while (cycle < watchdog_cycles)
          @(posedge clk);
        fail($sformatf("watchdog after %0d cycles: streams empty %0b, commands %0d, host open %0d", cycle,
                       streams_empty(), commands.size(), host_open));
        $display("BENCH FAIL");
        $finish(0);
      end
    join_none

    // Both resets from power-up
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    release_cycle = cycle;
    wait_reset_done();

    case (test)
      "sustained": test_sustained();
      "peak": test_peak();
      "interleave": test_interleave();
      "walks": test_walks();
      "teardown": test_teardown();
      "errors": test_errors();
      "host": test_host();
      "resync": test_resync();
      "core_reset": test_core_reset();
      "ring": test_ring();
      "pdu_sizes": test_pdu_sizes();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
