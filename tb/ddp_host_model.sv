// Host memory and AXI4 write slave

module ddp_host_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [63:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [6:0]   axi_awid,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [6:0]   axi_bid,
  output logic [1:0]   axi_bresp
);

  timeunit 1ns;
  timeprecision 1ps;

  import ddp_ref_model::*;
  import ddp_stimulus::*;

  class burst_state;
    longint unsigned address = 0;
    int beats = 0;
    int id = 0;
    int beat = 0;
    longint aw_first_valid = 0;
    bit has_bytes = 0;
    longint unsigned next_address = 0;
    pdu_record pdu = null;
    int sge = 0;
    int queue = 0;
    longint due = 0;
    int response = 0;
  endclass

  class write_beat;
    logic [255:0] data = 0;
    logic [31:0] strobe = 0;
    logic last = 0;
  endclass

  burst_state waiting_w[$];
  write_beat early_w[$];
  burst_state outstanding[int];
  burst_state answers[$];
  burst_state answering;
  bit aw_waiting;
  longint aw_wait_start;

  initial begin
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bid = '0;
    axi_bresp = '0;
    answering = null;
    aw_waiting = 0;
  end

  // Address of a burst's first byte, for bursts whose data has not come yet
  function automatic pdu_record burst_pdu(burst_state burst);
    piece_record piece;
    if (burst.pdu != null)
      return burst.pdu;
    for (int i = 0; i < 32; i++) begin
      piece = find_piece((burst.address & ~64'd31) + longint'(i));
      if (piece != null && i >= int'(burst.address[4:0]))
        return piece.pdu;
    end
    return null;
  endfunction

  // TEARDOWN_DONE seen: no burst of the slot may be in flight
  function automatic void check_slot_idle(int slot);
    foreach (outstanding[id]) begin
      pdu_record pdu;
      pdu = burst_pdu(outstanding[id]);
      if (pdu != null && pdu.slot == slot)
        fail($sformatf("TEARDOWN_DONE of slot %0d while burst 0x%0h (ID %0d) of it is unanswered", slot,
                       outstanding[id].address, id));
    end
  endfunction

  // One W beat against the oldest burst still taking data
  function automatic void apply_beat(burst_state burst, write_beat item);
    longint unsigned base;
    int errors_before;
    byte unsigned seen[$];
    int first_wrong;
    errors_before = error_count;
    first_wrong = 32;
    base = (burst.address & ~64'd31) + 64'd32 * longint'(burst.beat);
    if (item.last != (burst.beat == burst.beats - 1))
      fail($sformatf("WLAST %0b on beat %0d of burst 0x%0h with AWLEN %0d", item.last, burst.beat,
                     burst.address, burst.beats - 1));
    for (int lane = 0; lane < 32; lane++) begin
      if (item.strobe[lane]) begin
        longint unsigned address;
        piece_record piece;
        int offset;
        address = base + longint'(lane);
        if (address < burst.address)
          fail($sformatf("strobe below the start 0x%0h of its burst", burst.address));
        if (burst.has_bytes && address != burst.next_address)
          fail($sformatf("burst 0x%0h writes 0x%0h after 0x%0h: strobes are not contiguous",
                         burst.address, address, burst.next_address - 1));
        burst.next_address = address + 1;
        piece = host_byte(address, item.data[8 * lane +: 8]);
        if (error_count > errors_before && first_wrong > lane)
          first_wrong = lane;
        if (piece != null) begin
          offset = int'(address - piece.address);
          if (piece.accepted[offset] >= burst.aw_first_valid)
            fail($sformatf("burst 0x%0h has its AW valid at cycle %0d, before byte 0x%0h is accepted at cycle %0d",
                           burst.address, burst.aw_first_valid, address, piece.accepted[offset]));
          if (!burst.has_bytes) begin
            burst.pdu = piece.pdu;
            burst.sge = piece.sge_uid;
            burst.queue = piece.queue;
          end else if (piece.pdu != burst.pdu) begin
            fail($sformatf("burst 0x%0h crosses from PDU DATAO %0d of queue %0d into DATAO %0d of queue %0d",
                           burst.address, burst.pdu.datao, burst.queue, piece.pdu.datao, piece.queue));
          end else if (piece.sge_uid != burst.sge) begin
            fail($sformatf("burst 0x%0h crosses the end of an SGE entry at 0x%0h", burst.address, address));
          end
          if (piece.pdu.has_first_address && piece.pdu.first_address == address)
            latency_sample(piece.pdu, burst.aw_first_valid);
        end
        burst.has_bytes = 1;
      end
    end
    if (error_count > errors_before) begin
      for (int lane = 0; lane < 32; lane++)
        if (item.strobe[lane] && seen.size() < 8 && (seen.size() > 0 || lane >= first_wrong))
          seen.push_back(item.data[8 * lane +: 8]);
      trace_bytes(seen);
    end
    burst.beat++;
  endfunction

  // Host stall kinds in host_stall_log. While B responses come in batches, a full tracker stalls the writer
  // for at most the gap between batches and the few cycles it needs to take a piece again.
  localparam byte STALL_NONE = 0;
  localparam byte STALL_READY = 1;
  localparam byte STALL_BATCH = 2;

  function automatic bit batch_open();
    return b_batch_period == 0 || cycle % b_batch_period < b_batch_open;
  endfunction

  // Burst complete: schedule its B response
  function automatic void schedule(burst_state burst);
    burst.due = cycle + pick(b_delay_min, b_delay_max);
    burst.response = 0;
    if (burst.pdu != null && !command_closing(burst.pdu.command) && chance(error_percent)) begin
      burst.response = chance(50) ? 2 : 3;
      expect_event(pack_event(KIND_WRITE_ERROR, burst.queue, burst.pdu.cid, burst.response,
                              burst.address[31:0]));
      count(CNT_WRITE_ERRORS);
    end
    answers.push_back(burst);
  endfunction

  function automatic void reset_host();
    waiting_w.delete();
    early_w.delete();
    outstanding.delete();
    answers.delete();
    answering = null;
    aw_waiting = 0;
  endfunction

  always @(posedge clk) begin
    byte stall;
    stall = STALL_NONE;
    if (!axi_awready || !axi_wready)
      stall = STALL_READY;
    else if (outstanding.num() >= TRACKER_BUSY && b_batch_period == 0)
      stall = STALL_READY;
    else if (outstanding.num() >= TRACKER_BUSY && !batch_open())
      stall = STALL_BATCH;
    host_stall_log.push_back(stall);

    if (!rst_n) begin
      reset_host();
      axi_bvalid <= 1'b0;
      if (stray_b) begin
        axi_bvalid <= 1'b1;
        axi_bid <= stray_b_id[6:0];
        axi_bresp <= stray_b_response[1:0];
      end
    end else begin
      // Write address
      if (axi_awvalid && !aw_waiting) begin
        aw_waiting = 1;
        aw_wait_start = cycle;
      end
      if (axi_awvalid && axi_awready) begin
        burst_state burst;
        burst = new();
        burst.address = axi_awaddr;
        burst.beats = int'(axi_awlen) + 1;
        burst.id = axi_awid;
        burst.beat = 0;
        burst.aw_first_valid = aw_wait_start;
        aw_waiting = 0;
        host_bursts++;
        host_activity = cycle;
        if (axi_awlen > 15)
          fail($sformatf("AWLEN %0d above 15", axi_awlen));
        if (int'(axi_awlen) > burst_max_check)
          fail($sformatf("AWLEN %0d above BURST_MAX %0d", axi_awlen, burst_max_check));
        if ((((axi_awaddr & ~64'd31) + 64'd32 * axi_awlen) >> 9) != (axi_awaddr >> 9))
          fail($sformatf("burst 0x%0h with AWLEN %0d crosses a 512-byte boundary", axi_awaddr, axi_awlen));
        if (outstanding.exists(axi_awid))
          fail($sformatf("AWID %0d reused while its burst 0x%0h is unanswered", axi_awid,
                         outstanding[axi_awid].address));
        outstanding[axi_awid] = burst;
        waiting_w.push_back(burst);
      end

      // Write data, matched to bursts in AW order
      if (axi_wvalid && axi_wready) begin
        write_beat item;
        item = new();
        item.data = axi_wdata;
        item.strobe = axi_wstrb;
        item.last = axi_wlast;
        early_w.push_back(item);
        host_beats++;
        host_activity = cycle;
      end
      while (waiting_w.size() > 0 && early_w.size() > 0) begin
        burst_state burst;
        burst = waiting_w[0];
        apply_beat(burst, early_w.pop_front());
        if (burst.beat == burst.beats) begin
          void'(waiting_w.pop_front());
          schedule(burst);
        end
      end
      if (early_w.size() > 4096)
        fail("W beats keep coming with no AW for them");

      // Write response
      if (axi_bvalid && axi_bready) begin
        if (answering != null) begin
          if (outstanding.exists(answering.id) && outstanding[answering.id] == answering)
            outstanding.delete(answering.id);
          answering = null;
        end
        if (stray_b)
          stray_b = 0;
      end
      if (!axi_bvalid || axi_bready) begin
        int chosen;
        chosen = -1;
        if (batch_open())
          foreach (answers[i])
            if (answers[i].due <= cycle && (chosen < 0 || answers[i].due < answers[chosen].due))
              chosen = i;
        if (stray_b) begin
          axi_bvalid <= 1'b1;
          axi_bid <= stray_b_id[6:0];
          axi_bresp <= stray_b_response[1:0];
        end else if (chosen >= 0) begin
          answering = answers[chosen];
          answers.delete(chosen);
          axi_bvalid <= 1'b1;
          axi_bid <= answering.id[6:0];
          axi_bresp <= answering.response[1:0];
        end else begin
          axi_bvalid <= 1'b0;
        end
      end
    end

    while (slot_checks.size() > 0)
      check_slot_idle(slot_checks.pop_front());
    host_open = outstanding.num() + waiting_w.size() + early_w.size() + answers.size();

    // Ready policies
    case (aw_mode)
      AW_RANDOM: axi_awready <= chance(aw_ready_percent);
      AW_AFTER_WLAST: axi_awready <= waiting_w.size() == 0 && !(axi_awvalid && axi_awready);
      AW_AFTER_WVALID: axi_awready <= early_w.size() > 0 || axi_wvalid;
      default: axi_awready <= 1'b1;
    endcase
    axi_wready <= chance(w_ready_percent);
  end

endmodule
