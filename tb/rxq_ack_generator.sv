// Data write acknowledgements

`timescale 1ns / 1ps

module rxq_ack_generator
  import rxq_tb_pkg::*;
(
  input logic core_clk,
  input logic core_rst_n,
  input logic host_cmd_valid,
  input logic [159:0] host_cmd_data,
  output logic host_ack_valid,
  output logic [7:0] host_ack_tag
);

  typedef struct packed {
    longint due;
    logic [7:0] tag;
  } ack_t;

  // Settings
  int delay = 12;
  int jitter = 8;
  logic paused = 1'b0;
  int spike_delay = 0;
  longint spike_until = 0;
  int hold_delay = 200;
  logic held_tags [256] = '{default: 1'b0};

  // State
  longint cycle = 0;
  logic [31:0] random_state = 32'hacc0_1234;
  ack_t pending[$];
  logic [7:0] stray_requests[$];
  logic release_seen = 1'b0;

  initial begin
    host_ack_valid = 1'b0;
    host_ack_tag = '0;
  end

  function automatic int random_below(int limit);
    random_state = next_random(random_state);
    return (limit <= 1) ? 0 : int'(random_state % 32'(limit));
  endfunction

  // Schedule acknowledgements of deliver commands
  always @(posedge core_clk) begin
    command_t command;
    cycle <= cycle + 1;
    command = host_cmd_data;
    if (!core_rst_n) begin
      pending.delete();
      stray_requests.delete();
    end else begin
      release_seen = 1'b1;
      if (host_cmd_valid && command.opcode) begin
        ack_t ack;
        ack.tag = command.wb_tag;
        ack.due = cycle + longint'(delay + random_below(jitter + 1));
        if (cycle < spike_until)
          ack.due += longint'(spike_delay);
        if (held_tags[command.wb_tag]) begin
          ack.due += longint'(hold_delay);
          held_tags[command.wb_tag] = 1'b0;
        end
        pending.push_back(ack);
      end
    end
  end

  // Send one acknowledgement a cycle
  always @(negedge core_clk) begin
    int chosen;
    host_ack_valid = 1'b0;
    if (core_rst_n && release_seen) begin
      if (stray_requests.size() > 0) begin
        host_ack_valid = 1'b1;
        host_ack_tag = stray_requests.pop_front();
      end else if (!paused) begin
        chosen = -1;
        foreach (pending[i])
          if (pending[i].due <= cycle && (chosen < 0 || pending[i].due < pending[chosen].due))
            chosen = i;
        if (chosen >= 0) begin
          host_ack_valid = 1'b1;
          host_ack_tag = pending[chosen].tag;
          pending.delete(chosen);
        end
      end
    end
  end

  function automatic void send_stray(logic [7:0] tag);
    stray_requests.push_back(tag);
  endfunction

endmodule
