// Stimulus for the sikkim_ddp testbench

package ddp_stimulus;

  timeunit 1ns;
  timeprecision 1ps;

  import ddp_ref_model::*;

  // Damage applied to a built PDU
  localparam int DAMAGE_NONE = 0;
  localparam int DAMAGE_HEADER_DIGEST = 1;
  localparam int DAMAGE_DATA_DIGEST = 2;
  localparam int DAMAGE_DATA = 3;
  localparam int DAMAGE_HLEN = 4;
  localparam int DAMAGE_PLEN = 5;
  localparam int DAMAGE_FLAGS = 6;
  localparam int DAMAGE_PDO = 7;

  // Stream interleaving
  localparam int INTERLEAVE_BEATS = 0;
  localparam int INTERLEAVE_SEGMENTS = 1;
  localparam int INTERLEAVE_ROUND_ROBIN = 2;

  // Host AWREADY policy
  localparam int AW_ALWAYS = 0;
  localparam int AW_RANDOM = 1;
  localparam int AW_AFTER_WLAST = 2;
  localparam int AW_AFTER_WVALID = 3;

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic byte unsigned random_byte();
    return byte'($urandom);
  endfunction

  // Byte stream of one queue and the beats cut from it
  class queue_stream;
    beat_item items[$];
    byte unsigned pending[$];
    int unsigned next_seq = 0;
    bit header_digest = 0;
    bit data_digest = 0;
    longint offered = 0;

    function void put32(int unsigned value);
      for (int i = 0; i < 4; i++)
        pending.push_back(byte'(value >> (8 * i)));
    endfunction

    // Build a C2HData header into bytes 0 to 27
    function void c2h_header(ref byte unsigned header[32], input int cid, input int unsigned datao,
                             input int unsigned datal, input int unsigned plen, input bit last, input int damage);
      int unsigned crc = 0;
      foreach (header[i])
        header[i] = 0;
      header[0] = 8'h07;
      header[1] = {5'd0, last, data_digest, header_digest};
      header[2] = 24;
      header[3] = header_digest ? 28 : 24;
      if (damage == DAMAGE_HLEN)
        header[2] = 32;
      if (damage == DAMAGE_FLAGS)
        header[1][1] = !data_digest;
      if (damage == DAMAGE_PDO)
        header[3] = header_digest ? 24 : 28;
      for (int i = 0; i < 4; i++) begin
        header[4 + i] = byte'(plen >> (8 * i));
        header[12 + i] = byte'(datao >> (8 * i));
        header[16 + i] = byte'(datal >> (8 * i));
      end
      header[8] = byte'(cid);
      header[9] = byte'(cid >> 8);
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < 24; i++)
        crc = crc_step(crc, header[i]);
      crc = crc ^ 32'hFFFF_FFFF;
      for (int i = 0; i < 4; i++)
        header[24 + i] = byte'(crc >> (8 * i));
      if (damage == DAMAGE_HEADER_DIGEST)
        header[25] = header[25] ^ 8'h10;
    endfunction

    // Append a C2HData PDU; fake_at places a header with a 1 GiB PLEN inside the data
    function void add_c2h(int cid, int unsigned datao, int unsigned datal, int damage = DAMAGE_NONE,
                          bit last = 0, int fake_at = -1);
      byte unsigned header[32];
      byte unsigned data[$];
      byte unsigned fake[32];
      int unsigned plen = 0;
      int unsigned crc = 0;
      plen = (header_digest ? 28 : 24) + datal + (data_digest ? 4 : 0);
      if (damage == DAMAGE_PLEN)
        plen = plen + 8;
      c2h_header(header, cid, datao, datal, plen, last, damage);
      for (int i = 0; i < (header_digest ? 28 : 24); i++)
        pending.push_back(header[i]);
      for (int unsigned i = 0; i < datal; i++)
        data.push_back(random_byte());
      if (fake_at >= 0 && fake_at + 28 <= int'(datal)) begin
        c2h_header(fake, 1, 0, 32'h4000_0000 - (header_digest ? 28 : 24) - (data_digest ? 4 : 0),
                   32'h4000_0000, 0, DAMAGE_NONE);
        for (int i = 0; i < 28; i++)
          data[fake_at + i] = fake[i];
      end
      crc = 32'hFFFF_FFFF;
      foreach (data[i])
        crc = crc_step(crc, data[i]);
      crc = crc ^ 32'hFFFF_FFFF;
      if (damage == DAMAGE_DATA)
        data[datal / 2] = data[datal / 2] ^ 8'h04;
      if (damage == DAMAGE_DATA_DIGEST)
        crc = crc ^ 32'h0001_0000;
      foreach (data[i])
        pending.push_back(data[i]);
      if (data_digest)
        put32(crc);
    endfunction

    // Append a PDU of another type (CapsuleResp 0x05, R2T 0x09) that the engine skips
    function void add_other(byte unsigned kind, int hlen = 24, int damage = DAMAGE_NONE);
      byte unsigned header[32];
      int unsigned plen = 0;
      int unsigned crc = 0;
      plen = hlen + (header_digest ? 4 : 0);
      foreach (header[i])
        header[i] = 0;
      header[0] = kind;
      header[1] = {7'd0, header_digest};
      header[2] = byte'(hlen);
      header[3] = 0;
      if (damage == DAMAGE_HLEN)
        header[2] = 4;
      for (int i = 0; i < 4; i++)
        header[4 + i] = byte'(plen >> (8 * i));
      header[8] = random_byte();
      header[9] = random_byte();
      for (int i = 10; i < hlen && i < 32; i++)
        header[i] = random_byte();
      for (int i = 0; i < hlen; i++)
        pending.push_back(i < 32 ? header[i] : random_byte());
      if (header_digest) begin
        crc = 32'hFFFF_FFFF;
        for (int i = 0; i < hlen; i++)
          crc = crc_step(crc, pending[pending.size() - hlen + i]);
        put32(crc ^ 32'hFFFF_FFFF);
      end
    endfunction

    // Cut pending bytes into beats; every beat of a run but the last continues the segment
    function void flush(int min_size = 32, int max_size = 32, int run_min = 16, int run_max = 46,
                        int limit = -1);
      int left = 0;
      int run = 0;
      int in_run = 0;
      left = limit < 0 ? pending.size() : limit;
      run = pick(run_min, run_max);
      in_run = 0;
      while (left > 0) begin
        beat_item item = null;
        int size = 0;
        size = pick(min_size, max_size);
        if (size > left)
          size = left;
        item = new();
        item.count = size;
        item.seq = next_seq;
        for (int i = 0; i < 32; i++)
          item.data[i] = i < size ? pending.pop_front() : random_byte();
        next_seq = next_seq + size;
        left = left - size;
        offered = offered + size;
        in_run++;
        if (in_run >= run || left == 0) begin
          item.segment_end = 1;
          in_run = 0;
          run = pick(run_min, run_max);
        end
        items.push_back(item);
      end
    endfunction

    function void flush_sizes(int sizes[$]);
      foreach (sizes[i])
        flush(sizes[i], sizes[i], 1000, 1000, sizes[i]);
    endfunction

    // Lose bytes of the stream, so the next beat shows a sequence gap
    function void drop(int count);
      for (int i = 0; i < count && pending.size() > 0; i++)
        void'(pending.pop_front());
      next_seq = next_seq + count;
    endfunction

    function void barrier(int flag);
      beat_item item = null;
      item = new();
      item.barrier = 1;
      item.flag = flag;
      item.delay = 0;
      items.push_back(item);
    endfunction

    function void pause(int delay);
      beat_item item = null;
      item = new();
      item.barrier = 1;
      item.flag = -1;
      item.delay = delay;
      items.push_back(item);
    endfunction
  endclass

  // PDUs of one command, in DATAO order
  class pdu_plan;
    int cid = 0;
    int datao = 0;
    int datal = 0;
  endclass

  class plan_list;
    pdu_plan items[$];
  endclass

  queue_stream streams[QUEUES];
  bit flags[int];

  // Stream driver settings and figures
  int interleave;
  int idle_percent;
  int presented_queue;
  longint rx_accepted_bytes;
  longint rx_mark_bytes[2];
  longint rx_mark_cycle[2];

  // Command port
  bit [127:0] commands[$];
  int commands_accepted;
  int response_ready_percent;
  bit [63:0] responses_seen[$];

  // Firmware
  bit [39:0] confirmations[$];
  int confirmations_accepted;
  int request_ready_percent;
  bit [63:0] requests_seen[$];

  // Host
  int aw_mode;
  int aw_ready_percent;
  int w_ready_percent;
  int b_delay_min;
  int b_delay_max;
  int b_batch_period;
  int b_batch_open;
  int error_percent;
  int burst_max_check;
  bit stray_b;
  int stray_b_id;
  int stray_b_response;
  longint host_bursts;
  longint host_beats;
  int host_open;
  longint host_activity;

  // Ring
  class ring_packet;
    bit [31:0] header = 0;
    bit [31:0] data = 0;
    bit passthrough = 0;
    bit expect_dropped = 0;
    bit done = 0;
    bit lost = 0;
    bit [31:0] response_header = 0;
    bit [31:0] response_data = 0;
  endclass

  ring_packet ring_requests[$];
  int ring_node;

  // Allocation of host buffers and SGE entries
  longint unsigned next_buffer;
  int next_entry;
  int entries_used;

  function automatic void setup();
    for (int q = 0; q < QUEUES; q++)
      streams[q] = new();
    interleave = INTERLEAVE_SEGMENTS;
    idle_percent = 0;
    presented_queue = -1;
    rx_accepted_bytes = 0;
    rx_mark_bytes[0] = -1;
    rx_mark_bytes[1] = -1;
    rx_mark_cycle[0] = -1;
    rx_mark_cycle[1] = -1;
    commands_accepted = 0;
    response_ready_percent = 100;
    confirmations_accepted = 0;
    request_ready_percent = 100;
    aw_mode = AW_ALWAYS;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_delay_min = 8;
    b_delay_max = 40;
    b_batch_period = 0;
    b_batch_open = 0;
    error_percent = 0;
    burst_max_check = 15;
    stray_b = 0;
    host_bursts = 0;
    host_beats = 0;
    host_open = 0;
    host_activity = 0;
    next_buffer = 64'h0000_0012_3400_0000;
    next_entry = 0;
    entries_used = 0;
  endfunction

  // Forget every transfer not yet offered, after a core reset; offered ones stay valid
  function automatic void clear_streams();
    for (int q = 0; q < QUEUES; q++) begin
      beat_item head;
      head = null;
      if (q == presented_queue && streams[q].items.size() > 0)
        head = streams[q].items[0];
      streams[q].items.delete();
      streams[q].pending.delete();
      if (head != null)
        streams[q].items.push_back(head);
    end
    while (commands.size() > 1)
      void'(commands.pop_back());
    while (confirmations.size() > 1)
      void'(confirmations.pop_back());
  endfunction

  function automatic bit streams_empty();
    for (int q = 0; q < QUEUES; q++)
      if (streams[q].items.size() > 0)
        return 0;
    return 1;
  endfunction

  // Command messages
  function automatic bit [127:0] queue_setup_message(int queue, bit header_digest, bit data_digest, bit enabled,
                                                     int unsigned seq);
    bit [127:0] message;
    message = 0;
    message[3:0] = 1;
    message[8:4] = queue[4:0];
    message[9] = header_digest;
    message[10] = data_digest;
    message[11] = enabled;
    message[63:32] = seq;
    return message;
  endfunction

  function automatic bit [127:0] sge_message(int index, bit first, bit last, int link, int length,
                                             longint unsigned address);
    bit [127:0] message;
    message = 0;
    message[3:0] = 2;
    message[14:4] = index[10:0];
    message[15] = first;
    message[16] = last;
    message[27:17] = last ? 11'd0 : link[10:0];
    message[51:28] = length[23:0];
    message[127:64] = address;
    return message;
  endfunction

  function automatic bit [127:0] command_message(int queue, int cid, int head, int length);
    bit [127:0] message;
    message = 0;
    message[3:0] = 3;
    message[8:4] = queue[4:0];
    message[24:9] = cid[15:0];
    message[35:25] = head[10:0];
    message[59:36] = length[23:0];
    return message;
  endfunction

  function automatic bit [127:0] teardown_message(int queue, int cid);
    bit [127:0] message;
    message = 0;
    message[3:0] = 4;
    message[8:4] = queue[4:0];
    message[24:9] = cid[15:0];
    return message;
  endfunction

  function automatic bit [39:0] confirmation(int queue, int unsigned seq, bit reject);
    bit [39:0] value;
    value = 0;
    value[31:0] = seq;
    value[36:32] = queue[4:0];
    value[37] = reject;
    return value;
  endfunction

  // Set up a queue and its stream
  function automatic void setup_queue(int queue, bit header_digest, bit data_digest, int unsigned seq,
                                      bit enabled = 1);
    commands.push_back(queue_setup_message(queue, header_digest, data_digest, enabled, seq));
    streams[queue].header_digest = header_digest;
    streams[queue].data_digest = data_digest;
    streams[queue].next_seq = seq;
    streams[queue].pending.delete();
  endfunction

  // Host buffer of the given size at the given offset from a 4 KiB boundary, never reused
  function automatic longint unsigned host_buffer(int length, int offset);
    longint unsigned address;
    address = next_buffer + longint'(offset);
    next_buffer = (address + longint'(length) + 64'h1FFF) & ~64'hFFF;
    return address;
  endfunction

  // Write an SGE list in list order, then its COMMAND_SETUP
  function automatic int setup_command(int queue, int cid, int lengths[$], int unaligned_percent = 0,
                                       int stride = 1);
    int entries[$];
    int total;
    total = 0;
    foreach (lengths[i]) begin
      entries.push_back(next_entry);
      next_entry = (next_entry + stride) % ENTRIES;
      entries_used++;
      total += lengths[i];
    end
    foreach (lengths[i]) begin
      int offset;
      offset = chance(unaligned_percent) ? pick(1, 4095) : 0;
      commands.push_back(sge_message(entries[i], i == 0, i == lengths.size() - 1,
                                     i + 1 < entries.size() ? entries[i + 1] : 0, lengths[i],
                                     host_buffer(lengths[i], offset)));
    end
    commands.push_back(command_message(queue, cid, entries[0], total));
    return total;
  endfunction

  // Same lengths throughout the list
  function automatic int setup_uniform(int queue, int cid, int entry_length, int entry_count,
                                       int unaligned_percent = 0);
    int lengths[$];
    for (int i = 0; i < entry_count; i++)
      lengths.push_back(entry_length);
    return setup_command(queue, cid, lengths, unaligned_percent);
  endfunction

endpackage
