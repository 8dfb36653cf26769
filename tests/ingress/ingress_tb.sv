// Ingress unit testbench

module ingress_tb;

  localparam int CREDITS       = 16;
  localparam int FIFO_LIMIT    = CREDITS + 8;
  localparam int RECORDS       = 4096;
  localparam int WATCHDOG      = 200000;

  localparam logic [7:0] OP_BEAT    = 8'd1;
  localparam logic [7:0] OP_SETUP   = 8'd2;
  localparam logic [7:0] OP_CONFIRM = 8'd3;
  localparam logic [7:0] OP_WAIT    = 8'd4;
  localparam logic [7:0] OP_IDLE    = 8'd5;
  localparam logic [7:0] OP_END     = 8'd6;
  localparam logic [7:0] OP_STALL   = 8'd7;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         init_done = 1'b0;

  logic         rx_valid = 1'b0;
  logic         rx_ready;
  logic [255:0] rx_data = '0;
  logic [4:0]   rx_queue = '0;
  logic [5:0]   rx_bytes = '0;
  logic [31:0]  rx_seq = '0;

  logic         rsy_req_valid;
  logic         rsy_req_ready = 1'b1;
  logic [63:0]  rsy_req_data;
  logic         rsy_cfm_valid = 1'b0;
  logic         rsy_cfm_ready;
  logic [39:0]  rsy_cfm_data = '0;

  logic         ig_valid;
  logic [4:0]   ig_queue;
  logic [255:0] ig_data;
  logic [4:0]   ig_lane;
  logic [5:0]   ig_count;
  logic         ig_hdr;
  logic [15:0]  ig_cid;
  logic [31:0]  ig_datao;
  logic [23:0]  ig_datal;
  logic         ig_pdu_end;
  logic         ig_abort;
  logic         ig_credit;
  logic [5:0]   ig_ahead_valid;
  logic [29:0]  ig_ahead_queue;
  logic         be_credit = 1'b0;

  logic         qs_valid = 1'b0;
  logic         qs_ready;
  logic [4:0]   qs_queue = '0;
  logic [31:0]  qs_seq = '0;
  logic         qs_hdgst = 1'b0;
  logic         qs_ddgst = 1'b0;
  logic         qs_enable = 1'b0;

  logic         ev_ig_valid;
  logic [63:0]  ev_ig_data;
  logic         cnt_header_error;
  logic         cnt_data_digest_error;
  logic         cnt_sequence_gap;
  logic         cnt_resync_request;
  logic         cnt_confirmation_dropped;
  logic         cnt_beat_dropped;

  ddp_ingress #(
    .CREDITS (CREDITS)
  ) dut (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (1'b0),
    .init_done                (init_done),
    .rx_valid                 (rx_valid),
    .rx_ready                 (rx_ready),
    .rx_data                  (rx_data),
    .rx_queue                 (rx_queue),
    .rx_bytes                 (rx_bytes),
    .rx_seq                   (rx_seq),
    .rsy_req_valid            (rsy_req_valid),
    .rsy_req_ready            (rsy_req_ready),
    .rsy_req_data             (rsy_req_data),
    .rsy_cfm_valid            (rsy_cfm_valid),
    .rsy_cfm_ready            (rsy_cfm_ready),
    .rsy_cfm_data             (rsy_cfm_data),
    .ig_valid                 (ig_valid),
    .ig_queue                 (ig_queue),
    .ig_data                  (ig_data),
    .ig_lane                  (ig_lane),
    .ig_count                 (ig_count),
    .ig_hdr                   (ig_hdr),
    .ig_cid                   (ig_cid),
    .ig_datao                 (ig_datao),
    .ig_datal                 (ig_datal),
    .ig_pdu_end               (ig_pdu_end),
    .ig_abort                 (ig_abort),
    .ig_credit                (ig_credit),
    .ig_ahead_valid           (ig_ahead_valid),
    .ig_ahead_queue           (ig_ahead_queue),
    .be_credit                (be_credit),
    .be_backlog               (1'b0),
    .qs_valid                 (qs_valid),
    .qs_ready                 (qs_ready),
    .qs_pending               (1'b0),
    .qs_queue                 (qs_queue),
    .qs_seq                   (qs_seq),
    .qs_hdgst                 (qs_hdgst),
    .qs_ddgst                 (qs_ddgst),
    .qs_enable                (qs_enable),
    .ev_ig_valid              (ev_ig_valid),
    .ev_ig_data               (ev_ig_data),
    .cnt_header_error         (cnt_header_error),
    .cnt_data_digest_error    (cnt_data_digest_error),
    .cnt_sequence_gap         (cnt_sequence_gap),
    .cnt_resync_request       (cnt_resync_request),
    .cnt_confirmation_dropped (cnt_confirmation_dropped),
    .cnt_beat_dropped         (cnt_beat_dropped)
  );

  always #5 clk = !clk;

  // Stimulus records: op, queue, bytes, flags, seq or count, delay, data
  logic [351:0] records [RECORDS];
  string        stimulus;
  int           index = 0;
  int           delay_left = 0;
  int           idle_left = 0;
  int           stall_until = 0;
  logic         active = 1'b0;
  logic         finished = 1'b0;
  logic [351:0] current;
  int           cycle = 0;
  int           requests_seen = 0;
  int           pop_chance = 100;
  int           ready_chance = 100;
  int           fifo_count = 0;
  int           fifo_peak = 0;
  bit           fifo_credit [$];
  int           quiet = 0;
  int           errors = 0;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus)) begin
      $display("BENCH FAIL no +stimulus");
      $finish;
    end
    void'($value$plusargs("pop=%d", pop_chance));
    void'($value$plusargs("reqready=%d", ready_chance));
    $readmemh(stimulus, records);
    $display("bench: stimulus %s, pop %0d%%, request ready %0d%%", stimulus, pop_chance, ready_chance);
  end

  // Reset, then initialisation done a little later
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 4) begin
      rst_n <= 1'b1;
    end
    if (cycle == 12) begin
      init_done <= 1'b1;
    end
    if (cycle > WATCHDOG) begin
      $display("BENCH FAIL watchdog at record %0d", index);
      $finish;
    end
  end

  // Drive one record at a time, advancing on its handshake
  always @(posedge clk) begin
    logic done;
    logic [7:0] op;
    done = 1'b0;
    op   = current[351:344];
    if (active) begin
      case (op)
        OP_BEAT: begin
          if (rx_valid && rx_ready) begin
            $display("ACC %0d %0d %0d %h", cycle, rx_queue, rx_seq, rx_data);
            done = 1'b1;
          end
        end
        OP_SETUP: begin
          done = qs_valid && qs_ready;
        end
        OP_CONFIRM: begin
          done = rsy_cfm_valid && rsy_cfm_ready;
        end
        OP_WAIT: begin
          done = requests_seen >= int'(current[319:288]);
        end
        OP_IDLE: begin
          done = idle_left == 0;
          idle_left <= idle_left - 1;
        end
        default: begin
          done = 1'b1;
        end
      endcase
    end
    if (done) begin
      active        <= 1'b0;
      rx_valid      <= 1'b0;
      qs_valid      <= 1'b0;
      rsy_cfm_valid <= 1'b0;
    end
    if (init_done && !finished && (done || !active)) begin
      if (delay_left > 0) begin
        delay_left <= delay_left - 1;
      end else begin
        logic [351:0] next;
        next = records[index];
        if ((next[351:344] == OP_END) || (next[351:344] == 8'd0)) begin
          finished <= 1'b1;
        end else begin
          current    <= next;
          index      <= index + 1;
          delay_left <= int'(records[index + 1][287:256]);
          active     <= 1'b1;
          case (next[351:344])
            OP_BEAT: begin
              rx_valid <= 1'b1;
              rx_queue <= next[340:336];
              rx_bytes <= next[333:328];
              rx_seq   <= next[319:288];
              rx_data  <= next[255:0];
            end
            OP_SETUP: begin
              qs_valid  <= 1'b1;
              qs_queue  <= next[340:336];
              qs_seq    <= next[319:288];
              qs_enable <= next[322];
              qs_hdgst  <= next[321];
              qs_ddgst  <= next[320];
            end
            OP_CONFIRM: begin
              rsy_cfm_valid <= 1'b1;
              rsy_cfm_data  <= {2'b00, next[320], next[340:336], next[319:288]};
            end
            OP_IDLE: begin
              idle_left <= int'(next[319:288]);
            end
            OP_STALL: begin
              stall_until <= cycle + int'(next[319:288]);
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  initial begin
    delay_left = 0;
  end

  // Placement stand-in: a descriptor FIFO that returns credits as it pops,
  // and pops nothing while a stall record is in force
  always @(posedge clk) begin
    int count;
    count = fifo_count;
    be_credit <= 1'b0;
    if (ig_valid) begin
      $display("DESC %0d %0d %0d %0d %0d %0d %0d %0d %h %h %h %h", cycle, ig_queue, ig_lane, ig_count,
               ig_hdr, ig_pdu_end, ig_abort, ig_credit, ig_cid, ig_datao, ig_datal, ig_data);
      fifo_credit.push_back(ig_credit);
      count = count + 1;
    end
    if ((count > 0) && (cycle >= stall_until) && (($urandom % 100) < pop_chance)) begin
      be_credit <= fifo_credit.pop_front();
      count = count - 1;
    end
    if (count > FIFO_LIMIT) begin
      $display("BENCH FAIL descriptor FIFO holds %0d, limit %0d", count, FIFO_LIMIT);
      errors <= errors + 1;
    end
    if (count > fifo_peak) begin
      fifo_peak <= count;
    end
    fifo_count <= count;
  end

  // Firmware stand-in for requests
  always @(posedge clk) begin
    if (rsy_req_valid && rsy_req_ready) begin
      $display("REQ %0d %0d %0d", cycle, rsy_req_data[36:32], rsy_req_data[31:0]);
      if (rsy_req_data[63:37] != '0) begin
        $display("BENCH FAIL request reserved bits %h", rsy_req_data);
        errors <= errors + 1;
      end
      requests_seen <= requests_seen + 1;
    end
    rsy_req_ready <= (($urandom % 100) < ready_chance);
  end

  // Events and counters
  always @(posedge clk) begin
    if (ev_ig_valid) begin
      $display("EVT %0d %h", cycle, ev_ig_data);
    end
    if (cnt_header_error) begin
      $display("CNT %0d header_error", cycle);
    end
    if (cnt_data_digest_error) begin
      $display("CNT %0d data_digest_error", cycle);
    end
    if (cnt_sequence_gap) begin
      $display("CNT %0d sequence_gap", cycle);
    end
    if (cnt_resync_request) begin
      $display("CNT %0d resync_request", cycle);
    end
    if (cnt_confirmation_dropped) begin
      $display("CNT %0d confirmation_dropped", cycle);
    end
    if (cnt_beat_dropped) begin
      $display("CNT %0d beat_dropped", cycle);
    end
    if (rst_n && !init_done && (rx_ready || rsy_cfm_ready || qs_ready)) begin
      $display("BENCH FAIL ready before init_done");
      errors <= errors + 1;
    end
    if (rx_ready && rsy_cfm_ready) begin
      $display("BENCH FAIL stream and confirmation ready together");
      errors <= errors + 1;
    end
  end

  // Optional trace of the parser stages, for debugging a failing case
  bit trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    if (trace && dut.u_parser.locate_valid) begin
      $display("TRACE %0d locate seq %0d bytes %0d q%0d lane %0d first %0d phase %0d count %0d hbytes %0d sync %0d c2h %0d split %0d check %0d exact %0d long %0d",
               cycle, dut.u_parser.locate_tag.seq, dut.u_parser.locate_tag.bytes, dut.u_parser.locate_tag.queue_id, dut.u_parser.locate_lane, dut.u_parser.locate_first,
               dut.u_parser.locate_state.phase, dut.u_parser.locate_state.count, dut.u_parser.locate_state.header_bytes,
               dut.u_parser.locate_state.sync, dut.u_parser.locate_state.c2h, dut.u_parser.locate.split,
               dut.u_parser.locate.needs_check, dut.u_parser.locate.reached_exact, dut.u_parser.locate.long_header);
    end
    if (trace && dut.u_parser.s1_next_valid && !dut.u_parser.select_s1) begin
      $display("BLOCK %0d s4 %0d rotate %0d split %0d check %0d", cycle, dut.u_parser.select_s4,
               dut.u_parser.rotate_blocks && (dut.u_parser.s2_pass.queue_id == dut.u_parser.s1_next_queue),
               dut.u_parser.locate_valid && dut.u_parser.locate.split,
               dut.u_parser.locate_valid && dut.u_parser.locate.needs_check && (dut.u_parser.locate_tag.queue_id == dut.u_parser.s1_next_queue));
    end
    if (trace && dut.u_parser.squash_now) begin
      $display("TRACE %0d squash q%0d", cycle, dut.u_parser.locate_tag.queue_id);
    end
    if (trace && dut.u_parser.s3_valid && dut.u_parser.s3_rotated.header_pass) begin
      $display("TRACE %0d check q%0d complete %0d c2h %0d bytes ok %0d first %0d in %h value %h",
               cycle, dut.u_parser.s3_pass.queue_id, dut.u_parser.s3_rotated.complete, dut.u_parser.s3_rotated.c2h,
               dut.u_parser.s3_rotated.bytes_ok, dut.u_parser.s3_rotated.check_first, dut.u_parser.s3_check_in,
               dut.u_parser.check_pass.saved_context.crc);
    end
  end

  // Finish once the stimulus is done and the engine has gone quiet
  always @(posedge clk) begin
    if (finished && !ig_valid && (fifo_count == 0) && !rsy_req_valid) begin
      quiet <= quiet + 1;
    end else begin
      quiet <= 0;
    end
    if (quiet == 100) begin
      if (int'(dut.u_rx_in.credits) + int'(dut.u_rx_in.reserve) != CREDITS) begin
        $display("BENCH FAIL credits %0d and %0d held back after drain, expected %0d in all",
                 dut.u_rx_in.credits, dut.u_rx_in.reserve, CREDITS);
        $display("BENCH FAIL");
      end else if (errors != 0) begin
        $display("BENCH FAIL %0d errors", errors);
      end else begin
        $display("bench: %0d records, descriptor FIFO peak %0d", index, fifo_peak);
        $display("BENCH DONE");
      end
      $finish;
    end
  end

endmodule
