// Command table and lookup checks

module ddp_cmd_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_place_enable,
  output logic        init_done,

  input  logic        cs_valid,
  output logic        cs_ready,
  input  logic [10:0] cs_slot,
  input  logic [10:0] cs_head,
  input  logic [23:0] cs_length,
  input  logic [3:0]  cs_generation,
  input  logic        sge_write_pending,

  input  logic        td_valid,
  output logic        td_ready,
  input  logic [10:0] td_slot,
  output logic        td_done,
  output logic        td_check,
  output logic [10:0] td_check_slot,
  input  logic        td_slot_busy,
  output logic        order_retire,
  input  logic        order_clear,
  input  logic        piece_valid,
  input  logic [10:0] piece_slot,

  input  logic        writeback_valid,
  input  logic [10:0] writeback_slot,
  input  logic [38:0] writeback_word,
  input  logic        walk_write_valid,
  input  logic [10:0] walk_write_slot,
  input  logic [38:0] walk_write_word,
  output logic        walk_write_taken,

  output logic        write_valid,
  output logic [2:0]  write_kind,
  output logic [10:0] write_slot,
  output logic [38:0] write_word,
  output logic [10:0] other_slot,

  input  logic        head_read,
  input  logic [10:0] head_slot,
  input  logic        head_move,
  input  logic        stage_valid,
  input  logic [10:0] stage_slot,
  input  logic [15:6] stage_cid,
  input  logic [32:0] stage_end,
  output logic        stage_ready,
  output logic [38:0] stage_word,
  output logic [3:0]  stage_reason
);

  localparam logic [2:0] KIND_SETUP = 3'd1;
  localparam logic [2:0] KIND_TEARDOWN = 3'd2;
  localparam logic [2:0] KIND_WRITEBACK = 3'd3;
  localparam logic [2:0] KIND_WALK = 3'd4;

  logic [10:0] init_slot;
  logic        setup_pending;
  logic [10:0] setup_slot;
  logic [38:0] setup_word;
  logic        setup_request;
  logic        teardown_request;
  logic        teardown_arrive;
  logic        teardown_wait;
  logic        teardown_checking;
  logic [2:0]  quiet_cycles;
  logic        stage_read;
  logic        head_read_issue;
  logic        stage_fresh;
  logic        stage_have;
  logic        fresh_stage;
  logic        fresh_head;
  logic        have_held;
  logic        head_moved;
  logic [38:0] stage_word_held;
  logic        stage_snoop;
  logic        table_enable;
  logic        table_write;
  logic [10:0] table_address;
  logic [38:0] table_write_data;
  logic [38:0] table_read_data;

  // Keep a copy of init_done for this unit alone, because init_done fans out across the engine
  logic table_ready;

  // Write every slot empty after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_slot <= '0;
      init_done <= 1'b0;
      table_ready <= 1'b0;
    end else if (!table_ready) begin
      init_slot <= init_slot + 11'd1;
      if (init_slot == 11'd2047) begin
        init_done <= 1'b1;
        table_ready <= 1'b1;
      end
    end
  end

  // Hold a setup until the SGE writes before it have landed and the
  // descriptors ahead of it have left the walker
  assign cs_ready = table_ready && !setup_pending;
  assign setup_request = setup_pending && !sge_write_pending && order_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_pending <= 1'b0;
    end else if (cs_valid && cs_ready) begin
      setup_pending <= 1'b1;
    end else if (setup_request && !writeback_valid && !teardown_request) begin
      setup_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cs_valid && cs_ready) begin
      setup_slot <= cs_slot;
      setup_word <= {cs_head, cs_length, cs_generation};
    end
  end

  // Take a teardown behind a setup that still waits, and hold it until the
  // descriptors ahead of it have left the walker
  assign teardown_arrive = table_ready && td_valid && !teardown_wait && !teardown_checking && !setup_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      teardown_wait <= 1'b0;
    end else if (teardown_arrive) begin
      teardown_wait <= 1'b1;
    end else if (td_ready) begin
      teardown_wait <= 1'b0;
    end
  end

  // Release the walker's mark of the message as its table write is issued
  assign order_retire = (setup_request && !writeback_valid && !teardown_request) || td_ready;

  // Order the table writes
  assign teardown_request = teardown_wait && order_clear && !td_ready;
  assign walk_write_taken = walk_write_valid && !writeback_valid && !teardown_request && !setup_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= writeback_valid || teardown_request || setup_request || walk_write_valid;
    end
  end

  // Give the slot of the next write other than a write-back, so that the
  // walker can compare it with its stages a cycle ahead
  always_comb begin
    if (teardown_request) begin
      other_slot = td_slot;
    end else if (setup_request) begin
      other_slot = setup_slot;
    end else begin
      other_slot = walk_write_slot;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= writeback_valid ? writeback_slot : other_slot;
    if (writeback_valid) begin
      write_kind <= KIND_WRITEBACK;
      write_word <= writeback_word;
    end else if (teardown_request) begin
      write_kind <= KIND_TEARDOWN;
      write_word <= '0;
    end else if (setup_request) begin
      write_kind <= KIND_SETUP;
      write_word <= setup_word;
    end else begin
      write_kind <= KIND_WALK;
      write_word <= walk_write_word;
    end
  end

  // Answer the teardown once the slot is quiet
  assign td_ready = write_valid && write_kind == KIND_TEARDOWN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      teardown_checking <= 1'b0;
      td_check <= 1'b0;
      td_done <= 1'b0;
      quiet_cycles <= '0;
    end else begin
      td_done <= 1'b0;
      if (td_ready) begin
        teardown_checking <= 1'b1;
        td_check <= 1'b1;
        quiet_cycles <= '0;
      end else if (teardown_checking) begin
        if (piece_valid && piece_slot == td_check_slot) begin
          quiet_cycles <= '0;
        end else if (quiet_cycles != 3'd4) begin
          quiet_cycles <= quiet_cycles + 3'd1;
        end else if (!td_slot_busy) begin
          teardown_checking <= 1'b0;
          td_check <= 1'b0;
          td_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (td_ready) begin
      td_check_slot <= write_slot;
    end
  end

  // Read in cycles left by writes
  assign stage_read = table_ready && !write_valid && stage_valid && !stage_fresh && !stage_have;
  assign head_read_issue = table_ready && !write_valid && !stage_read && head_read;

  // Register head_move alone and join it to the other terms after the flops,
  // because it arrives late from the walker through the SGE bank data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_stage <= 1'b0;
      fresh_head <= 1'b0;
      have_held <= 1'b0;
    end else begin
      fresh_stage <= stage_read;
      fresh_head <= head_read_issue;
      have_held <= stage_valid && stage_ready;
    end
  end

  always_ff @(posedge clk) begin
    head_moved <= head_move;
  end

  assign stage_fresh = fresh_stage || (fresh_head && head_moved);
  assign stage_have = have_held && !head_moved;

  // Enable the table with head_read itself, which head_read_issue only qualifies when no other term holds
  assign table_enable = !table_ready || write_valid || stage_read || head_read;
  assign table_write = !table_ready || write_valid;
  assign table_write_data = table_ready ? write_word : '0;

  // Select head_slot in the last mux, because it comes late from the walker's input FIFO
  logic        head_address;
  logic [10:0] other_address;

  assign head_address = table_ready && !write_valid && !stage_read;

  assign other_address = ({11{!table_ready}} & init_slot) | ({11{table_ready && write_valid}} & write_slot)
                         | ({11{stage_read}} & stage_slot);
  assign table_address = head_address ? head_slot : other_address;

  ddp_sram_cmd u_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // Pick the newest word for T
  logic [38:0] stored_word;
  logic [3:0]  snoop_reason;
  logic [3:0]  stored_reason;

  assign stage_snoop = write_valid && write_slot == stage_slot;
  assign stage_ready = stage_fresh || stage_have || stage_snoop;
  assign stored_word = stage_fresh ? table_read_data : stage_word_held;
  assign stage_word = stage_snoop ? write_word : stored_word;

  always_ff @(posedge clk) begin
    stage_word_held <= stage_word;
  end

  // Compare the PDU end with the command length by 12-bit halves, to keep the
  // carry chain after the table read short
  function automatic logic past_end(input logic [32:0] pdu_end, input logic [23:0] length);
    logic high_above;
    logic high_equal;
    logic low_above;
    high_above = pdu_end[23:12] > length[23:12];
    high_equal = pdu_end[23:12] == length[23:12];
    low_above = pdu_end[11:0] > length[11:0];
    return (pdu_end[32:24] != '0) | high_above | (high_equal & low_above);
  endfunction

  // Check in the order of the reasons
  function automatic logic [3:0] reason_of(input logic place_enable, input logic [15:6] cid, input logic [32:0] pdu_end,
                                           input logic [27:0] word);
    if (!place_enable) begin
      return 4'd7;
    end else if (cid[15:10] != '0) begin
      return 4'd5;
    end else if (word[27:4] == '0) begin
      return 4'd1;
    end else if (cid[9:6] != word[3:0]) begin
      return 4'd2;
    end else if (past_end(pdu_end, word[27:4])) begin
      return 4'd3;
    end
    return 4'd0;
  endfunction

  // Check the snooped word and the stored word apart and select after the checks,
  // because the snoop compare arrives too late to steer the word into them
  assign snoop_reason = reason_of(cfg_place_enable, stage_cid, stage_end, write_word[27:0]);
  assign stored_reason = reason_of(cfg_place_enable, stage_cid, stage_end, stored_word[27:0]);
  assign stage_reason = stage_snoop ? snoop_reason : stored_reason;

endmodule
