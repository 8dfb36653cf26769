// Reference model of sikkim_ddp

package ddp_ref_model;

  timeunit 1ns;
  timeprecision 1ps;

  // Response and event kinds
  localparam int KIND_TEARDOWN_DONE = 1;
  localparam int KIND_REJECTED = 2;
  localparam int KIND_DATA_DIGEST_ERROR = 3;
  localparam int KIND_WRITE_ERROR = 4;
  localparam int KIND_NOT_PLACED = 5;
  localparam int KIND_RESET_DONE = 6;

  // Counters, at register 0x100 plus four times the index
  localparam int COUNTERS = 11;
  localparam int CNT_PDUS_PLACED = 0;
  localparam int CNT_PDUS_NOT_PLACED = 1;
  localparam int CNT_HEADER_ERRORS = 2;
  localparam int CNT_DATA_DIGEST_ERRORS = 3;
  localparam int CNT_SEQUENCE_GAPS = 4;
  localparam int CNT_RESYNC_REQUESTS = 5;
  localparam int CNT_CONFIRMATIONS_DROPPED = 6;
  localparam int CNT_WRITE_ERRORS = 7;
  localparam int CNT_EVENTS_DROPPED = 8;
  localparam int CNT_BEATS_DROPPED = 9;
  localparam int CNT_BYTES_PLACED = 10;

  // Expected host bytes
  localparam int BYTE_MUST = 0;
  localparam int BYTE_MAY = 1;
  localparam int BYTE_CLOSED = 2;

  // Stream position of a queue
  localparam int MODE_SYNC = 0;
  localparam int MODE_HUNT = 1;
  localparam int MODE_TRACK = 2;

  // Part of the PDU at the queue's next byte
  localparam int PHASE_HEADER = 0;
  localparam int PHASE_DATA = 1;
  localparam int PHASE_DIGEST = 2;
  localparam int PHASE_SKIP = 3;

  localparam int SLOTS = 2048;
  localparam int ENTRIES = 2048;
  localparam int QUEUES = 32;

  // Bursts outstanding at the host above which a PDU's latency is not judged
  localparam int TRACKER_BUSY = 24;

  // Header-to-address bound of Interface, Writes
  localparam int LATENCY_BOUND = 871;

  // Worst header latency of a round of 2-byte PDUs that each walk 3 entries
  localparam int WALK_LATENCY_BOUND = 61;

  longint cycle;
  longint ring_cycle;
  int error_count;

  function automatic string counter_name(int index);
    case (index)
      CNT_PDUS_PLACED: return "PDUS_PLACED";
      CNT_PDUS_NOT_PLACED: return "PDUS_NOT_PLACED";
      CNT_HEADER_ERRORS: return "HEADER_ERRORS";
      CNT_DATA_DIGEST_ERRORS: return "DATA_DIGEST_ERRORS";
      CNT_SEQUENCE_GAPS: return "SEQUENCE_GAPS";
      CNT_RESYNC_REQUESTS: return "RESYNC_REQUESTS";
      CNT_CONFIRMATIONS_DROPPED: return "CONFIRMATIONS_DROPPED";
      CNT_WRITE_ERRORS: return "WRITE_ERRORS";
      CNT_EVENTS_DROPPED: return "EVENTS_DROPPED";
      CNT_BEATS_DROPPED: return "BEATS_DROPPED";
      default: return "BYTES_PLACED";
    endcase
  endfunction

  // Show the first errors of a run, and every error of its final checks
  bit show_all;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40 || show_all)
      $display("ERROR at cycle %0d: %s", cycle, message);
    else if (error_count == 41)
      $display("ERROR: further errors are counted, and only those of the final checks are shown");
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // CRC32C, reflected, initial value and final XOR all ones
  int unsigned crc_table[256];

  function automatic void crc_setup();
    for (int i = 0; i < 256; i++) begin
      int unsigned value;
      value = i;
      for (int k = 0; k < 8; k++)
        value = value[0] ? ((value >> 1) ^ 32'h82F63B78) : (value >> 1);
      crc_table[i] = value;
    end
  endfunction

  function automatic int unsigned crc_step(int unsigned state, byte unsigned value);
    return (state >> 8) ^ crc_table[(state ^ value) & 32'hFF];
  endfunction

  function automatic int unsigned le32(byte unsigned bytes[32], int base);
    return {bytes[base + 3], bytes[base + 2], bytes[base + 1], bytes[base]};
  endfunction

  function automatic bit [63:0] pack_event(int kind, int queue, int cid, int reason, int unsigned info);
    bit [63:0] value;
    value = 64'd0;
    value[3:0] = kind[3:0];
    value[8:4] = queue[4:0];
    value[24:9] = cid[15:0];
    value[31:25] = reason[6:0];
    value[63:32] = info;
    return value;
  endfunction

  function automatic string event_text(bit [63:0] value);
    return $sformatf("kind %0d queue %0d CID 0x%04h reason %0d info 0x%08h",
                     value[3:0], value[8:4], value[24:9], value[31:25], value[63:32]);
  endfunction

  // One beat on rx_, also the unit of the stimulus queues
  class beat_item;
    bit barrier = 0;
    int flag = 0;
    int delay = 0;
    byte unsigned data[32];
    int count = 0;
    int unsigned seq = 0;
    bit segment_end = 0;
  endclass

  typedef class pdu_record;

  // Run of expected host bytes of one PDU within one SGE entry
  class piece_record;
    int index = 0;
    int offset = 0;
    longint unsigned address = 0;
    byte unsigned data[$];
    bit written[$];
    longint accepted[$];
    int beat_index[$];
    int state = 0;
    int unwritten = 0;
    int command = 0;
    int sge_uid = 0;
    int queue = 0;
    pdu_record pdu = null;
  endclass

  class pdu_record;
    int uid = 0;
    int queue = 0;
    int cid = 0;
    int command = 0;
    int slot = 0;
    int datao = 0;
    int datal = 0;
    bit placed = 0;
    int entry = 0;
    int offset = 0;
    bit truncated = 0;
    bit dropped = 0;
    longint dropped_cycle = 0;
    bit data_done = 0;
    bit complete = 0;
    bit latency_done = 0;
    longint first_beat = 0;
    longint unsigned first_address = 0;
    bit has_first_address = 0;
    piece_record piece = null;
    piece_record pieces[$];
  endclass

  class command_record;
    int uid = 0;
    int queue = 0;
    int cid = 0;
    int slot = 0;
    bit closing = 0;
    bit closed = 0;
    pdu_record pdus[$];
  endclass

  class queue_state;
    bit enabled = 0;
    bit header_digest = 0;
    bit data_digest = 0;
    int unsigned expect_seq = 0;
    int mode = 0;
    bit confirmed = 0;
    bit pending = 0;
    int unsigned pending_seq = 0;
    int phase = 0;
    byte unsigned header[32];
    int header_count = 0;
    int header_need = 0;
    int unsigned skip_left = 0;
    int data_left = 0;
    int digest_left = 0;
    int unsigned digest_state = 0;
    int unsigned digest_received = 0;
    bit pdu_sync = 0;
    int pdu_cid = 0;
    int pdu_datao = 0;
    pdu_record pdu = null;
    bit skip_beat = 0;
    byte unsigned hunt_tail[$];
    int unsigned hunt_tail_seq = 0;
  endclass

  class expected_event;
    bit [63:0] data = 0;
    bit optional = 0;
    bit droppable = 0;
    bit seen = 0;
  endclass

  // Engine state as the specification describes it
  queue_state queues[QUEUES];

  int slot_length[SLOTS];
  int slot_generation[SLOTS];
  int slot_cursor[SLOTS];
  int slot_command[SLOTS];

  longint unsigned sge_address[ENTRIES];
  int sge_length[ENTRIES];
  int sge_start[ENTRIES];
  int sge_link[ENTRIES];
  bit sge_last[ENTRIES];
  int sge_uid[ENTRIES];
  int sge_next_start;
  int sge_uid_next;

  bit place_enable;
  int burst_max;

  command_record command_records[$];
  pdu_record pdus[$];
  piece_record pieces[$];

  // Pieces that touch each 4 KiB page of host memory, and the span of their bytes in it
  class page_list;
    int items[$];
    longint unsigned low = '1;
    longint unsigned high = 0;
  endclass

  page_list pages[longint unsigned];

  // Expected outputs
  expected_event events[$];
  bit [63:0] responses[$];
  bit reset_done_pending;
  bit events_droppable;
  int request_queue[$];
  int unsigned request_seq[$];
  bit request_replaced[$];
  int slot_checks[$];

  longint counter_min[COUNTERS];
  longint counter_max[COUNTERS];
  longint bytes_written;

  // Accepted beats, to trace a wrong byte back to the stream
  beat_item history[$];
  int history_queue[$];
  longint history_cycle[$];
  int traced;

  // Latency over the PDUs whose first burst met no host back-pressure
  int latency_worst;
  int latency_samples;
  int latency_skipped;
  byte host_stall_log[$];

  function automatic void setup();
    int unsigned check;
    crc_setup();
    check = 32'hFFFF_FFFF;
    for (int i = 0; i < 9; i++)
      check = crc_step(check, 8'h31 + i);
    if ((check ^ 32'hFFFF_FFFF) != 32'hE306_9283)
      fail($sformatf("bench CRC32C of 123456789 is 0x%08h", check ^ 32'hFFFF_FFFF));
    for (int q = 0; q < QUEUES; q++)
      queues[q] = new();
    for (int i = 0; i < ENTRIES; i++) begin
      sge_address[i] = 0;
      sge_length[i] = 0;
      sge_start[i] = 0;
      sge_link[i] = 0;
      sge_last[i] = 1;
      sge_uid[i] = -1;
    end
    sge_uid_next = 0;
    error_count = 0;
    traced = 0;
    show_all = 0;
    latency_worst = 0;
    latency_samples = 0;
    latency_skipped = 0;
    events_droppable = 0;
    core_reset();
  endfunction

  // Core reset: everything in flight is lost
  function automatic void core_reset();
    for (int q = 0; q < QUEUES; q++) begin
      abandon_pdu(queues[q]);
      queues[q].enabled = 0;
      queues[q].header_digest = 0;
      queues[q].data_digest = 0;
      queues[q].expect_seq = 0;
      queues[q].mode = MODE_SYNC;
      queues[q].confirmed = 0;
      queues[q].pending = 0;
      queues[q].phase = PHASE_HEADER;
      queues[q].header_count = 0;
      queues[q].skip_beat = 0;
      queues[q].hunt_tail.delete();
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_length[s] = 0;
      slot_generation[s] = 0;
      slot_cursor[s] = 0;
      slot_command[s] = -1;
    end
    foreach (pieces[i])
      if (pieces[i].state == BYTE_MUST && pieces[i].unwritten > 0)
        pieces[i].state = BYTE_MAY;
    events.delete();
    responses.delete();
    request_queue.delete();
    request_seq.delete();
    request_replaced.delete();
    for (int i = 0; i < COUNTERS; i++) begin
      counter_min[i] = 0;
      counter_max[i] = 0;
    end
    bytes_written = 0;
    sge_next_start = 0;
    place_enable = 1;
    burst_max = 15;
    reset_done_pending = 1;
  endfunction

  function automatic void count(int index);
    counter_min[index]++;
    counter_max[index]++;
  endfunction

  function automatic void count_maybe(int index);
    counter_max[index]++;
  endfunction

  function automatic void expect_event(bit [63:0] value, bit optional = 0);
    expected_event item;
    item = new();
    item.data = value;
    item.optional = optional;
    item.droppable = events_droppable && value[3:0] != KIND_TEARDOWN_DONE &&
                     value[3:0] != KIND_REJECTED && value[3:0] != KIND_RESET_DONE;
    item.seen = 0;
    events.push_back(item);
  endfunction

  // Command port
  function automatic void command(bit [127:0] message);
    int operation;
    operation = message[3:0];
    case (operation)
      1: queue_setup(message[8:4], message[9], message[10], message[11], message[63:32]);
      2: begin
        if (message[51:28] == 0)
          responses.push_back(pack_event(KIND_REJECTED, message[8:4], message[24:9], 3, message[31:0]));
        else
          sge_write(message[14:4], message[15], message[16], message[27:17], message[51:28], message[127:64]);
      end
      3: begin
        if (message[24:19] != 0)
          responses.push_back(pack_event(KIND_REJECTED, message[8:4], message[24:9], 2, message[31:0]));
        else if (message[59:36] == 0)
          responses.push_back(pack_event(KIND_REJECTED, message[8:4], message[24:9], 3, message[31:0]));
        else
          command_setup(message[8:4], message[24:9], message[35:25], message[59:36]);
      end
      4: begin
        if (message[24:19] != 0)
          responses.push_back(pack_event(KIND_REJECTED, message[8:4], message[24:9], 2, message[31:0]));
        else
          teardown(message[8:4], message[24:9]);
      end
      default: responses.push_back(pack_event(KIND_REJECTED, 0, 0, 1, message[31:0]));
    endcase
  endfunction

  function automatic void queue_setup(int queue, bit header_digest, bit data_digest, bit enabled,
                                      int unsigned seq);
    queue_state s;
    s = queues[queue];
    count_digest_cut(s);
    abandon_pdu(s);
    s.enabled = enabled;
    s.header_digest = header_digest;
    s.data_digest = data_digest;
    s.expect_seq = seq;
    s.mode = MODE_SYNC;
    s.confirmed = 0;
    s.pending = 0;
    s.phase = PHASE_HEADER;
    s.header_count = 0;
    s.skip_beat = 0;
    s.hunt_tail.delete();
  endfunction

  function automatic void sge_write(int index, bit first, bit last, int link, int length,
                                    longint unsigned address);
    sge_address[index] = address;
    sge_length[index] = length;
    sge_start[index] = first ? 0 : sge_next_start;
    sge_link[index] = link;
    sge_last[index] = last;
    sge_uid[index] = sge_uid_next;
    sge_uid_next++;
    sge_next_start = sge_start[index] + length;
  endfunction

  function automatic void command_setup(int queue, int cid, int head, int length);
    int slot;
    command_record record;
    slot = queue * 64 + (cid & 63);
    record = new();
    record.uid = command_records.size();
    record.queue = queue;
    record.cid = cid;
    record.slot = slot;
    command_records.push_back(record);
    slot_length[slot] = length;
    slot_generation[slot] = (cid >> 6) & 15;
    slot_cursor[slot] = head;
    slot_command[slot] = record.uid;
  endfunction

  // Teardown accepted: the slot is empty. A PDU accepted in full is still written in full, while the unwritten
  // bytes of one still arriving or abandoned may be dropped. Beats of a PDU in progress accepted up to 12 cycles
  // after the teardown may still be placed.
  function automatic void teardown(int queue, int cid);
    int slot;
    slot = queue * 64 + (cid & 63);
    slot_length[slot] = 0;
    slot_command[slot] = -1;
    foreach (queues[q])
      if (queues[q].pdu != null && queues[q].pdu.slot == slot && !queues[q].pdu.dropped) begin
        queues[q].pdu.dropped = 1;
        queues[q].pdu.dropped_cycle = cycle;
      end
    foreach (command_records[c])
      if (command_records[c].slot == slot && !command_records[c].closed) begin
        command_records[c].closing = 1;
        foreach (command_records[c].pdus[p]) begin
          pdu_record pdu;
          pdu = command_records[c].pdus[p];
          if (!pdu.complete)
            foreach (pdu.pieces[k])
              if (pdu.pieces[k].state == BYTE_MUST && pdu.pieces[k].unwritten > 0)
                pdu.pieces[k].state = BYTE_MAY;
        end
      end
    responses.push_back(pack_event(KIND_TEARDOWN_DONE, queue, cid, 0, 0));
  endfunction

  // TEARDOWN_DONE seen: every byte that must be written has been, and no byte of the slot may be written from now on
  function automatic void teardown_done(int queue, int cid);
    int slot;
    slot = queue * 64 + (cid & 63);
    slot_checks.push_back(slot);
    foreach (command_records[c])
      if (command_records[c].slot == slot && command_records[c].closing) begin
        command_records[c].closing = 0;
        command_records[c].closed = 1;
        foreach (command_records[c].pdus[p]) begin
          pdu_record pdu;
          int unwritten;
          int total;
          pdu = command_records[c].pdus[p];
          unwritten = 0;
          total = 0;
          foreach (pdu.pieces[k]) begin
            if (pdu.pieces[k].state == BYTE_MUST)
              unwritten += pdu.pieces[k].unwritten;
            total += pdu.pieces[k].data.size();
            pdu.pieces[k].state = BYTE_CLOSED;
          end
          if (unwritten > 0)
            fail($sformatf("TEARDOWN_DONE of queue %0d CID 0x%04h with %0d of the %0d bytes of PDU DATAO %0d unwritten, though it was accepted in full before the teardown",
                           queue, pdu.cid, unwritten, total, pdu.datao));

          // Count a PDU torn down in its digest once every data byte was written
          if (pdu.dropped && pdu.placed && pdu.data_done && !pdu.truncated && all_written(pdu))
            count(CNT_PDUS_PLACED);
        end
      end
  endfunction

  // PDU counted when its last byte has passed. PDUS_PLACED counts every PDU whose data bytes were all written,
  // whatever its data digest, and none cut short by a loss of position, a teardown or the end of its SGE list.
  function automatic void finish_pdu(queue_state s);
    if (s.pdu != null) begin
      s.pdu.complete = 1;
      if (s.pdu.placed && !s.pdu.dropped && !s.pdu.truncated) begin
        if (command_closing(s.pdu.command))
          count_maybe(CNT_PDUS_PLACED);
        else
          count(CNT_PDUS_PLACED);
      end
    end
    s.pdu = null;
  endfunction

  // PDU whose data has all passed, ended in its digest by a loss of position or a queue setup
  function automatic void count_digest_cut(queue_state s);
    if (s.phase == PHASE_DIGEST)
      finish_pdu(s);
  endfunction

  function automatic bit all_written(pdu_record pdu);
    int total;
    total = 0;
    foreach (pdu.pieces[k]) begin
      foreach (pdu.pieces[k].written[i])
        if (!pdu.pieces[k].written[i])
          return 0;
      total += pdu.pieces[k].data.size();
    end
    return total == pdu.datal;
  endfunction

  function automatic bit command_closing(int uid);
    if (uid < 0)
      return 0;
    return command_records[uid].closing || command_records[uid].closed;
  endfunction

  function automatic void abandon_pdu(queue_state s);
    if (s != null)
      s.pdu = null;
  endfunction

  function automatic void lose_position(queue_state s);
    count_digest_cut(s);
    abandon_pdu(s);
    s.mode = MODE_HUNT;
    s.confirmed = 0;
    s.pending = 0;
    s.phase = PHASE_HEADER;
    s.header_count = 0;
    s.hunt_tail.delete();
  endfunction

  // Full C2HData header check on 24 bytes and the digest after them
  function automatic bit c2h_valid(byte unsigned bytes[32], int base, bit header_digest, bit data_digest);
    int unsigned plen;
    int unsigned datal;
    longint total;
    int unsigned crc;
    if (bytes[base] != 8'h07)
      return 0;
    if (bytes[base + 2] != 24)
      return 0;
    if (bytes[base + 3] != (header_digest ? 28 : 24))
      return 0;
    if (bytes[base + 1][0] != header_digest || bytes[base + 1][1] != data_digest)
      return 0;
    plen = le32(bytes, base + 4);
    datal = le32(bytes, base + 16);
    if (datal == 0)
      return 0;
    total = longint'(bytes[base + 3]) + longint'(datal) + (data_digest ? 4 : 0);
    if (longint'(plen) != total)
      return 0;
    if (plen >= 32'h0100_0000)
      return 0;
    if (header_digest) begin
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < 24; i++)
        crc = crc_step(crc, bytes[base + i]);
      crc = crc ^ 32'hFFFF_FFFF;
      if (crc != le32(bytes, base + 24))
        return 0;
    end
    return 1;
  endfunction

  // Rx beat accepted
  function automatic void beat(int queue, beat_item item, longint accepted);
    queue_state s;
    int position;
    bit gap;
    s = queues[queue];
    history.push_back(item);
    history_queue.push_back(queue);
    history_cycle.push_back(accepted);
    if (!s.enabled) begin
      count(CNT_BEATS_DROPPED);
      return;
    end
    gap = 0;
    if (item.seq != s.expect_seq) begin
      count(CNT_SEQUENCE_GAPS);
      lose_position(s);
      gap = 1;
    end
    s.expect_seq = item.seq + item.count;
    s.skip_beat = 0;
    position = 0;

    // Complete a hunted header that started in the queue's earlier beats
    if (s.mode == MODE_HUNT && s.hunt_tail.size() > 0) begin
      position = hunt_continue(s, queue, item, accepted);
      if (position < 0)
        return;
    end

    // Try one start in the beat while hunting
    while (position < item.count) begin
      if (s.mode == MODE_HUNT) begin
        position = hunt(s, item, position, gap);
        if (position < 0)
          break;
        take_candidate(s, queue, item.seq + position);
      end
      parse_byte(s, queue, item.data[position], accepted);
      if (s.skip_beat)
        break;
      position++;
    end
  endfunction

  // Candidate found: request it and track PDUs from it
  function automatic void take_candidate(queue_state s, int queue, int unsigned seq);
    expect_request(queue, seq);
    s.pending = 1;
    s.pending_seq = seq;
    s.mode = MODE_TRACK;
    s.confirmed = 0;
    s.phase = PHASE_HEADER;
    s.header_count = 0;
    s.hunt_tail.delete();
  endfunction

  // Header fields of a hunted start that lie within its beat
  function automatic bit hunt_fields(queue_state s, beat_item item, int start);
    int unsigned plen;
    int unsigned datal;
    int pdo;
    pdo = s.header_digest ? 28 : 24;
    if (item.data[start] != 8'h07)
      return 0;
    if (start + 1 < item.count && (item.data[start + 1][0] != s.header_digest ||
                                   item.data[start + 1][1] != s.data_digest))
      return 0;
    if (start + 2 < item.count && item.data[start + 2] != 24)
      return 0;
    if (start + 3 < item.count && item.data[start + 3] != pdo)
      return 0;
    if (start + 7 < item.count) begin
      plen = le32(item.data, start + 4);
      if (plen >= 32'h0100_0000)
        return 0;
      if (start + 19 < item.count) begin
        datal = le32(item.data, start + 16);
        if (datal == 0 || longint'(plen) != longint'(pdo) + longint'(datal) + (s.data_digest ? 4 : 0))
          return 0;
      end
    end
    return 1;
  endfunction

  // Start tried in the beat: the first 0x07 whose fields within the beat pass, only a whole header in a gap's
  // beat. Gives the candidate's position, or -1 when none is found, the header fails or it runs past the beat.
  function automatic int hunt(queue_state s, beat_item item, int position, bit gap);
    int size;
    size = s.header_digest ? 28 : 24;
    for (int start = position; start < item.count; start++) begin
      if (gap && start + size > item.count)
        continue;
      if (!hunt_fields(s, item, start))
        continue;
      if (start + size <= item.count)
        return c2h_valid(item.data, start, s.header_digest, s.data_digest) ? start : -1;
      for (int i = start; i < item.count; i++)
        s.hunt_tail.push_back(item.data[i]);
      s.hunt_tail_seq = item.seq + start;
      return -1;
    end
    return -1;
  endfunction

  // Hunted header continued in this beat. Gives the position to parse on from once the header passes, or -1
  // while it is still open or when it fails, which ends the beat's hunt.
  function automatic int hunt_continue(queue_state s, int queue, beat_item item, longint accepted);
    int size;
    int have;
    byte unsigned window[32];
    byte unsigned kept[$];
    size = s.header_digest ? 28 : 24;
    have = s.hunt_tail.size();
    if (have + item.count < size) begin
      for (int i = 0; i < item.count; i++)
        s.hunt_tail.push_back(item.data[i]);
      return -1;
    end
    foreach (window[i])
      window[i] = 0;
    for (int i = 0; i < size; i++)
      window[i] = i < have ? s.hunt_tail[i] : item.data[i - have];
    if (!c2h_valid(window, 0, s.header_digest, s.data_digest)) begin
      s.hunt_tail.delete();
      return -1;
    end
    kept = s.hunt_tail;
    take_candidate(s, queue, s.hunt_tail_seq);
    foreach (kept[i])
      parse_byte(s, queue, kept[i], accepted);
    return 0;
  endfunction

  function automatic void header_failed(queue_state s);
    count(CNT_HEADER_ERRORS);
    lose_position(s);
    s.skip_beat = 1;
  endfunction

  function automatic void parse_byte(queue_state s, int queue, byte unsigned value, longint accepted);
    case (s.phase)
      PHASE_HEADER: begin
        if (s.header_count == 0 && s.mode == MODE_TRACK && s.confirmed) begin
          s.mode = MODE_SYNC;
          s.confirmed = 0;
        end
        s.header[s.header_count] = value;
        s.header_count++;
        if (s.header_count == 8) begin
          int unsigned plen;
          plen = le32(s.header, 4);
          if (s.header[0] == 8'h07) begin
            s.header_need = s.header_digest ? 28 : 24;
          end else if (s.header[2] < 8 || plen < s.header[2] || plen >= 32'h0100_0000) begin
            header_failed(s);
          end else begin
            s.skip_left = plen - 8;
            s.phase = s.skip_left == 0 ? PHASE_HEADER : PHASE_SKIP;
            s.header_count = 0;
          end
        end else if (s.header_count > 8 && s.header_count == s.header_need) begin
          if (!c2h_valid(s.header, 0, s.header_digest, s.data_digest))
            header_failed(s);
          else
            header_accepted(s, queue);
        end
      end
      PHASE_SKIP: begin
        s.skip_left--;
        if (s.skip_left == 0) begin
          s.phase = PHASE_HEADER;
          s.header_count = 0;
        end
      end
      PHASE_DATA: begin
        if (s.pdu != null && s.pdu.placed && (!s.pdu.dropped || accepted <= s.pdu.dropped_cycle + 12))
          place_byte(s.pdu, value, accepted);
        else if (s.pdu != null)
          s.pdu.offset++;
        s.digest_state = crc_step(s.digest_state, value);
        s.data_left--;
        if (s.data_left == 0) begin
          if (s.pdu != null)
            s.pdu.data_done = 1;
          if (s.data_digest) begin
            s.phase = PHASE_DIGEST;
            s.digest_left = 4;
            s.digest_received = 0;
          end else begin
            finish_pdu(s);
            s.phase = PHASE_HEADER;
            s.header_count = 0;
          end
        end
      end
      default: begin
        s.digest_received = s.digest_received | (int'(value) << (8 * (4 - s.digest_left)));
        s.digest_left--;
        if (s.digest_left == 0) begin
          if (s.pdu_sync && s.digest_received != (s.digest_state ^ 32'hFFFF_FFFF)) begin
            count(CNT_DATA_DIGEST_ERRORS);
            expect_event(pack_event(KIND_DATA_DIGEST_ERROR, queue, s.pdu_cid, 0, s.pdu_datao));
          end
          finish_pdu(s);
          s.phase = PHASE_HEADER;
          s.header_count = 0;
        end
      end
    endcase
  endfunction

  // C2HData header accepted: look the PDU up when the queue is in sync
  function automatic void header_accepted(queue_state s, int queue);
    int cid;
    int datao;
    int datal;
    cid = {s.header[9], s.header[8]};
    datao = le32(s.header, 12);
    datal = le32(s.header, 16);
    s.phase = PHASE_DATA;
    s.data_left = datal;
    s.digest_state = 32'hFFFF_FFFF;
    s.pdu_sync = s.mode == MODE_SYNC;
    s.pdu_cid = cid;
    s.pdu_datao = datao;
    s.pdu = null;
    if (s.mode == MODE_SYNC)
      lookup(s, queue, cid, datao, datal);
  endfunction

  function automatic void lookup(queue_state s, int queue, int cid, int datao, int datal);
    int slot;
    int reason;
    int entry;
    int steps;
    pdu_record pdu;
    slot = queue * 64 + (cid & 63);
    reason = 0;
    entry = slot_cursor[slot];
    steps = 0;
    if (!place_enable)
      reason = 7;
    else if ((cid >> 10) != 0)
      reason = 5;
    else if (slot_length[slot] == 0)
      reason = 1;
    else if (((cid >> 6) & 15) != slot_generation[slot])
      reason = 2;
    else if (longint'(datao) + longint'(datal) > longint'(slot_length[slot]))
      reason = 3;
    else if (datao < sge_start[entry])
      reason = 8;
    else begin
      while (!(datao >= sge_start[entry] && datao < sge_start[entry] + sge_length[entry])) begin
        if (sge_last[entry] || steps > ENTRIES) begin
          reason = 6;
          break;
        end
        entry = sge_link[entry];
        steps++;
      end
      if (reason == 0 && steps > 3) begin
        reason = 4;
        slot_cursor[slot] = walk_target(entry, datao + datal);
      end
    end
    pdu = new();
    pdu.uid = pdus.size();
    pdu.queue = queue;
    pdu.cid = cid;
    pdu.slot = slot;
    pdu.datao = datao;
    pdu.datal = datal;
    pdu.offset = datao;
    pdu.entry = entry;
    pdu.command = reason == 0 ? slot_command[slot] : -1;
    pdu.placed = reason == 0;
    pdus.push_back(pdu);
    s.pdu = pdu;
    if (reason != 0) begin
      count(CNT_PDUS_NOT_PLACED);
      expect_event(pack_event(KIND_NOT_PLACED, queue, cid, reason, datao));
    end else begin
      command_records[pdu.command].pdus.push_back(pdu);
    end
  endfunction

  // Entry that holds the given offset, or the list's last entry
  function automatic int walk_target(int entry, int offset);
    int steps;
    steps = 0;
    while (!(offset >= sge_start[entry] && offset < sge_start[entry] + sge_length[entry])) begin
      if (sge_last[entry] || steps > ENTRIES)
        break;
      entry = sge_link[entry];
      steps++;
    end
    return entry;
  endfunction

  function automatic void place_byte(pdu_record pdu, byte unsigned value, longint accepted);
    int offset;
    int steps;
    longint unsigned address;
    offset = pdu.offset;
    pdu.offset++;
    if (pdu.truncated)
      return;
    steps = 0;
    while (offset >= sge_start[pdu.entry] + sge_length[pdu.entry]) begin
      if (sge_last[pdu.entry] || steps > ENTRIES) begin
        pdu.truncated = 1;
        return;
      end
      pdu.entry = sge_link[pdu.entry];
      steps++;
    end
    if (slot_command[pdu.slot] == pdu.command)
      slot_cursor[pdu.slot] = pdu.entry;
    address = sge_address[pdu.entry] + longint'(offset - sge_start[pdu.entry]);
    if (!pdu.has_first_address) begin
      pdu.has_first_address = 1;
      pdu.first_address = address;
      pdu.first_beat = accepted;
    end
    if (pdu.piece == null || pdu.piece.sge_uid != sge_uid[pdu.entry] ||
        pdu.piece.address + pdu.piece.data.size() != address) begin
      piece_record piece;
      piece = new();
      piece.address = address;
      piece.state = BYTE_MUST;
      piece.unwritten = 0;
      piece.command = pdu.command;
      piece.sge_uid = sge_uid[pdu.entry];
      piece.queue = pdu.queue;
      piece.pdu = pdu;
      if (find_piece(address) != null)
        fail($sformatf("bench: two expected pieces hold host address 0x%0h", address));
      piece.index = pieces.size();
      piece.offset = offset;
      index_page(address, piece.index);
      pieces.push_back(piece);
      pdu.pieces.push_back(piece);
      pdu.piece = piece;
    end
    if (pdu.dropped && pdu.piece.state == BYTE_MUST)
      pdu.piece.state = BYTE_MAY;
    if (address[11:0] == 0 && pdu.piece.data.size() > 0)
      index_page(address, pdu.piece.index);
    pdu.piece.data.push_back(value);
    pdu.piece.written.push_back(0);
    extend_page(address);
    pdu.piece.accepted.push_back(accepted);
    pdu.piece.beat_index.push_back(history.size() - 1);
    pdu.piece.unwritten++;
  endfunction

  function automatic void index_page(longint unsigned address, int index);
    longint unsigned page;
    page = address >> 12;
    if (!pages.exists(page))
      pages[page] = new();
    pages[page].items.push_back(index);
  endfunction

  function automatic void extend_page(longint unsigned address);
    page_list list;
    list = pages[address >> 12];
    if (address < list.low)
      list.low = address;
    if (address >= list.high)
      list.high = address + 1;
  endfunction

  // Search the newest pieces first, because a write follows its placement closely and a page can hold
  // thousands of one-byte pieces
  function automatic piece_record find_piece(longint unsigned address);
    longint unsigned page;
    piece_record piece;
    page_list list;
    page = address >> 12;
    if (!pages.exists(page))
      return null;
    list = pages[page];
    if (address < list.low || address >= list.high)
      return null;
    for (int i = list.items.size() - 1; i >= 0; i--) begin
      piece = pieces[list.items[i]];
      if (address >= piece.address && address < piece.address + piece.data.size())
        return piece;
    end
    return null;
  endfunction

  // One strobed byte seen by the host
  function automatic piece_record host_byte(longint unsigned address, byte unsigned value);
    piece_record piece;
    int index;
    piece = find_piece(address);
    bytes_written++;
    if (piece == null) begin
      fail($sformatf("write to 0x%0h (data 0x%02h) lies outside every placed range", address, value));
      return null;
    end
    index = int'(address - piece.address);
    if (piece.state == BYTE_CLOSED)
      fail($sformatf("write to 0x%0h of queue %0d CID 0x%04h after its TEARDOWN_DONE", address,
                     piece.queue, piece.pdu.cid));
    if (piece.written[index])
      fail($sformatf("byte at 0x%0h written twice", address));
    else if (piece.data[index] != value)
      fail($sformatf("byte at 0x%0h is 0x%02h, expected 0x%02h (queue %0d CID 0x%04h DATAO %0d offset %0d)",
                     address, value, piece.data[index], piece.queue, piece.pdu.cid, piece.pdu.datao,
                     piece.offset + index));
    if (!piece.written[index]) begin
      piece.written[index] = 1;
      piece.unwritten--;
    end
    return piece;
  endfunction

  // Report where in the stream a run of wrongly written bytes came from
  function automatic void trace_bytes(byte unsigned seen[$]);
    if (traced >= 6 || seen.size() < 2)
      return;
    traced++;
    foreach (history[h])
      for (int offset = 0; offset + seen.size() <= history[h].count; offset++) begin
        bit same;
        same = 1;
        foreach (seen[k])
          if (history[h].data[offset + k] != seen[k])
            same = 0;
        if (same) begin
          note($sformatf("  those bytes are byte %0d of the beat of queue %0d at sequence 0x%08h, accepted at cycle %0d",
                         offset, history_queue[h], history[h].seq, history_cycle[h]));
          return;
        end
      end
    note("  those bytes were never on the stream");
  endfunction

  // First burst of a PDU seen by the host
  function automatic void latency_sample(pdu_record pdu, longint aw_first_valid);
    int value;
    bit stalled;
    if (pdu.latency_done)
      return;
    pdu.latency_done = 1;
    stalled = 0;
    for (longint c = pdu.first_beat; c <= aw_first_valid; c++)
      if (c >= 0 && c < host_stall_log.size() && host_stall_log[c] != 0)
        stalled = 1;
    value = int'(aw_first_valid - pdu.first_beat);
    if (stalled) begin
      latency_skipped++;
      return;
    end
    latency_samples++;
    if (value > latency_worst)
      latency_worst = value;
    if (value > LATENCY_BOUND)
      fail($sformatf("latency %0d cycles for queue %0d CID 0x%04h DATAO %0d, over the bound of %0d",
                     value, pdu.queue, pdu.cid, pdu.datao, LATENCY_BOUND));
    if (value > 14)
      note($sformatf("latency %0d cycles for queue %0d CID 0x%04h DATAO %0d (beat at %0d, AW valid at %0d)",
                     value, pdu.queue, pdu.cid, pdu.datao, pdu.first_beat, aw_first_valid));
  endfunction

  // Response or event seen on cmd_rsp_
  function automatic void response(bit [63:0] value);
    int kind;
    kind = value[3:0];
    if (reset_done_pending) begin
      if (kind != KIND_RESET_DONE || value[63:4] != 0)
        fail($sformatf("first response after a core reset is %s, expected RESET_DONE", event_text(value)));
      reset_done_pending = 0;
      return;
    end
    if (kind == KIND_TEARDOWN_DONE || kind == KIND_REJECTED) begin
      if (responses.size() == 0) begin
        fail($sformatf("unexpected response %s", event_text(value)));
      end else begin
        if (responses[0] != value)
          fail($sformatf("response %s, expected %s", event_text(value), event_text(responses[0])));
        if (kind == KIND_TEARDOWN_DONE)
          teardown_done(value[8:4], value[24:9]);
        void'(responses.pop_front());
      end
      return;
    end
    foreach (events[i])
      if (!events[i].seen && events[i].data == value) begin
        events[i].seen = 1;
        return;
      end
    fail($sformatf("unexpected event %s", event_text(value)));
  endfunction

  // Resync request of a new candidate. It replaces the queue's request not yet sent, unless that request has
  // reached the two that the engine holds for the port, which the model does not track, so a replaced request
  // may still be seen.
  function automatic void expect_request(int queue, int unsigned seq);
    foreach (request_queue[i])
      if (request_queue[i] == queue)
        request_replaced[i] = 1;
    request_queue.push_back(queue);
    request_seq.push_back(seq);
    request_replaced.push_back(0);
  endfunction

  // Resync request seen on rsy_req_, which passes the queue's earlier requests that were replaced
  function automatic void request(bit [63:0] value);
    int queue;
    int found;
    int expected;
    queue = value[36:32];
    count(CNT_RESYNC_REQUESTS);
    if (value[63:37] != 0)
      fail($sformatf("resync request 0x%016h has nonzero bits 63:37", value));
    found = -1;
    expected = -1;
    foreach (request_queue[i])
      if (request_queue[i] == queue && found < 0) begin
        if (request_seq[i] == value[31:0])
          found = i;
        else if (!request_replaced[i] && expected < 0)
          expected = i;
      end
    if (found < 0 || (expected >= 0 && expected < found)) begin
      if (expected >= 0)
        fail($sformatf("resync request for queue %0d at sequence 0x%08h, expected 0x%08h", queue, value[31:0],
                       request_seq[expected]));
      else
        fail($sformatf("unexpected resync request for queue %0d at sequence 0x%08h", queue, value[31:0]));
      return;
    end
    for (int i = found; i >= 0; i--)
      if (request_queue[i] == queue) begin
        request_queue.delete(i);
        request_seq.delete(i);
        request_replaced.delete(i);
      end
  endfunction

  // Confirmation accepted on rsy_cfm_
  function automatic void confirm(bit [39:0] value);
    queue_state s;
    s = queues[value[36:32]];
    if (s.enabled && s.pending && s.mode == MODE_TRACK && s.pending_seq == value[31:0]) begin
      s.pending = 0;
      if (value[37])
        s.mode = MODE_HUNT;
      else
        s.confirmed = 1;
    end else begin
      count(CNT_CONFIRMATIONS_DROPPED);
    end
  endfunction

  // Register ring, as seen from the core
  function automatic bit register_value(int address, output int unsigned value);
    value = 0;
    case (address)
      12'h000: value = 32'h0DD7_0001;
      12'h004: value = {23'd0, place_enable, 4'd0, burst_max[3:0]};
      12'h008: value = 32'h0000_0001;
      default: begin
        if (address >= 12'h100 && address <= 12'h128 && address[1:0] == 0)
          return 1;
        return 0;
      end
    endcase
    return 1;
  endfunction

  function automatic void register_write(int address, int unsigned value);
    if (address == 12'h004) begin
      place_enable = value[8];
      burst_max = value[3:0];
    end else if (address >= 12'h100 && address <= 12'h128 && address[1:0] == 0) begin
      counter_min[(address - 12'h100) / 4] = 0;
      counter_max[(address - 12'h100) / 4] = 0;
      if (address == 12'h128)
        bytes_written = 0;
    end
  endfunction

  // Counters that follow from the host's view
  function automatic void settle_counters();
    int missing;
    counter_min[CNT_BYTES_PLACED] = bytes_written & 64'hFFFF_FFFF;
    counter_max[CNT_BYTES_PLACED] = bytes_written & 64'hFFFF_FFFF;
    missing = 0;
    foreach (events[i])
      if (!events[i].seen && events[i].droppable)
        missing++;
    counter_min[CNT_EVENTS_DROPPED] = missing;
    counter_max[CNT_EVENTS_DROPPED] = missing;
  endfunction

  function automatic bit counter_matches(int index, int unsigned value);
    return longint'(value) >= counter_min[index] && longint'(value) <= counter_max[index];
  endfunction

  function automatic int unwritten_bytes();
    int total;
    total = 0;
    foreach (pieces[i])
      if (pieces[i].state == BYTE_MUST)
        total += pieces[i].unwritten;
    return total;
  endfunction

  function automatic int missing_events();
    int total;
    total = 0;
    foreach (events[i])
      if (!events[i].seen && !events[i].optional && !events[i].droppable)
        total++;
    return total;
  endfunction

  // End of run: everything predicted has been seen
  function automatic void final_check();
    int shown;
    shown = 0;
    show_all = 1;
    foreach (pieces[i])
      if (pieces[i].state == BYTE_MUST && pieces[i].unwritten > 0) begin
        if (shown < 8)
          fail($sformatf("%0d bytes from 0x%0h (queue %0d CID 0x%04h DATAO %0d) never written",
                         pieces[i].unwritten, pieces[i].address, pieces[i].queue, pieces[i].pdu.cid,
                         pieces[i].pdu.datao));
        else
          error_count++;
        shown++;
      end
    foreach (events[i])
      if (!events[i].seen && !events[i].optional && !events[i].droppable)
        fail($sformatf("expected event never seen: %s", event_text(events[i].data)));
    foreach (responses[i])
      fail($sformatf("expected response never seen: %s", event_text(responses[i])));
    foreach (request_queue[i])
      if (!request_replaced[i])
        fail($sformatf("expected resync request never seen: queue %0d sequence 0x%08h", request_queue[i],
                       request_seq[i]));
    if (reset_done_pending)
      fail("RESET_DONE never seen");
  endfunction

endpackage
