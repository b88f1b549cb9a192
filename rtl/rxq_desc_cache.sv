// Descriptor cache

module rxq_desc_cache
  import rxq_pkg::*;
#(
  parameter int SLOTS = FETCH_SLOTS_DEFAULT
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic walk_active,
  input  logic walk_last,

  input  logic [77:0] stage3_payload,
  input  logic        stage4_valid,
  input  logic [1:0]  stage4_kind,
  input  logic [77:0] stage4_payload,
  input  logic [5:0]  stage4_function,
  input  logic [7:0]  stage4_queue,
  input  logic [15:0] stage4_queue_high,
  input  logic [15:0] stage4_queue_low,
  input  logic        stage4_queued,
  input  logic        stage4_hit,
  input  logic        stage4_miss_discard,

  input  logic [11:0] demand_window,
  input  logic [3:0]  idle_periods,

  input  logic [63:0]       over_share,
  input  logic [7:0]        completion_tail,
  output logic              deliver,
  output logic [5:0]        deliver_function,
  output logic              discard,
  output logic              completion_write,
  output logic [7:0]        completion_number,
  output completion_entry_t completion_data,

  output logic count_no_descriptor,
  output logic count_queue_off,
  output logic count_over_share,

  input  logic       drain_full,
  output logic       lookup_enabled,
  output logic       lookup_draining,
  output logic [1:0] control_status,
  output logic       drain_start,
  input  logic       drain_done,
  input  logic [7:0] drain_done_queue,
  input  logic [7:0] drain_probe_queue,
  output logic       drain_probe_busy,

  output logic        stage5_valid,
  output logic [1:0]  stage5_kind,
  output logic [77:0] stage5_payload,
  output logic        stage6_valid,
  output logic [1:0]  stage6_kind,
  output logic [77:0] stage6_payload,
  output logic        stage6_enable,

  output logic [QUEUES-1:0]      queue_active,
  output logic [QUEUES-1:0]      queue_first,
  output logic [QUEUES-1:0]      queue_prefetch,
  output logic [QUEUES-1:0]      queue_short,
  output logic [QUEUES-1:0][2:0] cached_count,
  output logic [QUEUES-1:0][5:0] lines_ahead,
  input  logic                   first_fetch_waiting,
  input  logic                   prefetch_waiting,

  input  logic [7:0]  fetch_queue_next,
  input  logic [7:0]  doorbell_queue,
  input  logic [7:0]  operation_queue,
  output logic        doorbell_active,
  output logic        doorbell_fenced,
  input  logic        doorbell_fifo_clear,
  input  logic        doorbell_phase,
  output logic [2:0]  issue_count,
  output logic [5:0]  issue_ahead,
  output logic        issue_first,
  output logic        issue_prefetch,
  output logic        issue_active,
  output logic        issue_idle,
  output logic        issue_oldest_valid,
  output logic [14:0] issue_oldest_start,
  output logic [5:0]  free_slot,
  output logic [6:0]  free_count,
  output logic        prefetch_room,
  input  logic        allocate,
  input  logic [14:0] allocate_start,
  input  logic [2:0]  allocate_count,

  output logic        reclaim_request,
  output logic [7:0]  reclaim_queue,
  output logic [14:0] reclaim_start,
  output logic        reclaim_ready,
  input  logic        reclaim_chosen,

  input  logic              host_fetch_rsp_valid,
  input  logic [5:0]        host_fetch_rsp_tag,
  input  descriptor_t [3:0] fetch_lines,

  output logic     host_cmd_valid,
  output command_t host_cmd_data
);

  // Field views
  // verilator lint_off UNUSEDSIGNAL
  config_payload_t   request3;
  config_payload_t   request;
  descriptor_entry_t line_entry;
  // verilator lint_on UNUSEDSIGNAL

  logic edge_even;

  localparam int LINE_LIMIT = SLOTS - 4;
  localparam int DEMAND_LIMIT = 4 * LINE_LIMIT + 4;
  localparam int DEMAND_WIDTH = $clog2(DEMAND_LIMIT + 1);
  localparam int REQUEST_WAIT = 8;
  localparam int AHEAD_WIDTH = $clog2(SLOTS + 1);

  // Per-queue state
  logic [QUEUES-1:0]      queue_enabled;
  logic [QUEUES-1:0][AHEAD_WIDTH-1:0] ahead_count;
  logic [QUEUES-1:0]      queue_draining;
  logic [QUEUES-1:0][1:0] read_position;
  logic [QUEUES-1:0][DEMAND_WIDTH-1:0] demand_count;
  logic [QUEUES-1:0][DEMAND_WIDTH-1:0] demand;
  logic [QUEUES-1:0]      count_above;
  logic [QUEUES-1:0]      rise_held;
  logic [QUEUES-1:0]      rise_last;
  logic [QUEUES-1:0][4:0] idle_age;
  logic [QUEUES-1:0]      queue_empty;
  logic [QUEUES-1:0]      queue_idle;
  logic [QUEUES-1:0]      stage_hit;
  logic [QUEUES-1:0]      queue_take;
  logic [QUEUES-1:0]      fill_hit;
  logic [QUEUES-1:0]      operation_hit;
  logic [QUEUES-1:0]      reclaim_hit;
  logic [QUEUES-1:0]      drain_hit;
  logic [15:0]            drain_high;
  logic [15:0]            drain_low;

  // Fetch slots
  logic [SLOTS-1:0][1:0]  slot_state;
  logic [SLOTS-1:0][7:0]  slot_queue;
  logic [SLOTS-1:0][5:0]  slot_before;
  logic [SLOTS-1:0][5:0]  slot_before_next;
  logic [SLOTS-1:0]       slot_newest;
  logic [SLOTS-1:0]       slot_first;
  logic [QUEUES-1:0]      fence_live;
  logic [QUEUES-1:0]      fence_phase;
  logic                   fence_phase_last;
  logic                   fence_turn;
  logic [SLOTS-1:0]       slot_reserve;
  logic [SLOTS-1:0][14:0] slot_start;
  logic [SLOTS-1:0][2:0]  slot_count;
  logic [SLOTS-1:0]       slot_fill_request;
  logic [SLOTS-1:0]       slot_write;
  logic [SLOTS-1:0]       slot_free;

  // Fetch response
  logic       response_valid;
  logic [5:0] response_tag;
  logic [7:0] response_queue;
  logic [5:0] response_before;
  logic       response_stage;
  logic       response_fill;

  // State cycle
  logic             frame_word;
  logic             frame_enabled;
  logic             frame_draining;
  logic [2:0]       lookup_count;
  logic [1:0]       lookup_position;
  logic             lookup_active;
  logic [7:0]       config_queue;
  logic             share_blocked;
  logic [SLOTS-1:0] stage_match;
  logic [SLOTS-1:0] next_match;
  logic             next_found;
  logic             take;
  logic [2:0]       frame_reason;
  logic             frame_fill;
  logic             control_write;
  logic             queue_table_word;
  logic             enable_queue;
  logic             disable_queue;
  logic [3:0]       lane_read;

  // Window and idle period
  logic [12:0] window_length;
  logic [12:0] window_count;
  logic        window_end;
  logic [7:0]  period_count;
  logic        period_end;

  // Fill
  logic [SLOTS-1:0] engine_requests;
  logic [SLOTS-1:0] engine_pick;
  logic [SLOTS-1:0] engine_slot;
  logic             engine_valid;
  logic             engine_ready;
  logic [7:0]       engine_queue;
  logic             engine_next;
  logic             engine_empty;
  logic             engine_refill;
  logic [SLOTS-1:0] engine_retry_slot;
  logic             engine_retry_held;
  logic [7:0]       engine_pick_queue;
  logic [7:0]       engine_slot_queue;
  logic [7:0]       engine_retry_queue;
  logic             engine_filled;
  logic             engine_retry;
  logic [SLOTS-1:0] engine_check;
  logic             engine_check_valid;
  logic             engine_drop;
  logic             return_fill;
  logic             fill_decide;
  logic [SLOTS-1:0] fill_onehot;
  logic [7:0]       fill_queue_next;
  logic [2:0]       next_count;
  logic [14:0]      next_start;
  logic [2:0]       engine_count;
  logic [14:0]      engine_start;
  logic             fill_valid;
  logic [SLOTS-1:0] fill_select;
  logic [7:0]       fill_queue;
  logic [2:0]       fill_count;
  logic [14:0]      fill_start;

  // Issue lookup
  logic [7:0]       issue_queue;
  logic             issue_filled;
  logic [SLOTS-1:0] operation_match;
  logic [SLOTS-1:0] oldest_match;
  logic [14:0]      oldest_start;

  // Reclaim
  logic [5:0] reclaim_slot;
  logic [5:0] sweep_slot;
  logic [7:0] sweep_queue;
  logic [5:0] sweep_next;
  logic [7:0] sweep_next_queue;
  logic       sweep_written;
  logic [5:0] spare_slot;
  logic [7:0] spare_queue;
  logic       spare_valid;
  logic [5:0] spare_ahead;
  logic [2:0] spare_count;
  logic [DEMAND_WIDTH-1:0] spare_demand;
  logic       spare_idle;
  logic       spare_rise;
  logic       spare_result;
  logic       spare_written;
  logic       reclaim_written;
  logic       queue_state_all;
  logic [3:0] idle_periods_last;
  logic       reclaim_candidate;
  logic [8:0] reclaim_held;
  logic       reclaim_spare;
  logic       reclaim_advance;
  logic       reclaim_wanted;
  logic       reclaim_commit;
  logic [5:0] reclaim_before;
  logic       reclaim_pending;
  logic [7:0] reclaim_pending_queue;

  // Command pipeline
  logic [7:0]              stage5_queue;
  logic [5:0]              stage5_function;
  logic                    stage5_hit;
  logic                    stage5_miss;
  logic                    stage5_deliver;
  logic [2:0]              stage5_reason;
  logic [7:0]              stage5_wb_tag;
  logic [1:0]              stage5_position;
  logic                    stage5_enable;
  logic [7:0]              stage6_queue;
  logic [5:0]              stage6_function;
  logic                    stage6_hit;
  logic                    stage6_miss;
  logic                    stage6_deliver;
  logic [2:0]              stage6_reason;
  logic [7:0]              stage6_wb_tag;
  logic [1:0]              stage6_position;
  descriptor_entry_t [3:0] lane_data;
  descriptor_entry_t       pair_low;
  descriptor_entry_t       pair_high;
  frame_payload_t          frame;
  command_t                command;
  logic [15:0]             ring_index;

  // Capture the response tag
  always_ff @(posedge clk) begin
    response_valid <= host_fetch_rsp_valid;
    response_tag <= host_fetch_rsp_tag;
  end

  // Flag each queue
  // A queue holds its cached descriptors plus four for each line ahead. It
  // is short when it holds a line or more below its demand, so it runs dry
  // within the window unless a line comes soon.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic [8:0] held;
      // verilator lint_off UNUSEDSIGNAL
      logic [9:0] spare;
      // verilator lint_on UNUSEDSIGNAL
      held = {1'b0, lines_ahead[q], 2'd0} + 9'(cached_count[q]);
      queue_empty[q] = cached_count[q] == 3'd0;
      queue_active[q] = queue_enabled[q] && !queue_draining[q];
      queue_first[q] = queue_empty[q] && lines_ahead[q] == 6'd0;
      spare = 10'(demand[q]) - {1'b0, held};
      queue_prefetch[q] = !queue_idle[q] && lines_ahead[q] < 6'(LINE_LIMIT) && !spare[9];
      queue_short[q] = !spare[9] && spare[8:2] != 7'd0;
    end
  end

  // Keep the parity of the edges
  // Every unit keeps its own copy, which toggles from its own output, so
  // synthesis cannot merge the copies into one net with a wide fanout.
  always_ff @(posedge clk) begin
    if (rst) begin
      edge_even <= 1'b0;
    end else begin
      edge_even <= walk_active ? walk_last : !edge_even;
    end
  end

  // Decode the pipeline queue
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      stage_hit[q] = stage4_queue_high[q / 16] && stage4_queue_low[q % 16];
    end
  end

  // Look up the pipeline queue
  assign request = config_payload_t'(stage4_payload);
  assign frame_word = stage4_valid && stage4_kind == KIND_FRAME;

  always_comb begin
    frame_enabled = 1'b0;
    frame_draining = 1'b0;
    lookup_count = '0;
    lookup_position = '0;
    for (int q = 0; q < QUEUES; q++) begin
      frame_enabled = frame_enabled | (queue_enabled[q] && stage_hit[q]);
      frame_draining = frame_draining | (queue_draining[q] && stage_hit[q]);
      lookup_count = lookup_count | (cached_count[q] & {3{stage_hit[q]}});
      lookup_position = lookup_position | (read_position[q] & {2{stage_hit[q]}});
    end
  end

  assign lookup_active = frame_enabled && !frame_draining;
  assign share_blocked = over_share[stage4_function];

  // Look up the queue of a configuration word a cycle early
  // Only a drain that ends in the cycle before the word's state cycle can
  // change the state in between, because words are two cycles apart.
  assign request3 = config_payload_t'(stage3_payload);
  assign config_queue = request3.index[7:0];

  always_ff @(posedge clk) begin
    lookup_enabled <= queue_bit(queue_enabled, config_queue);
    lookup_draining <= queue_bit(queue_draining, config_queue) && !(drain_done && drain_done_queue == config_queue);
  end

  // Match the slots of the pipeline queue
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      stage_match[s] = slot_queue[s] == stage4_queue;
      next_match[s] = stage_match[s] && slot_state[s] == SLOT_STAGED && slot_before[s] == 6'd0;
    end
  end

  assign next_found = |next_match;

  // Decide the frame
  assign take = stage4_queued && lookup_active && !share_blocked && lookup_count != 3'd0;

  // Decide the frame in each queue
  // A queue's own state gives the same answer as the lookup, and the queue
  // of a frame always belongs to the frame's function, so the update of each
  // queue waits for no 256-way read.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_take[q] = stage4_queued && stage_hit[q] && queue_active[q] && !over_share[q / 4] && !queue_empty[q];
    end
  end

  always_comb begin
    if (stage4_miss_discard) begin
      frame_reason = REASON_FILTER_MISS;
    end else if (!lookup_active) begin
      frame_reason = REASON_QUEUE_OFF;
    end else if (share_blocked) begin
      frame_reason = REASON_OVER_SHARE;
    end else if (lookup_count == 3'd0) begin
      frame_reason = REASON_NO_DESCRIPTOR;
    end else begin
      frame_reason = REASON_NONE;
    end
  end

  assign frame_fill = stage4_queued && lookup_active && next_found && (lookup_count == 3'd0 || (take && lookup_count == 3'd1));

  assign deliver = take;
  assign deliver_function = stage4_function;
  assign discard = frame_word && !take;
  assign count_no_descriptor = frame_word && frame_reason == REASON_NO_DESCRIPTOR;
  assign count_queue_off = frame_word && frame_reason == REASON_QUEUE_OFF;
  assign count_over_share = frame_word && frame_reason == REASON_OVER_SHARE;

  // Decide a queue control write
  assign control_write = stage4_valid && stage4_kind == KIND_WRITE && queue_access(stage4_kind, request.register_table, request.index, request.field, FIELD_CONTROL);
  assign queue_table_word = stage4_valid && stage4_kind != KIND_FRAME && request.register_table == TABLE_QUEUE;

  always_comb begin
    control_status = STATUS_DONE;
    enable_queue = 1'b0;
    disable_queue = 1'b0;
    if (lookup_draining) begin
      control_status = STATUS_REFUSED;
    end else if (request.data[0]) begin
      enable_queue = control_write && !lookup_enabled;
    end else if (lookup_enabled) begin
      if (drain_full) begin
        control_status = STATUS_BUSY;
      end else begin
        disable_queue = control_write;
      end
    end
  end

  assign drain_start = disable_queue;

  // Fence each enabled queue against older doorbells
  // A fence is passed within 40 doorbells of its enable. Its flag is
  // cleared once the phase, bit 6 of the doorbell count, has turned twice
  // since the enable, 64 to 128 doorbells later, long before the nine-bit
  // numbers that the ring manager compares can wrap.
  always_ff @(posedge clk) begin
    if (rst) begin
      fence_phase_last <= 1'b0;
    end else begin
      fence_phase_last <= doorbell_phase;
    end
  end

  assign fence_turn = doorbell_phase != fence_phase_last;

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst || doorbell_fifo_clear) begin
        fence_live[q] <= 1'b0;
      end else if (enable_queue && stage_hit[q]) begin
        fence_live[q] <= 1'b1;
      end else if (fence_turn && fence_phase[q] == doorbell_phase) begin
        fence_live[q] <= 1'b0;
      end
      if (enable_queue && stage_hit[q]) begin
        fence_phase[q] <= doorbell_phase;
      end
    end
  end

  // Read the descriptor lane
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_read[k] = take && lookup_position == 2'(k);
    end
  end

  // Count the demand window
  // The window runs REQUEST_WAIT cycles past DEMAND_WINDOW, the mean wait
  // from qualifying for a prefetch to the request, which the register leaves
  // out.
  assign window_length = 13'(demand_window) + 13'(REQUEST_WAIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_count <= '0;
      window_end <= 1'b0;
    end else begin
      window_end <= window_count + 13'd1 >= window_length;
      if (window_count + 13'd1 >= window_length) begin
        window_count <= '0;
      end else begin
        window_count <= window_count + 13'd1;
      end
    end
  end

  // Count the idle periods
  always_ff @(posedge clk) begin
    if (rst) begin
      period_count <= '0;
      period_end <= 1'b0;
    end else begin
      period_count <= period_count + 8'd1;
      period_end <= period_count == 8'hff;
    end
  end

  // Decode the queues that change
  assign fill_hit = queue_decode(fill_queue);
  assign operation_hit = queue_decode(operation_queue);
  assign reclaim_hit = queue_decode(reclaim_pending_queue);

  // Decode the queue of the drain probe
  // The probe queue changes only at even edges and a drain ends only at an
  // even edge, so the decode is registered at the odd edge before.
  always_ff @(posedge clk) begin
    drain_high <= 16'd1 << drain_done_queue[7:4];
    drain_low <= 16'd1 << drain_done_queue[3:0];
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      drain_hit[q] = drain_high[q / 16] && drain_low[q % 16];
    end
  end

  // Update the queue enables
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst) begin
        queue_enabled[q] <= 1'b0;
        queue_draining[q] <= 1'b0;
      end else if ((enable_queue || disable_queue) && stage_hit[q]) begin
        queue_enabled[q] <= enable_queue;
        queue_draining[q] <= disable_queue;
      end else if (drain_done && drain_hit[q]) begin
        queue_draining[q] <= 1'b0;
      end
    end
  end

  // Update the cached line
  // Frames and control writes change a queue at odd edges and fills at even
  // edges, so one edge never carries both.
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst) begin
        cached_count[q] <= '0;
        read_position[q] <= '0;
      end else if (queue_take[q]) begin
        cached_count[q] <= cached_count[q] - 3'd1;
        read_position[q] <= read_position[q] + 2'd1;
      end else if ((enable_queue || disable_queue) && stage_hit[q]) begin
        cached_count[q] <= '0;
        read_position[q] <= '0;
      end else if (fill_valid && fill_hit[q]) begin
        cached_count[q] <= fill_count;
        read_position[q] <= fill_start[1:0];
      end
    end
  end

  // Count the lines ahead
  // Both neighbours of the count are formed ahead of the late pointer
  // write, which then only selects one.
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      logic       up;
      logic       down;
      logic [AHEAD_WIDTH-1:0] ahead_up;
      logic [AHEAD_WIDTH-1:0] ahead_down;
      up = allocate && operation_hit[q];
      down = (fill_valid && fill_hit[q]) || (reclaim_pending && reclaim_hit[q]);
      ahead_up = ahead_count[q] + 1'b1;
      ahead_down = ahead_count[q] - 1'b1;
      if (rst || ((enable_queue || disable_queue) && stage_hit[q])) begin
        ahead_count[q] <= '0;
      end else if (up && !down) begin
        ahead_count[q] <= ahead_up;
      end else if (down && !up) begin
        ahead_count[q] <= ahead_down;
      end
    end
  end

  // Widen the counts for the ports
  // Each line ahead holds a slot, so the count never exceeds SLOTS and is
  // kept only as wide as that needs.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      lines_ahead[q] = 6'(ahead_count[q]);
    end
  end

  // Count the frames of the window
  // Demand beyond DEMAND_LIMIT allows no further line, so the count stops
  // there. A frame at the window's last edge counts in that window.
  //
  // A count of exactly one frame above the demand in use takes effect only
  // in the third window in a row, so rounding does not qualify many queues
  // at one window end. The frame that reaches that count sets a flag and the
  // next clears it, so no queue needs an adder for the compare.
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      logic                    counting;
      logic [DEMAND_WIDTH-1:0] frames_next;
      logic                    above_next;
      logic                    hold;
      counting = stage4_queued && stage_hit[q] && demand_count[q] != DEMAND_WIDTH'(DEMAND_LIMIT);
      frames_next = demand_count[q];
      if (counting) begin
        frames_next = demand_count[q] + DEMAND_WIDTH'(1);
      end
      above_next = counting ? demand_count[q] == demand[q] : count_above[q];
      hold = above_next && !rise_last[q];
      if (rst) begin
        demand_count[q] <= '0;
        demand[q] <= '0;
        count_above[q] <= 1'b0;
        rise_held[q] <= 1'b0;
        rise_last[q] <= 1'b0;
      end else if (window_end) begin
        demand_count[q] <= '0;
        if (!hold) begin
          demand[q] <= frames_next;
        end
        count_above[q] <= 1'b0;
        rise_held[q] <= hold;
        rise_last[q] <= hold && rise_held[q];
      end else begin
        demand_count[q] <= frames_next;
        count_above[q] <= above_next;
      end
    end
  end

  // Age the queues without frames
  // The age counts period ends since the last frame, so a queue turns idle
  // only after IDLE_PERIODS whole periods without one, and the first partial
  // period never counts. The idle flag is registered from the new age, so
  // it lags only a write of IDLE_PERIODS, by one cycle.
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      logic [4:0] age_next;
      age_next = idle_age[q];
      if (period_end && idle_age[q] != 5'd16) begin
        age_next = idle_age[q] + 5'd1;
      end
      if (rst || (stage4_queued && stage_hit[q])) begin
        idle_age[q] <= '0;
        queue_idle[q] <= 1'b0;
      end else begin
        idle_age[q] <= age_next;
        queue_idle[q] <= age_next > {1'b0, idle_periods};
      end
    end
  end

  // Pick a returned line to fill
  // The slot that tries its fill in the cycle of the pick is left out, since
  // its request clears only at the edge that writes its line.
  assign engine_requests = slot_fill_request & ~(engine_slot & {SLOTS{engine_ready}});
  assign engine_pick = SLOTS'(lowest_bit(64'(engine_requests)));

  // Try a slot again after a frame took its turn
  // A frame's fill goes first, so a slot whose try was passed over is checked
  // again at the next even edge in place of the new pick. Each fill decided
  // by a frame then delays a returned line by two cycles.
  //
  // The queue of the picked or retried slot is registered with the slot. A
  // slot's queue changes only when it is allocated, and a slot with a fill
  // request is staged, so the registered queue is the slot's own whenever
  // the slot is still staged at the check or the fill. A slot that is no
  // longer staged is neither ready nor filled, whatever queue it shows.
  assign engine_retry = engine_retry_held && !engine_filled;
  assign engine_check = engine_retry ? engine_retry_slot : engine_slot;
  assign engine_check_valid = engine_retry || engine_valid;
  assign engine_queue = engine_retry ? engine_retry_queue : engine_slot_queue;

  always_comb begin
    engine_next = 1'b0;
    engine_pick_queue = '0;
    for (int s = 0; s < SLOTS; s++) begin
      engine_next = engine_next | (engine_check[s] && slot_state[s] == SLOT_STAGED && slot_before[s] == 6'd0);
      engine_pick_queue = engine_pick_queue | (slot_queue[s] & {8{engine_pick[s]}});
    end
  end

  assign engine_empty = queue_bit(queue_empty, engine_queue);
  assign engine_refill = fill_valid && fill_queue == engine_queue;
  assign engine_drop = engine_check_valid && !(engine_next && engine_empty) && !engine_refill;

  // Check the pick at even edges, decide the fill at odd edges
  // A fill written at the even edge of the check may be the one that makes
  // the picked queue non-empty, so that pick waits for another round.
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_valid <= 1'b0;
      engine_ready <= 1'b0;
      engine_slot <= '0;
      engine_retry_slot <= '0;
      engine_retry_held <= 1'b0;
      engine_filled <= 1'b0;
    end else if (edge_even) begin
      engine_valid <= engine_check_valid;
      engine_slot <= engine_check;
      engine_ready <= engine_check_valid && engine_next && engine_empty && !engine_refill;
      engine_retry_slot <= '0;
      engine_retry_held <= 1'b0;
    end else begin
      engine_valid <= engine_pick != '0;
      engine_slot <= engine_pick;
      engine_ready <= 1'b0;
      engine_retry_slot <= engine_slot & {SLOTS{engine_ready}};
      engine_retry_held <= engine_ready;
      engine_filled <= return_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_even) begin
      engine_slot_queue <= engine_queue;
    end else begin
      engine_slot_queue <= engine_pick_queue;
      engine_retry_queue <= engine_slot_queue;
    end
  end

  assign return_fill = engine_ready && !frame_fill && !queue_table_word && engine_next;
  assign fill_decide = frame_fill || return_fill;
  assign fill_onehot = frame_fill ? next_match : engine_slot;
  assign fill_queue_next = frame_fill ? stage4_queue : engine_queue;

  always_comb begin
    next_count = '0;
    next_start = '0;
    engine_count = '0;
    engine_start = '0;
    for (int s = 0; s < SLOTS; s++) begin
      next_count = next_count | (slot_count[s] & {3{next_match[s]}});
      next_start = next_start | (slot_start[s] & {15{next_match[s]}});
      engine_count = engine_count | (slot_count[s] & {3{engine_slot[s]}});
      engine_start = engine_start | (slot_start[s] & {15{engine_slot[s]}});
    end
  end

  // Register the fill
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_decide;
    end
  end

  always_ff @(posedge clk) begin
    fill_select <= fill_onehot;
    fill_queue <= fill_queue_next;
    fill_count <= frame_fill ? next_count : engine_count;
    fill_start <= frame_fill ? next_start : engine_start;
  end

  // Look up the queue of the next pointer operation
  // The lookup is registered. At an even edge it takes the queue that the
  // scheduler offers, whether or not the ring manager takes the fetch there,
  // and at an odd edge the queue of a STATUS read at edge 5. The queue
  // itself comes from a flop loaded with the scheduler's next offer or the
  // next word's index, so the lookup waits for no select. A fill of the
  // chosen queue at the choosing edge leaves the head as it was, since the
  // fill moves the oldest line ahead into the cache, but it takes one line
  // off the count ahead. A doorbell needs only the enable of its queue,
  // which has its own lookup.
  always_ff @(posedge clk) begin
    issue_queue <= edge_even ? config_queue : fetch_queue_next;
  end

  assign issue_filled = fill_valid && fill_queue == issue_queue;

  always_comb begin
    oldest_start = '0;
    for (int s = 0; s < SLOTS; s++) begin
      operation_match[s] = slot_queue[s] == operation_queue;
      oldest_match[s] = slot_queue[s] == issue_queue && (slot_state[s] == SLOT_OUTSTANDING || slot_state[s] == SLOT_STAGED) && slot_before[s] == 6'd0;
      oldest_start = oldest_start | (slot_start[s] & {15{oldest_match[s]}});
    end
  end

  always_ff @(posedge clk) begin
    issue_count <= cached_count[issue_queue];
    issue_ahead <= lines_ahead[issue_queue] - 6'(issue_filled);
    issue_first <= queue_first[issue_queue];
    issue_prefetch <= queue_prefetch[issue_queue];
    issue_active <= queue_active[issue_queue];
    issue_idle <= queue_idle[issue_queue];
    issue_oldest_valid <= |oldest_match;
    issue_oldest_start <= oldest_start;
    doorbell_active <= queue_bit(queue_active, doorbell_queue);
    doorbell_fenced <= queue_bit(fence_live, doorbell_queue);
  end

  // Find a free slot
  // A slot whose fill is being written counts as free, since it is free at
  // the edge that registers the count.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_free[s] = slot_state[s] == SLOT_FREE || (fill_valid && fill_select[s]);
    end
  end

  // Keep one slot for fetches of queues that have nothing
  // The slot is counted among the free slots and the slots of such fetches
  // still under way, so a prefetch waits only while prefetched lines hold
  // SLOTS - 1 slots, however many queues have just run dry. The slot is kept
  // only while such a queue waits for its fetch. Otherwise prefetches may
  // take it, since at the peaks of steady traffic it is the one slot left.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_reserve[s] = slot_free[s] || (slot_first[s] && slot_state[s] != SLOT_FREE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= '0;
      prefetch_room <= 1'b0;
    end else begin
      free_count <= count_ones(64'(slot_free));
      prefetch_room <= slot_free != '0 && (count_ones(64'(slot_reserve)) > 7'd1 || !first_fetch_waiting);
    end
    free_slot <= encode_onehot(lowest_bit(64'(slot_free)));
  end

  // Reclaim when a fetch is held back only by the slot count
  assign reclaim_wanted = (first_fetch_waiting && free_count == 7'd0) || (prefetch_waiting && !prefetch_room);

  // Sweep the slots for the newest staged line of a spare queue
  // The sweep is three stages deep, and the stages move together. The
  // first holds the next slot and the queue it held when the sweep reached
  // it, and reads that queue's state. The second compares the registered
  // state, and the third holds the slot under check with the registered
  // result. The candidate is checked again in the cycle of the pointer read,
  // so the rule holds at the moment of reclaim even though the sweep is
  // slow. A line waiting for the fill engine or being filled is never taken,
  // so a fill wins over a reclaim.
  assign sweep_next = sweep_slot == 6'(SLOTS - 1) ? 6'd0 : sweep_slot + 6'd1;

  always_comb begin
    reclaim_start = '0;
    reclaim_before = '0;
    reclaim_candidate = 1'b0;
    sweep_next_queue = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (reclaim_slot == 6'(s)) begin
        reclaim_start = slot_start[s];
        reclaim_before = slot_before[s];
        reclaim_candidate = slot_state[s] == SLOT_STAGED && slot_newest[s] && !slot_fill_request[s] && !(fill_valid && fill_select[s]) && slot_queue[s] == reclaim_queue;
      end
      if (sweep_next == 6'(s)) begin
        sweep_next_queue = slot_queue[s];
      end
    end
  end

  // Check the candidate's queue two cycles ahead
  // Its state is read out once rather than compared in every queue. Reclaim
  // reads the last count, one frame above the demand in use while a rise is
  // held back. The registered state stands for the state at the check only
  // if nothing wrote that queue's count, lines ahead, idle flag or demand
  // since the read. Any such write, or a reclaim of the queue, clears the
  // result instead, so the slot is passed over until the sweep comes back.
  // While the stages wait for the pointer port, a write clears them the same
  // way. A write delays a reclaim and never allows a wrong one. An idle
  // period end only turns queues idle, which can only add spare lines, so
  // it needs no clear.
  always_comb begin
    reclaim_held = {1'b0, spare_ahead, 2'd0} + 9'(spare_count);
    spare_result = spare_idle || reclaim_held > 9'(spare_demand) + 9'({2'b10, spare_rise});
  end

  assign queue_state_all = window_end || idle_periods != idle_periods_last;

  assign sweep_written = queue_state_all ||
                         (allocate && operation_queue == sweep_queue) ||
                         (fill_valid && fill_queue == sweep_queue) ||
                         (reclaim_pending && reclaim_pending_queue == sweep_queue) ||
                         (reclaim_commit && reclaim_queue == sweep_queue) ||
                         (stage4_queue == sweep_queue && (stage4_queued || enable_queue || disable_queue));

  assign spare_written = queue_state_all ||
                         (allocate && operation_queue == spare_queue) ||
                         (fill_valid && fill_queue == spare_queue) ||
                         (reclaim_pending && reclaim_pending_queue == spare_queue) ||
                         (reclaim_commit && reclaim_queue == spare_queue) ||
                         (stage4_queue == spare_queue && (stage4_queued || enable_queue || disable_queue));

  assign reclaim_written = queue_state_all ||
                           (allocate && operation_queue == reclaim_queue) ||
                           (fill_valid && fill_queue == reclaim_queue) ||
                           (reclaim_pending && reclaim_pending_queue == reclaim_queue) ||
                           (stage4_queue == reclaim_queue && (stage4_queued || enable_queue || disable_queue));

  assign reclaim_ready = reclaim_candidate && reclaim_spare;
  assign reclaim_commit = reclaim_chosen && reclaim_ready;
  assign reclaim_advance = reclaim_commit || !(reclaim_ready && reclaim_wanted);

  always_ff @(posedge clk) begin
    idle_periods_last <= idle_periods;
    if (reclaim_advance) begin
      spare_ahead <= lines_ahead[sweep_queue];
      spare_count <= cached_count[sweep_queue];
      spare_demand <= demand[sweep_queue];
      spare_idle <= queue_bit(queue_idle, sweep_queue);
      spare_rise <= queue_bit(rise_held, sweep_queue);
    end
    if (rst) begin
      sweep_slot <= 6'd2;
      sweep_queue <= '0;
      spare_slot <= 6'd1;
      spare_queue <= '0;
      spare_valid <= 1'b0;
      reclaim_slot <= '0;
      reclaim_queue <= '0;
      reclaim_spare <= 1'b0;
      reclaim_request <= 1'b0;
    end else begin
      reclaim_request <= reclaim_ready && reclaim_wanted && !reclaim_commit;
      if (reclaim_advance) begin
        sweep_slot <= sweep_next;
        sweep_queue <= sweep_next_queue;
        spare_slot <= sweep_slot;
        spare_queue <= sweep_queue;
        spare_valid <= !sweep_written;
        reclaim_slot <= spare_slot;
        reclaim_queue <= spare_queue;
        reclaim_spare <= spare_valid && !spare_written && spare_result;
      end else begin
        spare_valid <= spare_valid && !spare_written;
        reclaim_spare <= reclaim_spare && !reclaim_written;
      end
    end
  end

  // Take the reclaimed line off the queue at the pointer write
  always_ff @(posedge clk) begin
    if (rst) begin
      reclaim_pending <= 1'b0;
    end else begin
      reclaim_pending <= reclaim_commit;
    end
    reclaim_pending_queue <= reclaim_queue;
  end

  // Look the slot up from the port's tag
  // The slot's queue and place in line are registered with the tag, so the
  // response cycle starts at the queue. The place is taken after a fill of
  // that queue at the same edge, as the slot's own count is.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_before_next[s] = slot_before[s] - 6'(fill_valid && slot_queue[s] == fill_queue);
    end
  end

  always_ff @(posedge clk) begin
    logic [7:0] tag_queue;
    logic [5:0] tag_before;
    tag_queue = '0;
    tag_before = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (host_fetch_rsp_tag == 6'(s)) begin
        tag_queue = slot_queue[s];
        tag_before = slot_before_next[s];
      end
    end
    response_queue <= tag_queue;
    response_before <= tag_before;
  end

  assign response_stage = response_queue == stage4_queue;

  // Ask for a fill when a line returns to an empty queue
  // Only the next line of a queue with nothing cached needs the fill engine.
  // Any other line is filled by the frame that takes the last descriptor
  // before it, and a frame that takes it in the cycle of the return counts
  // as emptying the queue.
  assign response_fill = response_before == 6'd0 && (queue_bit(queue_empty, response_queue) || (take && lookup_count == 3'd1 && response_stage));

  // Update the fetch slots
  // A filled slot is freed at the edge that writes its line into the cache,
  // one cycle after the fill is decided, so the slot and the cached count
  // change together for the lookups of the ring manager.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_write[s] = response_valid && response_tag == 6'(s) && slot_state[s] == SLOT_OUTSTANDING;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      logic returned;
      logic dropped;
      logic allocated;
      returned = response_valid && response_tag == 6'(s);
      dropped = disable_queue && stage_match[s];
      allocated = allocate && free_slot == 6'(s);

      if (rst) begin
        slot_state[s] <= SLOT_FREE;
        slot_fill_request[s] <= 1'b0;
      end else begin
        case (slot_state[s])
          SLOT_FREE: begin
            if (allocated) begin
              slot_state[s] <= SLOT_OUTSTANDING;
            end
          end
          SLOT_OUTSTANDING: begin
            if (returned) begin
              slot_state[s] <= dropped ? SLOT_FREE : SLOT_STAGED;
              slot_fill_request[s] <= !dropped && response_fill;
            end else if (dropped) begin
              slot_state[s] <= SLOT_DROPPING;
            end
          end
          SLOT_STAGED: begin
            if ((fill_valid && fill_select[s]) || (reclaim_commit && reclaim_slot == 6'(s)) || dropped) begin
              slot_state[s] <= SLOT_FREE;
              slot_fill_request[s] <= 1'b0;
            end else if (edge_even && engine_drop && engine_check[s]) begin
              slot_fill_request[s] <= 1'b0;
            end
          end
          default: begin
            if (returned) begin
              slot_state[s] <= SLOT_FREE;
            end
          end
        endcase
      end

      // Record a new fetch
      if (allocated) begin
        slot_first[s] <= issue_first;
        slot_queue[s] <= operation_queue;
        slot_start[s] <= allocate_start;
        slot_count[s] <= allocate_count;
        slot_before[s] <= issue_ahead;
      end else begin
        slot_before[s] <= slot_before_next[s];
      end

      // Keep the newest line of each queue
      if (allocated) begin
        slot_newest[s] <= 1'b1;
      end else if (allocate && operation_match[s]) begin
        slot_newest[s] <= 1'b0;
      end else if (reclaim_commit && slot_queue[s] == reclaim_queue && slot_before[s] == reclaim_before - 6'd1) begin
        slot_newest[s] <= 1'b1;
      end
    end
  end

  // Report slots that still hold a draining queue
  always_ff @(posedge clk) begin
    logic busy;
    busy = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      busy = busy | (slot_queue[s] == drain_probe_queue && (slot_state[s] == SLOT_OUTSTANDING || slot_state[s] == SLOT_DROPPING));
    end
    drain_probe_busy <= busy;
  end

  // Descriptor lanes
  rxq_desc_lane #(.SLOTS(SLOTS)) u_lane0 (
    .clk(clk),
    .scan_en(scan_en),
    .fetch_data(fetch_lines[0]),
    .slot_write(slot_write),
    .fill_write(fill_valid),
    .fill_select(fill_select),
    .fill_queue(fill_queue),
    .fill_line_index(fill_start[14:2]),
    .read_enable(lane_read[0]),
    .read_queue(stage4_queue),
    .read_data(lane_data[0])
  );

  rxq_desc_lane #(.SLOTS(SLOTS)) u_lane1 (
    .clk(clk),
    .scan_en(scan_en),
    .fetch_data(fetch_lines[1]),
    .slot_write(slot_write),
    .fill_write(fill_valid),
    .fill_select(fill_select),
    .fill_queue(fill_queue),
    .fill_line_index(fill_start[14:2]),
    .read_enable(lane_read[1]),
    .read_queue(stage4_queue),
    .read_data(lane_data[1])
  );

  rxq_desc_lane #(.SLOTS(SLOTS)) u_lane2 (
    .clk(clk),
    .scan_en(scan_en),
    .fetch_data(fetch_lines[2]),
    .slot_write(slot_write),
    .fill_write(fill_valid),
    .fill_select(fill_select),
    .fill_queue(fill_queue),
    .fill_line_index(fill_start[14:2]),
    .read_enable(lane_read[2]),
    .read_queue(stage4_queue),
    .read_data(lane_data[2])
  );

  rxq_desc_lane #(.SLOTS(SLOTS)) u_lane3 (
    .clk(clk),
    .scan_en(scan_en),
    .fetch_data(fetch_lines[3]),
    .slot_write(slot_write),
    .fill_write(fill_valid),
    .fill_select(fill_select),
    .fill_queue(fill_queue),
    .fill_line_index(fill_start[14:2]),
    .read_enable(lane_read[3]),
    .read_queue(stage4_queue),
    .read_data(lane_data[3])
  );

  // Register the state cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
    stage5_kind <= stage4_kind;
    stage5_payload <= stage4_payload;
    stage5_queue <= stage4_queue;
    stage5_function <= stage4_function;
    stage5_hit <= stage4_hit;
    stage5_miss <= stage4_miss_discard;
    stage5_deliver <= take;
    stage5_reason <= frame_reason;
    stage5_wb_tag <= completion_tail;
    stage5_position <= lookup_position;
    stage5_enable <= enable_queue;
  end

  // Register the lane pairs
  always_ff @(posedge clk) begin
    if (rst) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
    stage6_kind <= stage5_kind;
    stage6_payload <= stage5_payload;
    stage6_queue <= stage5_queue;
    stage6_function <= stage5_function;
    stage6_hit <= stage5_hit;
    stage6_miss <= stage5_miss;
    stage6_deliver <= stage5_deliver;
    stage6_reason <= stage5_reason;
    stage6_wb_tag <= stage5_wb_tag;
    stage6_position <= stage5_position;
    stage6_enable <= stage5_enable;
    pair_low <= stage5_position[0] ? lane_data[1] : lane_data[0];
    pair_high <= stage5_position[0] ? lane_data[3] : lane_data[2];
  end

  // Build the command
  assign line_entry = stage6_position[1] ? pair_high : pair_low;
  assign frame = frame_payload_t'(stage6_payload);
  assign ring_index = {1'b0, line_entry.line_index, stage6_position};

  always_comb begin
    command = '0;
    command.opcode = stage6_deliver;
    command.reason = stage6_reason;
    command.length = frame.length;
    command.handle = frame.handle;
    command.vlan_present = frame.vlan_present;
    command.vlan_id = frame.vlan_present ? frame.vlan_id : 12'd0;
    if (!stage6_miss) begin
      command.function_number = stage6_function;
      command.queue_number = stage6_queue;
    end
    if (stage6_deliver) begin
      command.wb_tag = stage6_wb_tag;
      command.ring_index = ring_index;
      command.flags = line_entry.descriptor.flags;
      command.buffer_address = line_entry.descriptor.buffer_address;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_cmd_valid <= 1'b0;
    end else begin
      host_cmd_valid <= stage6_valid && stage6_kind == KIND_FRAME;
    end
    host_cmd_data <= command;
  end

  // Write the completion entry
  assign completion_write = stage6_valid && stage6_kind == KIND_FRAME && stage6_deliver;
  assign completion_number = stage6_wb_tag;

  always_comb begin
    completion_data = '0;
    completion_data.queue_number = stage6_queue;
    completion_data.ring_index = ring_index;
    completion_data.body.flags = line_entry.descriptor.flags;
    completion_data.body.function_number = stage6_function;
    completion_data.body.filter_hit = stage6_hit;
    completion_data.body.vlan_present = frame.vlan_present;
    completion_data.body.vlan_id = frame.vlan_id;
    completion_data.body.length = frame.length;
    completion_data.body.handle = frame.handle;
    completion_data.body.rss_hash = frame.rss_hash;
  end

endmodule
