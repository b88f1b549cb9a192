// Completion write-back

module rxq_writeback
  import rxq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic walk_active,
  input  logic walk_last,

  input  logic              queue_enable,
  input  logic              deliver,
  input  logic [5:0]        deliver_function,
  output logic [7:0]        completion_tail,
  input  logic              completion_write,
  input  logic [7:0]        completion_number,
  input  completion_entry_t completion_data,

  input  logic       host_ack_valid,
  input  logic [7:0] host_ack_tag,

  output logic         host_wb_valid,
  output logic [57:0]  host_wb_addr,
  output logic [3:0]   host_wb_mask,
  output logic [511:0] host_wb_data,
  input  logic         host_wb_credit,

  input  logic [7:0]                merge_limit,
  input  logic [FUNCTIONS-1:0][3:0] weights,
  output logic [63:0]               over_share,

  output logic       entry_released,
  output logic       stray_ack,
  output logic [2:0] sent_entries,
  output logic [8:0] unsent_entries,

  output logic        line_request,
  output logic [7:0]  line_request_queue,
  input  logic        line_grant,
  input  logic [57:0] line_base
);

  logic edge_even;

  // Pointers
  logic [8:0] allocate_pointer;
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [8:0] release_pointer;
  logic [8:0] entries_used;

  // Macro access
  logic              read_issue;
  logic              read_pending;
  logic [1:0]        read_slot;
  logic [7:0]        read_number;
  logic              read_acked;
  completion_entry_t macro_read_data;

  // Release window
  completion_entry_t [RELEASE_WINDOW-1:0] window_entry;
  logic [RELEASE_WINDOW-1:0]              window_valid;
  logic [RELEASE_WINDOW-1:0]              window_acked;
  logic [RELEASE_WINDOW-1:0]              window_same;
  logic [RELEASE_WINDOW-1:0][57:0]        window_base;
  logic [RELEASE_WINDOW-1:0]              window_address_valid;
  logic                                   last_valid;
  logic [7:0]                             last_queue;
  logic [13:0]                            last_line;
  logic                                   arrival_same;

  // Line address reads
  logic        address_wanted;
  logic [1:0]  address_slot;
  logic        address_pending;
  logic [1:0]  address_pending_slot;

  // Acknowledgements
  logic                          ack_valid;
  logic [7:0]                    ack_tag;
  logic [COMPLETION_ENTRIES-1:0] acked;
  logic [COMPLETION_ENTRIES-1:0] release_hit;
  logic [COMPLETION_ENTRIES-1:0] ack_hit;
  logic [8:0]                    written_count;
  logic [7:0]                    ack_offset;
  logic                          ack_good;

  // Line assembly
  logic [1:0]        head_slot;
  completion_entry_t head;
  logic [1:0]        head_lane;
  logic              head_acked;
  logic              head_continues;
  logic              head_address_ready;
  logic              release_head;
  logic              line_open;
  logic              line_closed;
  logic [7:0]        line_age;
  logic [3:0]        mask_after;
  logic              open_after;
  logic [7:0]        age_after;
  logic [7:0]        age_next;
  logic [3:0]        mask_released;
  logic [7:0]        age_released;
  logic [1:0]        later_slot;
  logic              later_written;
  logic              later_continues;
  logic              hold_released;
  logic              send_released;
  logic              head_written;
  logic              hold_kept;
  logic              send_kept;
  logic              send;
  logic              credit_pulse;
  logic [7:0]        credits;
  completion_t       head_completion;

  // Counted deliveries and releases
  logic       delivered;
  logic [5:0] delivered_function;
  logic       released;
  logic [7:0] released_number;
  logic [5:0] released_function;

  // Function shares
  logic [FUNCTIONS-1:0][8:0] function_entries;
  logic [FUNCTIONS-1:0]      deliver_hit;
  logic [FUNCTIONS-1:0]      head_hit;

  // Keep the parity of the edges
  always_ff @(posedge clk) begin
    if (rst) begin
      edge_even <= 1'b0;
    end else begin
      edge_even <= walk_active ? walk_last : !edge_even;
    end
  end

  // Capture the acknowledgement and credit
  always_ff @(posedge clk) begin
    ack_valid <= host_ack_valid;
    ack_tag <= host_ack_tag;
    credit_pulse <= host_wb_credit;
  end

  // Register the deliveries and releases for the counts
  // The counts change a cycle after the state cycle or the release. The
  // next frame's state cycle is two cycles on, so its tag is never stale.
  always_ff @(posedge clk) begin
    if (rst) begin
      delivered <= 1'b0;
      released <= 1'b0;
    end else begin
      delivered <= deliver;
      released <= release_head;
    end
    delivered_function <= deliver_function;
    released_number <= release_pointer[7:0];
    released_function <= head.queue_number[7:2];
  end

  // Take entries in command order
  assign completion_tail = allocate_pointer[7:0];
  assign entries_used = allocate_pointer + 9'(delivered) - release_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      allocate_pointer <= '0;
      write_pointer <= '0;
    end else begin
      if (delivered) begin
        allocate_pointer <= allocate_pointer + 9'd1;
      end
      if (completion_write) begin
        write_pointer <= write_pointer + 9'd1;
      end
    end
  end

  // Read ahead on edges without an entry write
  assign read_issue = !completion_write && read_pointer != write_pointer && read_pointer - release_pointer < 9'(RELEASE_WINDOW);

  rxq_sram_256x128 u_completions (
    .clk(clk),
    .enable(completion_write || read_issue),
    .write(completion_write),
    .address(completion_write ? completion_number : read_pointer[7:0]),
    .write_data(completion_data),
    .read_data(macro_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      read_pending <= read_issue;
    end
    read_slot <= read_pointer[1:0];
    read_number <= read_pointer[7:0];
    read_acked <= acked[read_pointer[7:0]] || (ack_good && ack_tag == read_pointer[7:0]);
  end

  // Compare each arrival with the entry before it
  // A queue enabled again may start its new ring in the line number where
  // its old ring stopped, so an enable breaks the run, and the next arrival
  // reads its own line address instead of reusing the last one sent.
  assign arrival_same = last_valid && macro_read_data.queue_number == last_queue && macro_read_data.ring_index[15:2] == last_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end else if (read_pending) begin
      last_valid <= 1'b1;
    end else if (queue_enable) begin
      last_valid <= 1'b0;
    end
    if (read_pending) begin
      last_queue <= macro_read_data.queue_number;
      last_line <= macro_read_data.ring_index[15:2];
    end
  end

  // Ask for the line address of the oldest entry that starts a line
  always_comb begin
    address_wanted = 1'b0;
    address_slot = '0;
    for (int i = RELEASE_WINDOW - 1; i >= 0; i--) begin
      logic [1:0] slot;
      slot = release_pointer[1:0] + 2'(i);
      if (window_valid[slot] && !window_same[slot] && !window_address_valid[slot]) begin
        address_wanted = 1'b1;
        address_slot = slot;
      end
    end
  end

  assign line_request = address_wanted && !edge_even && !address_pending;
  assign line_request_queue = window_entry[address_slot].queue_number;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_pending <= 1'b0;
    end else begin
      address_pending <= line_request && line_grant;
    end
    address_pending_slot <= address_slot;
  end

  // Fill the window
  // An arrival clears the address of its slot after a late address return,
  // which can name an entry that has already left through an open line.
  // The ring base goes from the macro straight into the window, and the
  // line is added at the release.
  always_ff @(posedge clk) begin
    for (int i = 0; i < RELEASE_WINDOW; i++) begin
      if (rst) begin
        window_valid[i] <= 1'b0;
        window_address_valid[i] <= 1'b0;
      end else begin
        if (address_pending && address_pending_slot == 2'(i)) begin
          window_address_valid[i] <= 1'b1;
        end
        if (release_head && head_slot == 2'(i)) begin
          window_valid[i] <= 1'b0;
        end
        if (read_pending && read_slot == 2'(i)) begin
          window_valid[i] <= 1'b1;
          window_address_valid[i] <= 1'b0;
        end
      end

      if (address_pending && address_pending_slot == 2'(i)) begin
        window_base[i] <= line_base;
      end
      if (read_pending && read_slot == 2'(i)) begin
        window_entry[i] <= macro_read_data;
        window_same[i] <= arrival_same;
      end
    end
  end

  // Keep the acknowledgement of each window entry
  // An entry brings the bit of the acknowledgement bitmap along when it is
  // read, so the release never indexes the bitmap itself.
  always_ff @(posedge clk) begin
    for (int i = 0; i < RELEASE_WINDOW; i++) begin
      if (read_pending && read_slot == 2'(i)) begin
        window_acked[i] <= read_acked || (ack_good && ack_tag == read_number);
      end else if (ack_good && ack_offset < 8'(RELEASE_WINDOW) && ack_tag[1:0] == 2'(i)) begin
        window_acked[i] <= 1'b1;
      end
    end
  end

  // Check each acknowledgement
  assign written_count = write_pointer - release_pointer;
  assign ack_offset = ack_tag - release_pointer[7:0];
  assign ack_good = ack_valid && {1'b0, ack_offset} < written_count && !acked[ack_tag];
  assign stray_ack = ack_valid && !ack_good;

  // Pick the oldest entry
  assign head_slot = release_pointer[1:0];
  assign head = window_entry[head_slot];
  assign head_lane = head.ring_index[1:0];
  assign head_acked = window_acked[head_slot] || (ack_valid && ack_tag == release_pointer[7:0]);
  assign head_continues = window_same[head_slot] && !host_wb_mask[head_lane];
  assign head_address_ready = window_same[head_slot] || window_address_valid[head_slot];
  assign release_head = window_valid[head_slot] && head_acked && (line_open ? head_continues : head_address_ready);

  // Decide whether the line leaves
  // The decision is worked out both for a release of the head and for none,
  // and the late release only picks one, so the credit count does not wait
  // for the release and the window reads behind it in series.
  always_comb begin
    age_next = line_age;
    if (line_open && line_age != 8'hff) begin
      age_next = line_age + 8'd1;
    end
    mask_released = line_open ? host_wb_mask | (4'd1 << head_lane) : 4'd1 << head_lane;
    age_released = line_open ? age_next : 8'd0;
    mask_after = release_head ? mask_released : host_wb_mask;
    age_after = release_head ? age_released : age_next;
  end

  assign open_after = line_open || release_head;

  assign later_slot = head_slot + 2'd1;
  assign later_written = release_pointer + 9'd1 != write_pointer;
  assign later_continues = window_same[later_slot] && !mask_released[window_entry[later_slot].ring_index[1:0]];
  assign hold_released = later_written && (!window_valid[later_slot] || later_continues) && age_released < merge_limit;
  assign send_released = !hold_released;

  assign head_written = release_pointer != write_pointer;
  assign hold_kept = head_written && (!window_valid[head_slot] || head_continues) && age_next < merge_limit;
  assign send_kept = line_open && !hold_kept;

  assign send = (release_head ? send_released : send_kept) && credits != 8'(host_wb_valid);

  // Count the credits
  // The count leaves out the line sent at the last edge until this edge, so
  // it never waits for the late send decision.
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
    end else begin
      credits <= credits + 8'(credit_pulse) - 8'(host_wb_valid);
    end
  end

  // Assemble and send the line
  always_comb begin
    head_completion = '0;
    head_completion.done = 1'b1;
    head_completion.body = head.body;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_open <= 1'b0;
      line_closed <= 1'b1;
      host_wb_valid <= 1'b0;
      host_wb_mask <= '0;
      line_age <= '0;
    end else begin
      host_wb_valid <= send;
      line_open <= open_after && !send;
      line_closed <= !open_after || send;
      host_wb_mask <= mask_after;
      line_age <= age_after;
    end

    if (release_head && line_closed && !window_same[head_slot]) begin
      host_wb_addr <= line_address(window_base[head_slot], head.ring_index[15:2]);
    end

    for (int k = 0; k < 4; k++) begin
      if (release_head && head_lane == 2'(k)) begin
        host_wb_data[128*k +: 128] <= head_completion;
      end else if (release_head && line_closed) begin
        host_wb_data[128*k +: 128] <= '0;
      end
    end
  end

  // Release the entry
  always_ff @(posedge clk) begin
    if (rst) begin
      release_pointer <= '0;
    end else if (release_head) begin
      release_pointer <= release_pointer + 9'd1;
    end
  end

  assign release_hit = queue_decode(released_number);
  assign ack_hit = queue_decode(ack_tag);

  always_ff @(posedge clk) begin
    for (int e = 0; e < COMPLETION_ENTRIES; e++) begin
      if (rst) begin
        acked[e] <= 1'b0;
      end else if (released && release_hit[e]) begin
        acked[e] <= 1'b0;
      end else if (ack_good && ack_hit[e]) begin
        acked[e] <= 1'b1;
      end
    end
  end

  assign entry_released = release_head;

  // Count entries not yet written back
  // The count of a sent line is taken from the output registers, so both
  // the count here and the drains in the configuration unit run one cycle
  // late.
  always_comb begin
    sent_entries = '0;
    if (host_wb_valid) begin
      for (int k = 0; k < 4; k++) begin
        sent_entries = sent_entries + 3'(host_wb_mask[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unsent_entries <= '0;
    end else begin
      unsent_entries <= unsent_entries + 9'(delivered) - 9'(sent_entries);
    end
  end

  // Hold each function to its share
  assign deliver_hit = function_decode(delivered_function);
  assign head_hit = function_decode(released_function);

  // The share is judged on the counts after the registered changes, so the
  // next frame's state cycle sees the delivery before it as the unregistered
  // counts would.
  always_ff @(posedge clk) begin
    for (int f = 0; f < FUNCTIONS; f++) begin
      logic [8:0] entries_next;
      entries_next = function_entries[f];
      if (delivered && deliver_hit[f] && !(released && head_hit[f])) begin
        entries_next = function_entries[f] + 9'd1;
      end else if (released && head_hit[f] && !(delivered && deliver_hit[f])) begin
        entries_next = function_entries[f] - 9'd1;
      end
      if (rst) begin
        function_entries[f] <= '0;
        over_share[f] <= 1'b0;
      end else begin
        function_entries[f] <= entries_next;
        over_share[f] <= entries_used > 9'd192 && entries_next > {3'd0, weights[f], 2'd0};
      end
    end
  end

endmodule
