// Ingress types and digest arithmetic

package ddp_ingress_pkg;

  // Pass kinds
  localparam logic [1:0] KIND_BEAT    = 2'd0;
  localparam logic [1:0] KIND_SETUP   = 2'd1;
  localparam logic [1:0] KIND_CONFIRM = 2'd2;

  // Parse phases
  localparam logic [1:0] PHASE_HEADER = 2'd0;
  localparam logic [1:0] PHASE_DATA   = 2'd1;
  localparam logic [1:0] PHASE_DIGEST = 2'd2;
  localparam logic [1:0] PHASE_SKIP   = 2'd3;

  // Stream position
  localparam logic [1:0] SYNC_HUNT      = 2'd0;
  localparam logic [1:0] SYNC_TRACK     = 2'd1;
  localparam logic [1:0] SYNC_CONFIRMED = 2'd2;
  localparam logic [1:0] SYNC_IN        = 2'd3;

  localparam logic [7:0] TYPE_C2H_DATA = 8'h07;

  // CRC32C, reflected
  localparam logic [31:0] CRC_POLY = 32'h82F63B78;

  // A header passes when its check value (partial CRCs and received digest) equals this
  localparam logic [31:0] CRC_HEADER_GOOD = 32'h84FBECEE;

  // Window value of a data digest before its first byte
  localparam logic [31:0] CRC_DATA_START = 32'h756EC955;

  // Register after data followed by its own digest
  localparam logic [31:0] CRC_RESIDUE = 32'hB798B438;

  // Beat, queue setup or confirmation as it enters the parser
  typedef struct packed {
    logic [1:0]   kind;
    logic [4:0]   queue_id;
    logic [255:0] data;
    logic [5:0]   bytes;
    logic [31:0]  seq;
    logic [2:0]   flags;
  } pass_t;

  // A pass without its data, for the stages that only steer it
  typedef struct packed {
    logic [1:0]   kind;
    logic [4:0]   queue_id;
    logic [5:0]   bytes;
    logic [31:0]  seq;
    logic [2:0]   flags;
  } pass_tag_t;

  // Beat facts that need no parse state, worked out while the beat waits
  typedef struct packed {
    logic [31:0] seq_end;
    logic [31:0] type_lane;
    logic [31:0] long_lane;
  } beat_info_t;

  // Facts of a C2HData header of which h bytes, 1 to 16, came in the
  // previous beat, bit 16 * s + h mod 16 for header digest setting s: its
  // PDU, without a data digest, ends exactly at the end of this beat, or
  // more bytes of the beat follow it, from the lane in field 16 * s + h mod
  // 16. The flags hold only when valid is set.
  typedef struct packed {
    logic         valid;
    logic [31:0]  ends_beat;
    logic [31:0]  rest;
    logic [159:0] rest_lane;
  } continued_t;

  // Facts of a C2HData header at lane 0 of a beat, one set for each header
  // digest setting, whether the beat holds no candidate at all, whether
  // its first candidate for every digest setting is a whole header at lane 0,
  // and whether it may hold a candidate that runs past it
  typedef struct packed {
    logic        clear;
    logic        zero;
    logic        across;
    logic [1:0]  eligible;
    logic [1:0]  above;
    logic [47:0] count;
    logic [9:0]  rest;
  } lead_t;

  // First resync candidate of a beat, and whether its header lies wholly in it
  typedef struct packed {
    logic       any;
    logic       whole;
    logic [4:0] offset;
  } candidate_t;

  // Per-queue parse state kept in flops. While a header is open, count holds
  // the bytes of DATAL seen so far (C2HData) or of PLEN (other types). A
  // hunting queue has c2h set only while it finishes a candidate header that
  // started in an earlier beat, so every other way into the hunt clears it.
  typedef struct packed {
    logic        enable;
    logic        header_digest;
    logic        data_digest;
    logic [1:0]  sync;
    logic [1:0]  phase;
    logic [23:0] count;
    logic [4:0]  header_bytes;
    logic        c2h;
    logic [4:0]  window;
  } queue_state_t;

  // Per-queue context kept in the register file
  typedef struct packed {
    logic        spare;
    logic        header_ok;
    logic [23:0] aux;
    logic [31:0] datao;
    logic [15:0] cid;
    logic [31:0] crc;
    logic [31:0] seq;
  } context_t;

  // Locate stage result
  typedef struct packed {
    logic         live;
    logic         dropped;
    logic         gap;
    logic         abort_pdu;
    logic [5:0]   pass_end;
    logic [6:0]   split_span;
    logic         split;
    logic         needs_check;
    logic         reached_exact;
    logic         long_header;
    logic         remain_early;
    logic [4:0]   remain_lane;
    logic [6:0]   remain_span;
    logic         ahead;
    logic         exact;
    logic         convertible;
    logic [1:0]   sync_header;
    logic         header_in;
    logic         header_c2h;
    logic [4:0]   header_done;
    logic [5:0]   header_lane;
    logic [4:0]   header_position;
    logic [31:0]  header_select;
    logic [6:0]   header_reached;
    logic         complete;
    logic [6:0]   end_c2h;
    logic [6:0]   end_other;
    logic [6:0]   rest_c2h;
    logic [6:0]   tail_limit;
    logic [6:0]   skip_limit;
    logic [5:0]   data_end;
    logic         pdu_end;
    logic         digest_valid;
    logic [5:0]   digest_count;
    logic         digest_final;
    logic [31:0]  seq_end;
    queue_state_t state_next;
  } locate_t;

  // Rotate stage result: merged header fields and the outcomes that need
  // no wide compare; the check stage adds the field sums and the digest
  typedef struct packed {
    queue_state_t state_open;
    queue_state_t state_base;
    queue_state_t state_post;
    queue_state_t state_forward;
    logic         speculate;
    logic         remain_ahead;
    logic         remain_now;
    logic [6:0]   remain_span;
    context_t     saved_context;
    logic         header_pass;
    logic         complete;
    logic         c2h;
    logic         hunt_header;
    logic         bytes_ok;
    logic         digest_needed;
    logic         check_first;
    logic [127:0] digest_partial;
    logic         crc_from_data;
    logic         remainder;
    logic [4:0]   remainder_lane;
    logic         replay_due;
    logic         last;
    logic         pre_push;
    logic [4:0]   pre_lane;
    logic [5:0]   pre_count;
    logic         pre_end;
    logic [4:0]   post_lane;
    logic [5:0]   post_count;
    logic         post_end;
    logic         abort_pdu;
    logic [15:0]  cid;
    logic [31:0]  datao;
    logic [23:0]  datal;
    logic [7:0]   hlen;
    logic         data_ends;
    logic         tail_ends;
    logic         skip_ends;
    logic [23:0]  plen;
    logic [6:0]   rest;
    logic         digest_pre;
    logic         digest_post;
    logic         digest_final_pre;
    logic [4:0]   digest_window;
    logic [5:0]   digest_count;
    logic [4:0]   digest_shift;
    logic [15:0]  event_cid;
    logic [31:0]  event_datao;
    logic [31:0]  request_seq;
    logic         confirm_drop;
  } rotate_t;

  // Check stage result
  typedef struct packed {
    queue_state_t state;
    context_t     saved_context;
    logic         crc_from_data;
    logic         push;
    logic         header_accept;
    logic [4:0]   lane;
    logic [5:0]   count;
    logic         pdu_end;
    logic         abort_pdu;
    logic [15:0]  cid;
    logic [31:0]  datao;
    logic [23:0]  datal;
    logic         digest_valid;
    logic         digest_new;
    logic         digest_final;
    logic [31:0]  digest_current;
    logic [31:0]  digest_next;
    logic         digest_wrap;
    logic [4:0]   digest_end;
    logic [15:0]  event_cid;
    logic [31:0]  event_datao;
    logic         request;
    logic [31:0]  request_seq;
    logic         confirm_drop;
    logic         header_error;
  } check_t;

  function automatic pass_tag_t tag_of(input pass_t pass);
    pass_tag_t tag;
    tag.kind     = pass.kind;
    tag.queue_id = pass.queue_id;
    tag.bytes    = pass.bytes;
    tag.seq      = pass.seq;
    tag.flags    = pass.flags;
    return tag;
  endfunction

  function automatic pass_t pass_of(input pass_tag_t tag, input logic [255:0] data);
    pass_t pass;
    pass.kind     = tag.kind;
    pass.queue_id = tag.queue_id;
    pass.bytes    = tag.bytes;
    pass.seq      = tag.seq;
    pass.flags    = tag.flags;
    pass.data     = data;
    return pass;
  endfunction

  // Test a + b + carry == k without a carry chain. Bit i of the sum equals
  // k[i] exactly when the carry into bit i is a[i] ^ b[i] ^ k[i], and with
  // that carry the carry out of bit i follows from bit i alone.
  function automatic logic sum_equals(input logic [24:0] a, input logic [24:0] b, input logic carry,
                                      input logic [24:0] k);
    logic [24:0] needed;
    logic [24:0] made;
    needed = a ^ b ^ k;
    made   = {(a[23:0] & b[23:0]) | ((a[23:0] | b[23:0]) & ~k[23:0]), carry};
    return needed == made;
  endfunction

  // Subtract b from a, with the borrows formed by a prefix tree rather than
  // the ripple chain that Yosys builds for the operator. Bit 8 is the borrow.
  function automatic logic [8:0] subtract_fast(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] borrow_made;
    logic [7:0] borrow_passed;
    logic [7:0] next_made;
    logic [7:0] next_passed;
    borrow_made   = ~a & b;
    borrow_passed = ~(a ^ b);
    for (int distance = 1; distance < 8; distance = distance * 2) begin
      next_made   = borrow_made;
      next_passed = borrow_passed;
      for (int index = distance; index < 8; index++) begin
        next_made[index]   = borrow_made[index] | (borrow_passed[index] & borrow_made[index - distance]);
        next_passed[index] = borrow_passed[index] & borrow_passed[index - distance];
      end
      borrow_made   = next_made;
      borrow_passed = next_passed;
    end
    return {borrow_made[7], a ^ b ^ {borrow_made[6:0], 1'b0}};
  endfunction

  // Bytes that may follow the count in a beat, one limit each at locate
  localparam logic [71:0] FIT_FOLLOW = {8'd32, 8'd28, 8'd24, 8'd12, 8'd8, 8'd5, 8'd4, 8'd1, 8'd0};

  // Subtract each of them from a byte count; bit 7 of a limit is its borrow
  function automatic logic [71:0] fit_limits(input logic [5:0] bytes);
    logic [71:0] limits;
    for (int index = 0; index < 9; index++) begin
      limits[8*index +: 8] = {2'b00, bytes} - FIT_FOLLOW[8*index +: 8];
    end
    return limits;
  endfunction

  // Join the above and equal flags of bit pairs, the odd bit over the even
  // one, giving {equal pairs, above pairs}
  function automatic logic [7:0] join_pairs(input logic [7:0] above, input logic [7:0] same);
    logic [3:0] above_out;
    logic [3:0] same_out;
    for (int pair = 0; pair < 4; pair++) begin
      above_out[pair] = above[2*pair+1] | (same[2*pair+1] & above[2*pair]);
      same_out[pair]  = same[2*pair+1] & same[2*pair];
    end
    return {same_out, above_out};
  endfunction

  // Join the borrow flags of each bit with those a distance below it, one
  // level of a prefix subtract, giving {borrow passed, borrow made}
  function automatic logic [15:0] borrow_level(input logic [7:0] made, input logic [7:0] passed, input int distance);
    logic [7:0] made_out;
    logic [7:0] passed_out;
    made_out   = made;
    passed_out = passed;
    for (int index = distance; index < 8; index++) begin
      made_out[index]   = made[index] | (passed[index] & made[index - distance]);
      passed_out[index] = passed[index] & passed[index - distance];
    end
    return {passed_out, made_out};
  endfunction

  // OR every bit with the bit a distance below it, one level of a prefix OR
  function automatic logic [17:0] or_level(input logic [17:0] value, input int distance);
    return value | (value << distance);
  endfunction

  // Compare byte counts through the prefix tree
  function automatic logic at_most(input logic [6:0] a, input logic [6:0] b);
    logic [8:0] difference;
    difference = subtract_fast({1'b0, b}, {1'b0, a});
    return !difference[8];
  endfunction

  // Test the header digest: the partial sums, which hold the received
  // digest, and the value carried in from an earlier pass add up to the good
  // constant
  function automatic logic header_digest_good(input logic [127:0] sums, input logic check_first,
                                              input logic [31:0] check_in);
    logic [31:0] carried;
    carried = check_first ? 32'd0 : check_in;
    return (sums[31:0] ^ sums[63:32] ^ sums[95:64] ^ sums[127:96]) == (CRC_HEADER_GOOD ^ carried);
  endfunction

  // Rotate by whole bytes, so that byte i of the result is byte i + amount
  function automatic logic [255:0] rotate_bytes(input logic [255:0] data, input logic [4:0] amount);
    logic [255:0] result;
    result = data;
    for (int level = 0; level < 5; level++) begin
      if (amount[level]) begin
        result = (result >> (8 << level)) | (result << (256 - (8 << level)));
      end
    end
    return result;
  endfunction

  // Shift one byte into the CRC register
  function automatic logic [31:0] crc_shift_byte(input logic [31:0] state, input logic [7:0] value);
    logic [31:0] result;
    result = state;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      result = (result >> 1) ^ (CRC_POLY & {32{result[0] ^ value[bit_index]}});
    end
    return result;
  endfunction

  // Advance the register over zero bytes
  function automatic logic [31:0] crc_advance(input logic [31:0] state, input int zero_bytes);
    logic [31:0] result;
    result = state;
    for (int index = 0; index < zero_bytes; index++) begin
      result = crc_shift_byte(result, 8'h00);
    end
    return result;
  endfunction

  // Row i selects the window bits that feed register bit i after a 32-byte
  // window from zero. Built from unit vectors at elaboration.
  function automatic logic [8191:0] window_matrix();
    logic [8191:0] rows;
    logic [31:0]   column;
    rows = '0;
    for (int input_bit = 0; input_bit < 256; input_bit++) begin
      column = '0;
      for (int lane = 0; lane < 32; lane++) begin
        column = crc_shift_byte(column, (lane == input_bit / 8) ? 8'(1 << (input_bit % 8)) : 8'h00);
      end
      for (int output_bit = 0; output_bit < 32; output_bit++) begin
        rows[256*output_bit + input_bit] = column[output_bit];
      end
    end
    return rows;
  endfunction

  // Row i selects the register bits that feed bit i after 32 zero bytes
  function automatic logic [1023:0] advance_matrix();
    logic [1023:0] rows;
    logic [31:0]   column;
    rows = '0;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      column = crc_advance(32'(1) << input_bit, 32);
      for (int output_bit = 0; output_bit < 32; output_bit++) begin
        rows[32*output_bit + input_bit] = column[output_bit];
      end
    end
    return rows;
  endfunction

  // Row i selects the window bits that feed bit i after a 32-byte window
  // from zero and 32 more zero bytes
  function automatic logic [8191:0] window_advance_matrix();
    logic [8191:0] rows;
    logic [31:0]   column;
    rows = '0;
    for (int input_bit = 0; input_bit < 256; input_bit++) begin
      column = '0;
      for (int lane = 0; lane < 32; lane++) begin
        column = crc_shift_byte(column, (lane == input_bit / 8) ? 8'(1 << (input_bit % 8)) : 8'h00);
      end
      column = crc_advance(column, 32);
      for (int output_bit = 0; output_bit < 32; output_bit++) begin
        rows[256*output_bit + input_bit] = column[output_bit];
      end
    end
    return rows;
  endfunction

  localparam logic [8191:0] CRC_WINDOW_MATRIX         = window_matrix();
  localparam logic [1023:0] CRC_ADVANCE_MATRIX        = advance_matrix();
  localparam logic [8191:0] CRC_WINDOW_ADVANCE_MATRIX = window_advance_matrix();

  // Register after a 32-byte window from zero, lane 0 first
  function automatic logic [31:0] crc_window(input logic [255:0] window);
    logic [31:0] result;
    for (int output_bit = 0; output_bit < 32; output_bit++) begin
      result[output_bit] = ^(window & CRC_WINDOW_MATRIX[256*output_bit +: 256]);
    end
    return result;
  endfunction

  // Register after a 32-byte window from zero and 32 more zero bytes, in one
  // reduction
  function automatic logic [31:0] crc_window_advanced(input logic [255:0] window);
    logic [31:0] result;
    for (int output_bit = 0; output_bit < 32; output_bit++) begin
      result[output_bit] = ^(window & CRC_WINDOW_ADVANCE_MATRIX[256*output_bit +: 256]);
    end
    return result;
  endfunction

  // Register after 32 more zero bytes
  function automatic logic [31:0] crc_advance_window(input logic [31:0] state);
    logic [31:0] result;
    for (int output_bit = 0; output_bit < 32; output_bit++) begin
      result[output_bit] = ^(state & CRC_ADVANCE_MATRIX[32*output_bit +: 32]);
    end
    return result;
  endfunction

  // Expected window value after a good data digest, by window lane
  function automatic logic [1023:0] residue_table();
    logic [1023:0] table_bits;
    for (int lane = 0; lane < 32; lane++) begin
      table_bits[32*lane +: 32] = crc_advance(CRC_RESIDUE, 32 - lane);
    end
    return table_bits;
  endfunction

  localparam logic [1023:0] CRC_RESIDUE_TABLE = residue_table();

endpackage
