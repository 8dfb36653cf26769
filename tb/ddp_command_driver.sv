// Queue manager model on cmd_

module ddp_command_driver (
  input  logic         clk,
  input  logic         rst_n,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [127:0] cmd_data,
  input  logic         cmd_rsp_valid,
  output logic         cmd_rsp_ready,
  input  logic [63:0]  cmd_rsp_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import ddp_ref_model::*;
  import ddp_stimulus::*;

  // Queue setups taken behind an unanswered teardown
  bit [127:0] held_setups [$];
  int         teardowns_open = 0;
  bit         answer_seen = 0;

  // Messages taken behind a rejected message whose REJECTED response has not been seen
  bit [127:0] held_messages [$];
  int         rejects_open = 0;
  int         rejects_answered = 0;

  function automatic bit rejected(bit [127:0] message);
    case (message[3:0])
      4'd1: return 0;
      4'd2: return message[51:28] == 0;
      4'd3: return message[24:19] != 0 || message[59:36] == 0;
      4'd4: return message[24:19] != 0;
      default: return 1;
    endcase
  endfunction

  initial begin
    cmd_valid = 0;
    cmd_data = '0;
    cmd_rsp_ready = 0;
  end

  always @(posedge clk) begin
    // Message accepted
    if (cmd_valid && cmd_ready) begin
      if (rst_n && rejects_open > 0)
        held_messages.push_back(cmd_data);
      else if (rst_n && teardowns_open > 0 && cmd_data[3:0] == 4'd1)
        held_setups.push_back(cmd_data);
      else if (rst_n)
        command(cmd_data);
      if (rst_n && rejected(cmd_data))
        rejects_open++;
      if (rst_n && cmd_data[3:0] == 4'd4)
        teardowns_open++;
      commands_accepted++;
      if (commands.size() > 0)
        void'(commands.pop_front());
    end

    // Response or event
    if (cmd_rsp_valid && cmd_rsp_ready && rst_n) begin
      responses_seen.push_back(cmd_rsp_data);
      response(cmd_rsp_data);
      if (cmd_rsp_data[3:0] == KIND_TEARDOWN_DONE || (cmd_rsp_data[3:0] == KIND_REJECTED && cmd_rsp_data[35:32] == 4'd4)) begin
        teardowns_open--;
        answer_seen = (teardowns_open == 0);
      end
      if (cmd_rsp_data[3:0] == KIND_REJECTED) begin
        rejects_open--;
        rejects_answered++;
      end
    end

    // Void the teardowns and held setups on a reset
    if (!rst_n || (cmd_rsp_valid && cmd_rsp_ready && cmd_rsp_data[3:0] == KIND_RESET_DONE)) begin
      teardowns_open = 0;
      held_setups.delete();
      answer_seen = 0;
      held_messages.delete();
      rejects_open = 0;
      rejects_answered = 0;
    end

    if (commands.size() > 0) begin
      cmd_valid <= 1'b1;
      cmd_data <= commands[0];
    end else begin
      cmd_valid <= 1'b0;
    end
    cmd_rsp_ready <= chance(response_ready_percent);
  end

  // Apply the held setups between the answer's edge and the next, so that
  // beats and confirmations taken with the answer still meet the old state
  always @(negedge clk) begin
    if (answer_seen) begin
      foreach (held_setups[i])
        command(held_setups[i]);
      held_setups.delete();
      answer_seen = 0;
    end
  end

  // Apply the messages behind each REJECTED response as it is seen, up to and
  // including the next rejected one. The engine applies each as its port takes
  // it up after the response has entered the response queue, so a step keeps
  // the traffic that depends on them quiet until the response.
  always @(negedge clk) begin
    while (rejects_answered > 0) begin
      rejects_answered--;
      while (held_messages.size() > 0) begin
        bit [127:0] message;
        message = held_messages.pop_front();
        if (teardowns_open > 0 && message[3:0] == 4'd1)
          held_setups.push_back(message);
        else
          command(message);
        if (rejected(message))
          break;
      end
    end
  end

endmodule
