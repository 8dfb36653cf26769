// Core registers and counters

module ddp_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_done,

  input  logic        cnt_pdu_placed,
  input  logic        cnt_pdu_not_placed,
  input  logic        cnt_header_error,
  input  logic        cnt_data_digest_error,
  input  logic        cnt_sequence_gap,
  input  logic        cnt_resync_request,
  input  logic        cnt_confirmation_dropped,
  input  logic        cnt_write_error,
  input  logic [1:0]  cnt_event_dropped,
  input  logic        cnt_beat_dropped,
  input  logic [5:0]  cnt_bytes_placed,

  output logic [3:0]  cfg_burst_max,
  output logic        cfg_place_enable,

  input  logic        access_request,
  input  logic [11:0] access_address,
  input  logic        access_write,
  input  logic [31:0] access_data,
  output logic        access_acknowledge,
  output logic [31:0] access_answer,
  output logic        core_ready
);

  localparam logic [31:0] BLOCK_ID = 32'h0DD7_0001;
  localparam int COUNTERS = 11;

  // Register the counter increments

  // Take the pulses straight into flops, because the writer's byte count arrives late in the cycle
  logic [5:0] increment [COUNTERS];

  always_ff @(posedge clk) begin
    increment[0] <= {5'd0, cnt_pdu_placed};
    increment[1] <= {5'd0, cnt_pdu_not_placed};
    increment[2] <= {5'd0, cnt_header_error};
    increment[3] <= {5'd0, cnt_data_digest_error};
    increment[4] <= {5'd0, cnt_sequence_gap};
    increment[5] <= {5'd0, cnt_resync_request};
    increment[6] <= {5'd0, cnt_confirmation_dropped};
    increment[7] <= {5'd0, cnt_write_error};
    increment[8] <= {4'd0, cnt_event_dropped};
    increment[9] <= {5'd0, cnt_beat_dropped};
    increment[10] <= cnt_bytes_placed;
  end

  // Take the ring request

  logic        request_synced;
  logic        take;
  logic        accessing;
  logic        capture_clk;
  logic [11:0] address;
  logic        write;
  logic [31:0] data;

  ddp_sync u_request_sync (
    .clk      (clk),
    .async_in (access_request),
    .sync_out (request_synced)
  );

  assign take = request_synced & !access_acknowledge & !accessing & core_ready;

  // Copy the request once it is seen, because the ring holds it only until the acknowledge
  ddp_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    address <= access_address;
    write <= access_write;
    data <= access_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accessing <= 1'b0;
      access_acknowledge <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      accessing <= take;
      access_acknowledge <= accessing | (access_acknowledge & request_synced);
      core_ready <= init_done;
    end
  end

  // Write the configuration

  logic write_strobe;

  assign write_strobe = accessing & write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_burst_max <= 4'hF;
      cfg_place_enable <= 1'b1;
    end else if (write_strobe & (address == 12'h004)) begin
      cfg_burst_max <= data[3:0];
      cfg_place_enable <= data[8];
    end
  end

  // Decode the counter clears

  // Register each clear a cycle after the write, so that the counters' adders start from flops
  logic [COUNTERS-1:0] clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        clear[index] <= write_strobe & (address == 12'(12'h100 + 4 * index));
      end
    end
  end

  // Count events

  logic [31:0] counter [COUNTERS];

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;
    logic [6:0]  low_sum;
    logic [25:0] high_next;

    // Keep the upper 26 bits' next value in a register of its own, always the upper bits plus one
    // An increment is below 64, so the lower 6 bits carry at most one into the upper bits, and that carry only
    // selects between the upper bits and their next value. The path from the increment register is then a 6-bit add
    // and a select. Run 32 timed the plain 32-bit add as an 18-gate carry chain from the increment register into
    // the count, which the counter clock gate captures 96.8 ps earlier than the increment's clock. The next value's
    // own add runs between two registers of the same gated clock.
    assign low_sum = {1'b0, count[5:0]} + {1'b0, increment[index]};

    ddp_clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (!rst_n | clear[index] | (increment[index] != 6'd0)),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    // Clear, keeping the increment of the same cycle
    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= 32'd0;
        high_next <= 26'd1;
      end else if (clear[index]) begin
        count <= {26'd0, increment[index]};
        high_next <= 26'd1;
      end else if (low_sum[6]) begin
        count <= {high_next, low_sum[5:0]};
        high_next <= high_next + 26'd1;
      end else begin
        count[5:0] <= low_sum[5:0];
      end
    end

    assign counter[index] = count;
  end

  // Select the read data

  logic [31:0] read_value;
  logic        answer_clk;

  // OR the selected registers together, since at most one address matches, to keep a priority chain out of the read
  always_comb begin
    read_value = {32{address == 12'h000}} & BLOCK_ID;
    read_value = read_value | ({32{address == 12'h004}} & {23'd0, cfg_place_enable, 4'd0, cfg_burst_max});
    read_value = read_value | ({32{address == 12'h008}} & {31'd0, core_ready});
    for (int index = 0; index < COUNTERS; index++) begin
      read_value = read_value | ({32{address == 12'(12'h100 + 4 * index)}} & counter[index]);
    end
  end

  // Answer with the written data for a write, and hold it while acknowledged
  ddp_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (accessing),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    access_answer <= write ? data : read_value;
  end

endmodule
