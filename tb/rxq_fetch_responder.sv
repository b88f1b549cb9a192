// Descriptor fetch responder

`timescale 1ns / 1ps

module rxq_fetch_responder
  import rxq_tb_pkg::*;
(
  input logic core_clk,
  input logic core_rst_n,
  input logic host_fetch_req_valid,
  input logic [63:6] host_fetch_req_addr,
  input logic [5:0] host_fetch_req_tag,
  output logic host_fetch_req_credit,
  output logic host_fetch_rsp_valid,
  output logic [5:0] host_fetch_rsp_tag,
  output logic [511:0] host_fetch_rsp_data
);

  typedef struct packed {
    longint due;
    logic [5:0] tag;
    logic [57:0] line_address;
    logic [511:0] data;
  } fetch_t;

  // Settings
  int round_trip = 40;
  int jitter = 0;
  logic reorder = 1'b0;
  int initial_credits = 16;
  int credit_delay = 2;
  logic credits_paused = 1'b0;

  // Lines with their own round trip
  logic [57:0] special_first = '0;
  logic [57:0] special_last = '0;
  int special_round_trip = -1;

  // State
  longint cycle = 0;
  logic [31:0] random_state = 32'h5eed_f00d;
  fetch_t pending[$];
  longint credit_due[$];
  int credits_to_grant = 0;
  logic release_seen = 1'b0;
  logic previous_reset_n = 1'b0;
  int errors = 0;

  initial begin
    host_fetch_req_credit = 1'b0;
    host_fetch_rsp_valid = 1'b0;
    host_fetch_rsp_tag = '0;
    host_fetch_rsp_data = '0;
  end

  function automatic int random_below(int limit);
    random_state = next_random(random_state);
    return (limit <= 1) ? 0 : int'(random_state % 32'(limit));
  endfunction

  // Take requests
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      pending.delete();
      credit_due.delete();
      credits_to_grant = 0;
    end else if (host_fetch_req_valid && release_seen) begin
      fetch_t request;
      foreach (pending[i])
        if (pending[i].tag == host_fetch_req_tag) begin
          errors++;
          $display("BENCH FAIL %0t: fetch tag %0d requested again before its response", $realtime,
                   host_fetch_req_tag);
        end
      request.due = cycle + longint'(round_trip) + longint'(random_below(jitter + 1));
      if (special_round_trip >= 0 && host_fetch_req_addr >= special_first && host_fetch_req_addr <= special_last)
        request.due = cycle + longint'(special_round_trip);
      request.tag = host_fetch_req_tag;
      request.line_address = host_fetch_req_addr;
      request.data = kingklip_rxq_tb.memory.read_line(host_fetch_req_addr);
      pending.push_back(request);
      credit_due.push_back(cycle + longint'(credit_delay));
    end
    if (core_rst_n && !previous_reset_n) begin
      release_seen = 1'b1;
      credits_to_grant = initial_credits;
    end
    previous_reset_n <= core_rst_n;
  end

  // Return lines and credits
  always @(negedge core_clk) begin
    int chosen;
    int due_count;
    host_fetch_rsp_valid = 1'b0;
    host_fetch_req_credit = 1'b0;
    if (core_rst_n && release_seen) begin
      chosen = -1;
      due_count = 0;
      foreach (pending[i])
        if (pending[i].due <= cycle) begin
          due_count++;
          if (chosen < 0 || (reorder && random_below(2) == 1))
            chosen = i;
        end
      if (chosen >= 0) begin
        host_fetch_rsp_valid = 1'b1;
        host_fetch_rsp_tag = pending[chosen].tag;
        host_fetch_rsp_data = pending[chosen].data;
        pending.delete(chosen);
      end
      while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        credits_to_grant++;
      end
      if (!credits_paused && credits_to_grant > 0) begin
        host_fetch_req_credit = 1'b1;
        credits_to_grant--;
      end
    end
  end

  // Give the lines of one ring their own round trip
  function automatic void set_special_ring(logic [63:0] base, int size, int cycles);
    special_first = base[63:6];
    special_last = base[63:6] + 58'((1 << size) / 4 - 1);
    special_round_trip = cycles;
  endfunction

  function automatic void clear_special_ring();
    special_round_trip = -1;
  endfunction

  // Return the held lines of that ring at one cycle
  function automatic int release_special_ring(longint due);
    int count;
    count = 0;
    foreach (pending[i])
      if (pending[i].line_address >= special_first && pending[i].line_address <= special_last) begin
        pending[i].due = due;
        count++;
      end
    special_round_trip = -1;
    return count;
  endfunction

  // Return every held line from one cycle on
  function automatic int release_all(longint due);
    foreach (pending[i])
      if (pending[i].due > due)
        pending[i].due = due;
    return pending.size();
  endfunction

  // Return every credit still held back
  function automatic void return_credits();
    foreach (credit_due[i])
      credit_due[i] = cycle;
  endfunction

  function automatic void grant_credits(int count);
    credits_to_grant += count;
  endfunction

endmodule
