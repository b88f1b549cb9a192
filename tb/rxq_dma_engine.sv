// Host DMA engine model

`timescale 1ns / 1ps

module rxq_dma_engine
  import rxq_tb_pkg::*;
(
  input logic core_clk,
  input logic core_rst_n,
  input logic pcie_clk,
  input logic host_cmd_valid,
  output logic host_cmd_credit,
  input logic host_wb_valid,
  input logic [63:6] host_wb_addr,
  input logic [3:0] host_wb_mask,
  input logic [511:0] host_wb_data,
  output logic host_wb_credit
);

  // Credit settings
  int command_initial_credits = 24;
  int command_credit_delay = 3;
  logic command_credits_paused = 1'b0;
  int wb_initial_credits = 8;
  int wb_credit_delay = 2;
  logic wb_credits_paused = 1'b0;

  // Ring state, per queue
  logic ring_active [256] = '{default: 1'b0};
  logic ring_automatic [256] = '{default: 1'b0};
  logic [63:0] ring_base_address [256] = '{default: '0};
  int ring_size [256] = '{default: 0};
  int ring_posted [256] = '{default: 0};
  int ring_completed [256] = '{default: 0};
  int ring_chunk [256] = '{default: 4};
  int ring_ahead [256] = '{default: 0};

  // Posting order
  // By default one chunk a core cycle goes to the next ring with room, round robin, so the rings
  // fill side by side. In order posting offers each pcie_clk cycle one chunk to every ring with
  // room, lowest queue first, but only while no more than doorbell_backlog_limit doorbells wait.
  // The backlog stays at the limit once the first few rounds are out, so the rings then fill one
  // after another.
  logic post_in_order = 1'b0;
  int doorbell_backlog_limit = 40;

  // State
  longint cycle = 0;
  logic release_seen = 1'b0;
  logic previous_reset_n = 1'b0;
  longint command_credit_due[$];
  longint wb_credit_due[$];
  int command_credits_to_grant = 0;
  int wb_credits_to_grant = 0;
  int post_cursor = 0;
  int commands = 0;
  initial begin
    host_cmd_credit = 1'b0;
    host_wb_credit = 1'b0;
  end

  // Take commands and write-back lines
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      command_credit_due.delete();
      wb_credit_due.delete();
      command_credits_to_grant = 0;
      wb_credits_to_grant = 0;
    end else begin
      if (!previous_reset_n) begin
        release_seen = 1'b1;
        command_credits_to_grant = command_initial_credits;
        wb_credits_to_grant = wb_initial_credits;
      end
      if (host_cmd_valid) begin
        commands++;
        command_credit_due.push_back(cycle + longint'(command_credit_delay));
      end
      if (host_wb_valid) begin
        take_write_back();
        wb_credit_due.push_back(cycle + longint'(wb_credit_delay));
      end
    end
    previous_reset_n <= core_rst_n;
  end

  // Store completions and count them per ring
  function automatic void take_write_back();
    kingklip_rxq_tb.memory.write_lanes(host_wb_addr, host_wb_mask, host_wb_data);
    for (int queue = 0; queue < 256; queue++)
      if (ring_active[queue] && ring_size[queue] > 0) begin
        longint offset;
        offset = longint'(host_wb_addr) - longint'(ring_base_address[queue][63:6]);
        if (offset >= 0 && offset < longint'((1 << ring_size[queue]) / 4))
          ring_completed[queue] += $countones(host_wb_mask);
      end
  endfunction

  // Grant credits and post descriptors
  always @(negedge core_clk) begin
    host_cmd_credit = 1'b0;
    host_wb_credit = 1'b0;
    if (core_rst_n && release_seen) begin
      while (command_credit_due.size() > 0 && command_credit_due[0] <= cycle) begin
        void'(command_credit_due.pop_front());
        command_credits_to_grant++;
      end
      while (wb_credit_due.size() > 0 && wb_credit_due[0] <= cycle) begin
        void'(wb_credit_due.pop_front());
        wb_credits_to_grant++;
      end
      if (!command_credits_paused && command_credits_to_grant > 0) begin
        host_cmd_credit = 1'b1;
        command_credits_to_grant--;
      end
      if (!wb_credits_paused && wb_credits_to_grant > 0) begin
        host_wb_credit = 1'b1;
        wb_credits_to_grant--;
      end
      if (!post_in_order)
        post_next_ring();
    end
  end

  // Post in queue order on pcie_clk
  // The rising edge keeps clear of the doorbell driver, which pops and offers at the falling one.
  always @(posedge pcie_clk)
    if (core_rst_n && release_seen && post_in_order)
      post_rings_in_order();

  // Tell whether a ring takes one more chunk within its limit
  function automatic logic has_room(int queue);
    int limit;
    if (!ring_active[queue] || !ring_automatic[queue])
      return 1'b0;
    limit = (1 << ring_size[queue]) - 1;
    if (ring_ahead[queue] < limit)
      limit = ring_ahead[queue];
    return ring_posted[queue] + ring_chunk[queue] - ring_completed[queue] <= limit;
  endfunction

  // Post one chunk on the next ring that has room
  function automatic void post_next_ring();
    for (int step = 0; step < 256; step++) begin
      int queue;
      queue = (post_cursor + step) % 256;
      if (has_room(queue)) begin
        post(queue, ring_chunk[queue]);
        post_cursor = (queue + 1) % 256;
        return;
      end
    end
  endfunction

  // Post one chunk on every ring that has room, lowest queue first, while the backlog allows
  function automatic void post_rings_in_order();
    for (int queue = 0; queue < 256; queue++) begin
      if (kingklip_rxq_tb.doorbells.backlog() > doorbell_backlog_limit)
        return;
      if (has_room(queue))
        post(queue, ring_chunk[queue]);
    end
  endfunction

  // Start a ring for an enabled queue
  function automatic void start_ring(int queue, logic [63:0] base, int size, int chunk, int ahead,
                                     logic automatic_posting);
    ring_active[queue] = 1'b1;
    ring_automatic[queue] = automatic_posting;
    ring_base_address[queue] = base;
    ring_size[queue] = size;
    ring_posted[queue] = 0;
    ring_completed[queue] = 0;
    ring_chunk[queue] = chunk;
    ring_ahead[queue] = ahead;
  endfunction

  function automatic void set_automatic(int queue, logic automatic_posting);
    ring_automatic[queue] = automatic_posting;
  endfunction

  function automatic void stop_ring(int queue);
    ring_active[queue] = 1'b0;
    ring_automatic[queue] = 1'b0;
  endfunction

  function automatic void stop_all_rings();
    for (int queue = 0; queue < 256; queue++)
      stop_ring(queue);
  endfunction

  // Write descriptors then ring the doorbell
  function automatic void post(int queue, int count);
    for (int i = 0; i < count; i++) begin
      int position;
      position = ring_posted[queue] + i;
      kingklip_rxq_tb.memory.write_descriptor(ring_base_address[queue], position % (1 << ring_size[queue]),
                                              ring_descriptor(ring_base_address[queue], position));
    end
    ring_posted[queue] += count;
    ring_doorbell(queue);
  endfunction

  function automatic void ring_doorbell(int queue);
    logic [15:0] tail;
    tail = 16'(ring_posted[queue] % (1 << ring_size[queue]));
    kingklip_rxq_tb.doorbells.post(doorbell_word(queue / 4, queue, tail, 16'h0000));
  endfunction

  // Repeat the doorbell of every active ring
  function automatic void ring_all();
    for (int queue = 0; queue < 256; queue++)
      if (ring_active[queue] && ring_posted[queue] > 0)
        ring_doorbell(queue);
  endfunction

  function automatic void grant_credits(int command_count, int line_count);
    command_credits_to_grant += command_count;
    wb_credits_to_grant += line_count;
  endfunction

  function automatic int posted_ahead(int queue);
    return ring_posted[queue] - ring_completed[queue];
  endfunction

endmodule
