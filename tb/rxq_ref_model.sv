// Receive queue reference model

`timescale 1ns / 1ps

module rxq_ref_model
  import rxq_tb_pkg::*;
#(
  parameter int FETCH_SLOTS = 32
) (
  input logic core_clk,
  input logic core_rst_n,
  input logic meta_valid,
  input logic meta_ready,
  input logic [127:0] meta_data,
  input logic rsp_valid,
  input logic rsp_ready,
  input logic [63:0] rsp_data,
  input logic host_fetch_req_valid,
  input logic [63:6] host_fetch_req_addr,
  input logic [5:0] host_fetch_req_tag,
  input logic host_fetch_req_credit,
  input logic host_fetch_rsp_valid,
  input logic [5:0] host_fetch_rsp_tag,
  input logic host_cmd_valid,
  input logic [159:0] host_cmd_data,
  input logic host_cmd_credit,
  input logic host_ack_valid,
  input logic [7:0] host_ack_tag,
  input logic host_wb_valid,
  input logic [63:6] host_wb_addr,
  input logic [3:0] host_wb_mask,
  input logic [511:0] host_wb_data,
  input logic host_wb_credit,
  input logic pcie_clk,
  input logic pcie_rst_n,
  input logic db_valid,
  input logic db_ready,
  input logic [45:0] db_data
);

  typedef struct packed {
    logic hit;
    logic miss_discard;
    logic queue_open;
    logic [5:0] function_number;
    logic [7:0] queue;
  } route_t;

  typedef struct packed {
    longint accept_cycle;
    longint word_number;
    frame_word_t word;
    route_t route_new;
    route_t route_old;
  } pending_frame_t;

  typedef struct packed {
    logic [7:0] tag;
    logic [7:0] queue;
    logic [5:0] function_number;
    logic [15:0] ring_index;
    logic [63:0] base;
    longint word_number;
    longint command_cycle;
    completion_t completion;
  } entry_t;

  typedef struct packed {
    longint order_number;
    response_t response;
    logic [31:0] mask;
    logic drain;
    logic [7:0] drain_queue;
    logic commit;
    logic enable;
    logic [7:0] enable_queue;
    logic [15:0] spread;
  } expected_t;

  typedef struct packed {
    logic [11:0] index;
    logic [31:0] key_low;
    logic [31:0] key_high;
    logic [31:0] action;
    logic [7:0] tag;
  } old_entry_t;

  // Reset tracking
  longint cycle = 0;
  logic reset_seen = 1'b0;
  int reset_low_cycles = 0;
  longint reset_start = 0;
  longint since_release = 0;
  logic previous_meta_ready = 1'b0;

  // Errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // Global registers
  logic [31:0] miss_control = 32'h0;
  logic [31:0] demand_window = 32'(8 * (FETCH_SLOTS - 4));
  logic [31:0] idle_periods = 32'd8;
  logic [31:0] merge_limit = 32'd16;
  longint counter [8:15] = '{default: 0};

  // Filter
  logic [31:0] key_low [1024] = '{default: '0};
  logic [31:0] key_high [1024] = '{default: '0};
  logic [31:0] action [1024] = '{default: '0};
  logic [31:0] staged_key_low = '0;
  logic [31:0] staged_key_high = '0;
  logic [31:0] staged_action = '0;
  old_entry_t commits_in_flight[$];

  // Queues
  logic queue_enabled [256] = '{default: 1'b0};
  logic queue_draining [256] = '{default: 1'b0};
  logic [63:0] queue_base [256] = '{default: '0};
  logic [3:0] queue_size [256] = '{default: '0};
  int unsigned queue_head [256] = '{default: 0};
  int unsigned queue_tail [256] = '{default: 0};
  int queue_fetches [256] = '{default: 0};
  int drains_active = 0;
  longint answered_disable_sequence = 0;

  // Doorbells against enables and disables
  // A doorbell taken while its queue was open may still reach the block after a later disable,
  // and one taken from a cycle before an enable up to its response may act on the new ring or
  // not, so a read of bad_doorbells may count each such doorbell or not. Doorbells are applied
  // at the second core edge after the port takes them, so one taken less than a cycle before
  // the edge that accepts an enable counts as taken after it.
  localparam int DOORBELL_SETTLE = 400;

  typedef struct {
    realtime taken_at;
    doorbell_t doorbell;
    logic counted;
  } taken_doorbell_t;

  taken_doorbell_t doorbells_taken[$];
  realtime previous_core_edge = 0;
  longint open_doorbells [256][$];
  longint undecided_doorbells[$];
  logic enable_pending [256] = '{default: 1'b0};

  // Fill after a response to an empty queue
  // Keep the accept cycles of the frames since the queue's last delivery that found it empty (a
  // reason 1 discard, or the delivery of a line's last lane), and the latest fetch responses with
  // whether each was the queue's only fetch outstanding.
  localparam int STREAK_DEPTH = 16;
  localparam int RESPONSE_DEPTH = 4;
  localparam int FILL_DELAY = 8;
  longint streak_accept [256][STREAK_DEPTH];
  int streak_count [256] = '{default: 0};
  longint response_cycle [256][RESPONSE_DEPTH];
  logic response_only [256][RESPONSE_DEPTH];
  int response_count [256] = '{default: 0};
  int fill_checks = 0;

  // Frames that reached each queue, for the demand it may count
  localparam int FRAME_DEPTH = 256;
  longint queue_frame_cycle [256][FRAME_DEPTH];
  int queue_frame_count [256] = '{default: 0};

  // Work that can go ahead of a fill
  // A frame that decides a fill, another returned line and a queue register word in its state
  // cycle each delay a returned line's fill by two cycles. Keep the cycles at which each can
  // claim the fill's edge: the state cycle of a frame that may take its queue's last cached
  // descriptor or finds the queue empty, the return of a line, and the state cycle of a queue word.
  typedef struct packed {
    longint at;
    logic [7:0] queue;
  } competitor_t;

  localparam int PARTIAL_DEPTH = 8;
  localparam int TAIL_DEPTH = 8;
  competitor_t fill_competitors[$];
  int partial_end [256][PARTIAL_DEPTH];
  int partial_count [256] = '{default: 0};
  int unsigned tail_seen [256][TAIL_DEPTH];
  longint tail_seen_cycle [256][TAIL_DEPTH];
  int tail_count [256] = '{default: 0};

  // Write-back timing
  // A line that nothing lets the block hold must leave within RELEASE_SLACK cycles, plus one for
  // an entry written as the line became ready, of the moment that its last entry, its turn and a
  // credit are all there. The slack covers the release's read-ahead of one entry per free edge.
  localparam int RELEASE_SLACK = 8;
  longint previous_wb_cycle = 0;
  longint wb_credit_empty_cycle = 0;
  int closed_lines = 0;
  int held_lines = 0;
  int max_closed_wait = 0;
  int max_held_excess = -1000;

  // Ring configuration writes
  // A base or size write to a queue, taken or refused, owns the odd edge of the ring
  // configuration macro at its edge 5. That edge otherwise reads the line address of the next
  // write-back line, so each such write while a line waits for its address delays it by two
  // cycles. Keep the edges that these writes claim.
  longint ring_write_edges[$];
  int lines_behind_ring_writes = 0;

  // Functions
  logic [3:0] weight [64] = '{default: 4'd4};

  // Frames, entries and fetches in flight
  pending_frame_t pending_frames[$];
  entry_t entries[$];
  logic tag_outstanding [256] = '{default: 1'b0};
  logic tag_acked [256] = '{default: 1'b0};
  longint tag_ack_cycle [256] = '{default: 0};
  logic fetch_outstanding [64] = '{default: 1'b0};
  logic [7:0] fetch_queue [64] = '{default: '0};
  int held_by_function [64] = '{default: 0};

  // Responses
  expected_t expected_by_tag [logic [7:0]];
  longint inorder_sequences[$];
  longint word_sequence = 0;
  logic [31:0] read_override_value [logic [7:0]];
  logic [31:0] read_override_mask [logic [7:0]];

  // Credits
  int fetch_credits = 0;
  int command_credits = 0;
  int wb_credits = 0;

  // Statistics for the tests
  int frames_accepted = 0;
  int deliveries = 0;
  int discards [8] = '{default: 0};
  int queue_deliveries [256] = '{default: 0};
  int queue_discards [256] = '{default: 0};
  int queue_requests [256] = '{default: 0};
  int responses_seen = 0;
  int wb_lines_seen = 0;
  int wb_entries_seen = 0;
  int full_lines_seen = 0;
  int stray_acks_seen = 0;
  int bad_doorbells_seen = 0;
  int doorbells_undecided = 0;
  int max_latency = 0;
  int max_responses_pending = 0;
  int max_release_wait = 0;
  int released_recent [8] = '{default: 0};
  int fetches_in_flight = 0;
  longint fetch_occupancy_sum = 0;
  longint fetch_occupancy_cycles = 0;
  int fetch_occupancy_max = 0;

  // Event trace of one queue
  int trace_queue = -1;

  initial
    void'($value$plusargs("trace_queue=%d", trace_queue));

  function automatic void trace(int queue, string message);
    if (queue == trace_queue || trace_queue == 256)
      $display("[%0d] queue %0d: %s", cycle, queue, message);
  endfunction

  // Clear the core domain state
  function automatic void core_reset();
    miss_control = 32'h0;
    demand_window = 32'(8 * (FETCH_SLOTS - 4));
    idle_periods = 32'd8;
    merge_limit = 32'd16;
    for (int field = 8; field <= 15; field++)
      counter[field] = 0;
    for (int index = 0; index < 1024; index++) begin
      key_low[index] = '0;
      key_high[index] = '0;
      action[index] = '0;
    end
    staged_key_low = '0;
    staged_key_high = '0;
    staged_action = '0;
    commits_in_flight.delete();
    for (int queue = 0; queue < 256; queue++) begin
      queue_enabled[queue] = 1'b0;
      queue_draining[queue] = 1'b0;
      queue_base[queue] = '0;
      queue_size[queue] = '0;
      queue_head[queue] = 0;
      queue_tail[queue] = 0;
      queue_fetches[queue] = 0;
      tag_outstanding[queue] = 1'b0;
      tag_acked[queue] = 1'b0;
    end
    drains_active = 0;
    answered_disable_sequence = 0;
    doorbells_taken.delete();
    for (int queue = 0; queue < 256; queue++)
      open_doorbells[queue].delete();
    undecided_doorbells.delete();
    enable_pending = '{default: 1'b0};
    streak_count = '{default: 0};
    response_count = '{default: 0};
    partial_count = '{default: 0};
    tail_count = '{default: 0};
    queue_frame_count = '{default: 0};
    fill_competitors.delete();
    previous_wb_cycle = 0;
    wb_credit_empty_cycle = 0;
    ring_write_edges.delete();
    for (int function_number = 0; function_number < 64; function_number++) begin
      weight[function_number] = 4'd4;
      held_by_function[function_number] = 0;
      fetch_outstanding[function_number] = 1'b0;
    end
    pending_frames.delete();
    entries.delete();
    fetches_in_flight = 0;
    expected_by_tag.delete();
    inorder_sequences.delete();
    read_override_value.delete();
    read_override_mask.delete();
    fetch_credits = 0;
    command_credits = 0;
    wb_credits = 0;
  endfunction

  // Core clock monitor
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    for (int i = 7; i > 0; i--)
      released_recent[i] = released_recent[i-1];
    released_recent[0] = 0;
    if (!core_rst_n) begin
      reset_low_cycles++;
      if (reset_low_cycles == 1) begin
        reset_seen = 1'b1;
        reset_start = cycle;
        core_reset();
      end
      if (cycle - reset_start > 3)
        check_quiet($sformatf("%0d cycles into a core reset", reset_low_cycles));
    end else if (reset_seen) begin
      if (reset_low_cycles > 0) begin
        since_release = 0;
        reset_low_cycles = 0;
      end else begin
        since_release++;
      end
      apply_doorbells();
      if (since_release < WALK_CYCLES) begin
        if (cycle - reset_start > 3)
          check_quiet($sformatf("during the initialization walk, %0d cycles after core_rst_n rose", since_release));
        count_credits(1'b0);
        if (host_ack_valid)
          take_ack(host_ack_tag);
      end else begin
        if (meta_ready && previous_meta_ready)
          fail("meta_ready high in two consecutive cycles");
        count_credits(1'b1);
        if (host_ack_valid)
          take_ack(host_ack_tag);
        if (host_fetch_rsp_valid)
          take_fetch_response(host_fetch_rsp_tag);
        if (host_fetch_req_valid)
          take_fetch_request(host_fetch_req_addr, host_fetch_req_tag);
        if (host_wb_valid)
          take_write_back(host_wb_addr, host_wb_mask, host_wb_data);
        if (host_cmd_valid)
          take_command(host_cmd_data);
        if (rsp_valid && rsp_ready)
          take_response(rsp_data);
        if (meta_valid && meta_ready)
          take_word(meta_data);
        fetch_occupancy_sum += fetches_in_flight;
        fetch_occupancy_cycles++;
        if (fetches_in_flight > fetch_occupancy_max)
          fetch_occupancy_max = fetches_in_flight;
      end
    end
    previous_meta_ready <= meta_ready && core_rst_n && reset_seen;
  end

  function automatic void check_quiet(string when);
    if (meta_ready)
      fail($sformatf("meta_ready high %s", when));
    if (rsp_valid)
      fail($sformatf("rsp_valid high %s", when));
    if (host_fetch_req_valid)
      fail($sformatf("host_fetch_req_valid high %s", when));
    if (host_cmd_valid)
      fail($sformatf("host_cmd_valid high %s", when));
    if (host_wb_valid)
      fail($sformatf("host_wb_valid high %s", when));
  endfunction

  // Check credit use
  // Charge a transfer before adding the pulse of the same edge, because a pulse registered at
  // the pin cannot pay for it. No transfer can happen during the walk, and the outputs of its
  // first cycles may still come from before the reset, so only pulses count there.
  function automatic void count_credits(logic transfers);
    if (transfers && host_fetch_req_valid)
      fetch_credits--;
    if (transfers && host_cmd_valid)
      command_credits--;
    if (transfers && host_wb_valid)
      wb_credits--;
    if (wb_credits <= 0)
      wb_credit_empty_cycle = cycle;
    if (fetch_credits < 0)
      fail("fetch request sent without a credit");
    if (command_credits < 0)
      fail("command sent without a credit");
    if (wb_credits < 0)
      fail("write-back line sent without a credit");
    if (host_fetch_req_credit)
      fetch_credits++;
    if (host_cmd_credit)
      command_credits++;
    if (host_wb_credit)
      wb_credits++;
    if (fetch_credits > CREDIT_LIMIT || command_credits > CREDIT_LIMIT || wb_credits > CREDIT_LIMIT)
      fail("the testbench granted more unused credits than a link may hold");
    if (fetch_credits < 0)
      fetch_credits = 0;
    if (command_credits < 0)
      command_credits = 0;
    if (wb_credits < 0)
      wb_credits = 0;
  endfunction

  // Route a frame through the filter
  function automatic route_t classify(frame_word_t frame, logic use_old);
    route_t route;
    logic [7:0] set;
    logic [1:0] pool;
    logic matched;
    set = filter_set(frame.mac, frame.vlan_present, frame.vlan_id);
    matched = 1'b0;
    pool = 2'd0;
    route = '0;
    for (int way = 0; way < 4 && !matched; way++) begin
      int index;
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] entry_action;
      index = int'(set) * 4 + way;
      low = key_low[index];
      high = key_high[index];
      entry_action = action[index];
      if (use_old)
        foreach (commits_in_flight[i])
          if (int'(commits_in_flight[i].index) == index) begin
            low = commits_in_flight[i].key_low;
            high = commits_in_flight[i].key_high;
            entry_action = commits_in_flight[i].action;
            break;
          end
      if (high[31] && {high[15:0], low} == frame.mac && high[28] == frame.vlan_present &&
          (!frame.vlan_present || high[27:16] == frame.vlan_id)) begin
        matched = 1'b1;
        route.hit = 1'b1;
        route.function_number = entry_action[5:0];
        pool = entry_action[9:8];
      end
    end
    if (!matched) begin
      if (!miss_control[0]) begin
        route.miss_discard = 1'b1;
        return route;
      end
      route.function_number = miss_control[13:8];
      pool = miss_control[17:16];
    end
    route.queue = {route.function_number, frame.rss_hash[1:0] & pool_mask(pool)};
    route.queue_open = queue_enabled[route.queue] && !queue_draining[route.queue];
    return route;
  endfunction

  // Take a metadata word
  function automatic void take_word(logic [127:0] data);
    frame_word_t frame;
    config_word_t word;
    frame = data;
    word = data;
    word_sequence++;
    case (frame.kind)
      KIND_FRAME: begin
        pending_frame_t pending;
        pending.accept_cycle = cycle;
        pending.word_number = word_sequence;
        pending.word = frame;
        pending.route_new = classify(frame, 1'b0);
        pending.route_old = (commits_in_flight.size() > 0) ? classify(frame, 1'b1) : pending.route_new;
        pending_frames.push_back(pending);
        frames_accepted++;
        bump(FIELD_FRAMES);
      end
      KIND_RESERVED:
        bump(FIELD_BAD_WORDS);
      default: begin
        take_config(word);
      end
    endcase
  endfunction

  function automatic void bump(int field);
    if (counter[field] < 64'hFFFF_FFFF)
      counter[field]++;
  endfunction

  // Predict the response to a configuration word
  function automatic void take_config(config_word_t word);
    expected_t expected;
    logic write;
    logic [1:0] status;
    logic [31:0] data;
    logic [31:0] mask;
    int index;
    int field;
    write = (word.kind == KIND_WRITE);
    index = int'(word.index);
    field = int'(word.field);
    status = STATUS_DONE;
    data = '0;
    mask = 32'hFFFF_FFFF;
    expected = '0;
    if (expected_by_tag.exists(word.tag))
      fail($sformatf("testbench reused tag %0d while its response is pending", word.tag));
    if (int'(word.table_number) == TABLE_QUEUE)
      add_competitor(cycle + 5, int'(word.index[7:0]));
    if (write && int'(word.table_number) == TABLE_QUEUE && index < 256 &&
        (field == FIELD_BASE_LOW || field == FIELD_BASE_HIGH || field == FIELD_SIZE))
      add_ring_write(cycle + 5);
    case (int'(word.table_number))
      TABLE_GLOBAL: begin
        if (index != 0)
          status = STATUS_BAD_ADDRESS;
        else
          case (field)
            FIELD_ID:
              if (write)
                status = STATUS_BAD_ADDRESS;
              else
                data = BLOCK_ID;
            FIELD_MISS_CONTROL:
              if (write)
                miss_control = word.data & 32'h0003_3F01;
              else
                data = miss_control;
            FIELD_DEMAND_WINDOW:
              if (!write)
                data = demand_window;
              else if (word.data[11:0] < 12'd16)
                status = STATUS_REFUSED;
              else
                demand_window = word.data & 32'h0000_0FFF;
            FIELD_IDLE_PERIODS:
              if (!write)
                data = idle_periods;
              else if (word.data[3:0] == 4'd0)
                status = STATUS_REFUSED;
              else
                idle_periods = word.data & 32'h0000_000F;
            FIELD_MERGE_LIMIT:
              if (write)
                merge_limit = word.data & 32'h0000_00FF;
              else
                data = merge_limit;
            8, 9, 10, 11, 12, 13, 14, 15:
              if (write)
                status = STATUS_BAD_ADDRESS;
              else begin
                data = 32'(counter[field]);
                counter[field] = 0;
                if (field == FIELD_BAD_DOORBELLS)
                  expected.spread = 16'(settle_undecided());
              end
            default:
              status = STATUS_BAD_ADDRESS;
          endcase
      end
      TABLE_FILTER: begin
        if (index >= 1024)
          status = STATUS_BAD_ADDRESS;
        else
          case (field)
            FIELD_KEY_LOW:
              if (write)
                staged_key_low = word.data;
              else
                data = key_low[index];
            FIELD_KEY_HIGH:
              if (write)
                staged_key_high = word.data & 32'h9FFF_FFFF;
              else
                data = key_high[index];
            FIELD_ACTION:
              if (write)
                staged_action = word.data & 32'h0000_033F;
              else
                data = action[index];
            FIELD_COMMIT:
              if (write) begin
                old_entry_t old;
                old.index = 12'(index);
                old.key_low = key_low[index];
                old.key_high = key_high[index];
                old.action = action[index];
                old.tag = word.tag;
                commits_in_flight.push_back(old);
                key_low[index] = staged_key_low;
                key_high[index] = staged_key_high;
                action[index] = staged_action;
                expected.commit = 1'b1;
              end else
                status = STATUS_BAD_ADDRESS;
            default:
              status = STATUS_BAD_ADDRESS;
          endcase
      end
      TABLE_QUEUE: begin
        if (index >= 256)
          status = STATUS_BAD_ADDRESS;
        else
          case (field)
            FIELD_CONTROL:
              if (!write)
                data = {30'b0, queue_draining[index], queue_enabled[index]};
              else if (queue_draining[index])
                status = STATUS_REFUSED;
              else if (word.data[0] && !queue_enabled[index]) begin
                queue_enabled[index] = 1'b1;
                enable_pending[index] = 1'b1;
                open_doorbells[index].delete();
                expected.enable = 1'b1;
                expected.enable_queue = 8'(index);
                queue_head[index] = 0;
                queue_tail[index] = 0;
                streak_accept[index][0] = cycle;
                streak_count[index] = 1;
                response_count[index] = 0;
                partial_count[index] = 0;
                tail_count[index] = 0;
              end else if (!word.data[0] && queue_enabled[index]) begin
                streak_count[index] = 0;
                if (drains_active >= 4)
                  status = STATUS_BUSY;
                else begin
                  queue_enabled[index] = 1'b0;
                  queue_draining[index] = 1'b1;
                  drains_active++;
                  foreach (open_doorbells[index][i])
                    if (open_doorbells[index][i] >= cycle - DOORBELL_SETTLE)
                      undecide_doorbell(open_doorbells[index][i]);
                  open_doorbells[index].delete();
                  expected.drain = 1'b1;
                  expected.drain_queue = 8'(index);
                end
              end
            FIELD_BASE_LOW, FIELD_BASE_HIGH, FIELD_SIZE:
              if (!write)
                case (field)
                  FIELD_BASE_LOW: data = queue_base[index][31:0];
                  FIELD_BASE_HIGH: data = queue_base[index][63:32];
                  default: data = {28'b0, queue_size[index]};
                endcase
              else if (queue_enabled[index] || queue_draining[index])
                status = STATUS_REFUSED;
              else
                case (field)
                  FIELD_BASE_LOW: queue_base[index][31:0] = word.data & 32'hFFFF_FFC0;
                  FIELD_BASE_HIGH: queue_base[index][63:32] = word.data;
                  default:
                    if (word.data < 2 || word.data > 15)
                      status = STATUS_REFUSED;
                    else
                      queue_size[index] = word.data[3:0];
                endcase
            FIELD_TAIL, FIELD_FETCH, FIELD_HEAD, FIELD_STATUS:
              if (write)
                status = STATUS_BAD_ADDRESS;
              else
                mask = '0;
            default:
              status = STATUS_BAD_ADDRESS;
          endcase
      end
      TABLE_FUNCTION: begin
        if (index >= 64 || field != FIELD_WEIGHT)
          status = STATUS_BAD_ADDRESS;
        else if (!write)
          data = {28'b0, weight[index]};
        else if (word.data[3:0] == 0)
          status = STATUS_REFUSED;
        else
          weight[index] = word.data[3:0];
      end
      default:
        status = STATUS_BAD_ADDRESS;
    endcase
    if (write || status != STATUS_DONE)
      data = '0;
    if (!write && status == STATUS_DONE && read_override_mask.exists(word.tag)) begin
      data = read_override_value[word.tag];
      mask = read_override_mask[word.tag];
    end
    if (read_override_mask.exists(word.tag)) begin
      read_override_value.delete(word.tag);
      read_override_mask.delete(word.tag);
      expected.spread = '0;
    end
    expected.order_number = word_sequence;
    expected.response.tag = word.tag;
    expected.response.kind = word.kind;
    expected.response.status = status;
    expected.response.index = word.index;
    expected.response.field = word.field;
    expected.response.data = data;
    expected.mask = mask;
    expected_by_tag[word.tag] = expected;
    if (!expected.drain)
      inorder_sequences.push_back(word_sequence);
    if (expected_by_tag.num() > max_responses_pending)
      max_responses_pending = expected_by_tag.num();
  endfunction

  // Compare read data, allowing the undecided doorbells above a counter's certain count
  function automatic logic data_matches(logic [31:0] data, expected_t expected);
    if (((data ^ expected.response.data) & expected.mask) == 0)
      return 1'b1;
    return expected.spread != 0 && data >= expected.response.data &&
           data - expected.response.data <= 32'(expected.spread);
  endfunction

  // Check a response
  function automatic void take_response(response_t response);
    expected_t expected;
    responses_seen++;
    if (!expected_by_tag.exists(response.tag)) begin
      fail($sformatf("response with tag %0d that no pending configuration word carries (%h)", response.tag,
                     response));
      return;
    end
    expected = expected_by_tag[response.tag];
    if (response.kind != expected.response.kind || response.status != expected.response.status ||
        response.index != expected.response.index || response.field != expected.response.field ||
        !data_matches(response.data, expected))
      fail($sformatf("response tag %0d: got kind %0d status %0d index %0d field %0d data %h, expected kind %0d status %0d index %0d field %0d data %h mask %h (up to %0d more)",
                     response.tag, response.kind, response.status, response.index, response.field,
                     response.data, expected.response.kind, expected.response.status,
                     expected.response.index, expected.response.field, expected.response.data,
                     expected.mask, expected.spread));
    if (expected.enable)
      enable_pending[expected.enable_queue] = 1'b0;
    if (!expected.drain) begin
      if (inorder_sequences.size() == 0 || inorder_sequences[0] != expected.order_number)
        fail($sformatf("response tag %0d passed an earlier configuration word", response.tag));
      foreach (inorder_sequences[i])
        if (inorder_sequences[i] == expected.order_number) begin
          inorder_sequences.delete(i);
          break;
        end
    end else begin
      if (inorder_sequences.size() > 0 && inorder_sequences[0] < expected.order_number)
        fail($sformatf("disable response tag %0d passed an earlier configuration word", response.tag));
      check_drained(expected.drain_queue, response.tag, expected.order_number);
      queue_draining[expected.drain_queue] = 1'b0;
      drains_active--;
    end
    if (expected.commit)
      foreach (commits_in_flight[i])
        if (commits_in_flight[i].tag == response.tag) begin
          commits_in_flight.delete(i);
          break;
        end
    expected_by_tag.delete(response.tag);
  endfunction

  // Check that a disabled queue has nothing left
  // The response also waits for the completions of every queue that were taken before the
  // disable, so frames still in the pipeline are checked again at their commands.
  function automatic void check_drained(logic [7:0] queue, logic [7:0] tag, longint word_number);
    foreach (entries[i])
      if (entries[i].queue == queue || entries[i].word_number < word_number) begin
        fail($sformatf("disable response tag %0d for queue %0d before the completion of queue %0d index %0d was written back",
                       tag, queue, entries[i].queue, entries[i].ring_index));
        break;
      end
    if (word_number > answered_disable_sequence)
      answered_disable_sequence = word_number;
    if (queue_fetches[queue] > 0)
      fail($sformatf("disable response tag %0d for queue %0d with %0d fetches outstanding", tag, queue,
                     queue_fetches[queue]));
    foreach (pending_frames[i])
      if (pending_frames[i].route_new.queue == queue && pending_frames[i].route_new.queue_open) begin
        fail($sformatf("disable response tag %0d for queue %0d before the command of an earlier frame", tag,
                       queue));
        break;
      end
  endfunction

  // Share rule margins
  // Entries change between the frame's decision and its command, by the frames in between
  // and by the lines released meanwhile, so the check allows that much either way.
  function automatic int share_slack();
    int slack;
    slack = 4;
    foreach (released_recent[i])
      slack += released_recent[i];
    return slack;
  endfunction

  function automatic logic over_share(int function_number, int slack);
    int free_entries;
    free_entries = COMPLETION_ENTRIES - entries.size();
    return free_entries < SHARE_FREE_LIMIT + slack &&
           held_by_function[function_number] > 4 * int'(weight[function_number]) - slack;
  endfunction

  // Check a DMA command
  function automatic void take_command(command_t command);
    pending_frame_t frame;
    route_t route;
    int latency;
    if (pending_frames.size() == 0) begin
      fail($sformatf("command with no frame accepted before it: %h", command));
      return;
    end
    frame = pending_frames.pop_front();
    latency = int'(cycle - frame.accept_cycle);
    if (latency > max_latency)
      max_latency = latency;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("command %0d cycles after its frame was accepted", latency));
    route = frame.route_new;
    if (frame.route_old != frame.route_new) begin
      if (!command.opcode && command.reason == 3'(REASON_FILTER_MISS))
        route = frame.route_old.miss_discard ? frame.route_old : frame.route_new;
      else if (frame.route_old.queue == command.queue && frame.route_old.function_number == command.function_number &&
               !frame.route_old.miss_discard)
        route = frame.route_old;
    end
    if (!route.hit)
      bump(FIELD_FILTER_MISSES);
    if (command.length != frame.word.length || command.handle != frame.word.handle ||
        command.vlan_present != frame.word.vlan_present ||
        command.vlan_id != (frame.word.vlan_present ? frame.word.vlan_id : 12'h000))
      fail($sformatf("command copies the frame fields wrongly: command %h, frame %h", command, frame.word));
    if (route.miss_discard) begin
      if (command.opcode || command.reason != 3'(REASON_FILTER_MISS) || command.function_number != 0 ||
          command.queue != 0)
        fail($sformatf("frame %h missed the filter with the discard action, command %h", frame.word, command));
      else
        take_discard(command, route);
      return;
    end
    queue_frame_cycle[route.queue][queue_frame_count[route.queue] % FRAME_DEPTH] = frame.accept_cycle;
    queue_frame_count[route.queue]++;
    if (command.function_number != route.function_number || command.queue != route.queue) begin
      fail($sformatf("frame %h goes to function %0d queue %0d, command names function %0d queue %0d (%h)",
                     frame.word, route.function_number, route.queue, command.function_number, command.queue,
                     command));
      return;
    end
    if (!route.queue_open) begin
      if (command.opcode || command.reason != 3'(REASON_QUEUE_OFF))
        fail($sformatf("frame to closed queue %0d got command %h instead of reason 2", route.queue, command));
      else
        take_discard(command, route);
      return;
    end
    if (command.opcode) begin
      if (over_share(route.function_number, -share_slack()))
        fail($sformatf("function %0d holds %0d entries with %0d free, yet queue %0d got a deliver command",
                       route.function_number, held_by_function[route.function_number],
                       COMPLETION_ENTRIES - entries.size(), route.queue));
      if (fill_expected(route.queue, frame.accept_cycle))
        fill_checks++;

      // Mark the queue empty after the last lane of a line, unless the next line was staged
      streak_count[route.queue] = 0;
      if (command.ring_index[1:0] == 2'd3) begin
        streak_accept[route.queue][0] = frame.accept_cycle;
        streak_count[route.queue] = 1;
      end
      if (command.ring_index[1:0] == 2'd3 || partial_last(route.queue, int'(command.ring_index)))
        add_competitor(frame.accept_cycle + 5, route.queue);
      take_deliver(command, frame, route);
      return;
    end
    case (int'(command.reason))
      REASON_OVER_SHARE:
        if (!over_share(route.function_number, share_slack()))
          fail($sformatf("reason 4 for function %0d holding %0d entries with %0d free", route.function_number,
                         held_by_function[route.function_number], COMPLETION_ENTRIES - entries.size()));
      REASON_NO_DESCRIPTOR: begin
        if (over_share(route.function_number, -share_slack()))
          fail($sformatf("reason 1 for function %0d that is over its share", route.function_number));
        if (fill_expected(route.queue, frame.accept_cycle))
          fail($sformatf("queue %0d: reason 1 for a frame accepted after a line returned to the empty queue had to be filled",
                         route.queue));
        streak_accept[route.queue][streak_count[route.queue] % STREAK_DEPTH] = frame.accept_cycle;
        streak_count[route.queue]++;
        add_competitor(frame.accept_cycle + 5, route.queue);
      end
      default:
        fail($sformatf("frame to open queue %0d got discard reason %0d", route.queue, command.reason));
    endcase
    take_discard(command, route);
  endfunction

  // Find a line that must have been filled before a frame
  // The frame's queue was found empty by an earlier frame, and a response came back later as the
  // queue's only fetch outstanding, with no other response since shortly before that frame. That
  // line is the queue's next one and is filled within six cycles, or a staged line was filled by
  // that frame and nothing has been delivered since.
  function automatic logic fill_expected(int queue, longint accept_cycle);
    int oldest;
    oldest = (response_count[queue] > RESPONSE_DEPTH) ? response_count[queue] - RESPONSE_DEPTH : 0;
    for (int r = oldest; r < response_count[queue]; r++) begin
      longint returned;
      longint discarded;
      longint previous;
      returned = response_cycle[queue][r % RESPONSE_DEPTH];
      if (!response_only[queue][r % RESPONSE_DEPTH] || accept_cycle < fill_deadline(queue, returned))
        continue;
      if (r > 0 && r == oldest)
        continue;
      previous = (r > 0) ? response_cycle[queue][(r - 1) % RESPONSE_DEPTH] : -1000;
      discarded = -1;
      for (int f = streak_count[queue] - 1; f >= 0 && f >= streak_count[queue] - STREAK_DEPTH && discarded < 0; f--)
        if (streak_accept[queue][f % STREAK_DEPTH] <= returned - 6)
          discarded = streak_accept[queue][f % STREAK_DEPTH];
      if (discarded >= 0 && previous < discarded - 3)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Record work that can claim a fill's edge
  function automatic void add_competitor(longint at, int queue);
    competitor_t competitor;
    competitor.at = at;
    competitor.queue = 8'(queue);
    fill_competitors.push_back(competitor);
    while (fill_competitors.size() > 0 && fill_competitors[0].at < cycle - 1000)
      void'(fill_competitors.pop_front());
  endfunction

  // Find the earliest accept cycle at which a frame must see a returned line
  // Each competitor that can claim the fill's edge between shortly before the response and the
  // fill moves the fill by two cycles, which may bring in further competitors.
  function automatic longint fill_deadline(int queue, longint returned);
    int ahead;
    int count;
    ahead = 0;
    forever begin
      count = 0;
      foreach (fill_competitors[i])
        if (fill_competitors[i].at >= returned - 8 && fill_competitors[i].at <= returned + 6 + 2 * ahead &&
            !(fill_competitors[i].at == returned && int'(fill_competitors[i].queue) == queue))
          count++;
      if (count <= ahead)
        break;
      ahead = count;
    end
    return returned + longint'(FILL_DELAY + 2 * ahead);
  endfunction

  // Tell whether a descriptor ends a line fetched only up to the tail
  function automatic logic partial_last(int queue, int ring_index);
    for (int i = 0; i < PARTIAL_DEPTH && i < partial_count[queue]; i++)
      if (partial_end[queue][(partial_count[queue] - 1 - i) % PARTIAL_DEPTH] == ring_index)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void take_discard(command_t command, route_t route);
    if (command.wb_tag != 0 || command.ring_index != 0 || command.flags != 0 || command.buffer_address != 0)
      fail($sformatf("discard command with a tag, ring index, flags or address: %h", command));
    discards[command.reason]++;
    if (!route.miss_discard) begin
      queue_discards[route.queue]++;
      trace(route.queue, $sformatf("discard reason %0d, head %0d tail %0d, %0d fetches outstanding", command.reason,
                                   queue_head[route.queue], queue_tail[route.queue], queue_fetches[route.queue]));
    end
    case (int'(command.reason))
      REASON_NO_DESCRIPTOR: bump(FIELD_NO_DESCRIPTOR);
      REASON_QUEUE_OFF: bump(FIELD_QUEUE_OFF);
      REASON_OVER_SHARE: bump(FIELD_OVER_SHARE);
      default: ;
    endcase
  endfunction

  // Check a deliver command against the ring
  function automatic void take_deliver(command_t command, pending_frame_t frame, route_t route);
    entry_t entry;
    descriptor_t descriptor;
    int unsigned ring_size;
    logic [7:0] queue;
    queue = route.queue;
    ring_size = 1 << queue_size[queue];
    if (command.reason != 0)
      fail($sformatf("deliver command with reason %0d", command.reason));
    if (queue_tail[queue] == queue_head[queue]) begin
      fail($sformatf("queue %0d delivered ring index %0d, but the host posted nothing there (head %0d, tail %0d)",
                     queue, command.ring_index, queue_head[queue], queue_tail[queue]));
      return;
    end
    descriptor = ring_descriptor(queue_base[queue], queue_head[queue]);
    if (int'(command.ring_index) != int'(queue_head[queue] % ring_size) ||
        command.buffer_address != descriptor.buffer_address || command.flags != descriptor.flags)
      fail($sformatf("queue %0d: command ring index %0d address %h flags %h, expected the next descriptor, index %0d address %h flags %h",
                     queue, command.ring_index, command.buffer_address, command.flags,
                     queue_head[queue] % ring_size, descriptor.buffer_address, descriptor.flags));
    if (tag_outstanding[command.wb_tag])
      fail($sformatf("deliver command reuses outstanding completion entry %0d", command.wb_tag));
    if (frame.word_number < answered_disable_sequence)
      fail($sformatf("queue %0d: a disable was answered before this completion, taken ahead of it, was written back",
                     queue));
    queue_head[queue]++;
    entry.tag = command.wb_tag;
    entry.queue = queue;
    entry.function_number = route.function_number;
    entry.ring_index = 16'(command.ring_index);
    entry.base = queue_base[queue];
    entry.word_number = frame.word_number;
    entry.command_cycle = cycle;
    entry.completion.done = 1'b1;
    entry.completion.reserved = '0;
    entry.completion.flags = descriptor.flags;
    entry.completion.function_number = route.function_number;
    entry.completion.filter_hit = route.hit;
    entry.completion.vlan_present = frame.word.vlan_present;
    entry.completion.vlan_id = frame.word.vlan_id;
    entry.completion.length = frame.word.length;
    entry.completion.handle = frame.word.handle;
    entry.completion.rss_hash = frame.word.rss_hash;
    entries.push_back(entry);
    tag_outstanding[command.wb_tag] = 1'b1;
    tag_acked[command.wb_tag] = 1'b0;
    held_by_function[route.function_number]++;
    deliveries++;
    queue_deliveries[queue]++;
    trace(queue, $sformatf("deliver index %0d tag %0d", command.ring_index, command.wb_tag));
  endfunction

  // Take an acknowledgement
  function automatic void take_ack(logic [7:0] tag);
    if (tag_outstanding[tag] && !tag_acked[tag]) begin
      tag_acked[tag] = 1'b1;
      tag_ack_cycle[tag] = cycle;
    end else begin
      stray_acks_seen++;
      bump(FIELD_STRAY_ACKS);
    end
  endfunction

  // Check a write-back line
  function automatic void take_write_back(logic [57:0] address, logic [3:0] mask, logic [511:0] data);
    int count;
    entry_t first;
    logic [3:0] lanes;
    longint last_ack;
    count = $countones(mask);
    wb_lines_seen++;
    if (count == 0) begin
      fail("write-back line with an empty mask");
      return;
    end
    if (entries.size() < count) begin
      fail($sformatf("write-back line of %0d descriptors with %0d completions outstanding", count,
                     entries.size()));
      return;
    end
    first = entries[0];
    lanes = '0;
    last_ack = 0;
    for (int i = 0; i < count; i++) begin
      entry_t entry;
      entry = entries[i];
      if (!tag_acked[entry.tag] || tag_ack_cycle[entry.tag] >= cycle)
        fail($sformatf("completion of queue %0d index %0d (entry %0d) written back before its acknowledgement",
                       entry.queue, entry.ring_index, entry.tag));
      else if (tag_ack_cycle[entry.tag] > last_ack)
        last_ack = tag_ack_cycle[entry.tag];
      if (entry.queue != first.queue || entry.ring_index != first.ring_index + 16'(i) ||
          entry.ring_index[15:2] != first.ring_index[15:2])
        fail($sformatf("write-back line merges entries that are not one run of one ring line (queue %0d index %0d after queue %0d index %0d)",
                       entry.queue, entry.ring_index, first.queue, first.ring_index));
      lanes[entry.ring_index[1:0]] = 1'b1;
      if (data[entry.ring_index[1:0]*128 +: 128] != entry.completion)
        fail($sformatf("queue %0d index %0d: completion %h, expected %h", entry.queue, entry.ring_index,
                       data[entry.ring_index[1:0]*128 +: 128], entry.completion));
    end
    if (lanes != mask)
      fail($sformatf("write-back mask %b, the oldest completions fill lanes %b", mask, lanes));
    for (int lane = 0; lane < 4; lane++)
      if (!mask[lane] && data[lane*128 +: 128] != '0)
        fail($sformatf("write-back lane %0d is not in the mask and is not zero", lane));
    if (address != first.base[63:6] + 58'(first.ring_index[15:2]))
      fail($sformatf("write-back address %h, expected %h for queue %0d index %0d", address,
                     first.base[63:6] + 58'(first.ring_index[15:2]), first.queue, first.ring_index));
    if (int'(cycle - last_ack) > max_release_wait)
      max_release_wait = int'(cycle - last_ack);
    check_release_time(count, last_ack);
    for (int i = 0; i < count; i++) begin
      entry_t entry;
      entry = entries.pop_front();
      tag_outstanding[entry.tag] = 1'b0;
      tag_acked[entry.tag] = 1'b0;
      held_by_function[entry.function_number]--;
    end
    released_recent[0] += count;
    wb_entries_seen += count;
    if (count == 4)
      full_lines_seen++;
  endfunction

  // Record the edge that a base or size write takes
  function automatic void add_ring_write(longint at);
    while (ring_write_edges.size() > 0 && ring_write_edges[0] < cycle - 256)
      void'(ring_write_edges.pop_front());
    ring_write_edges.push_back(at);
  endfunction

  // Delay a line by the ring writes around the moment it could leave
  // Count the writes from 8 cycles before that moment up to the end of the allowed wait, and
  // widen the wait by two cycles for each until no further write falls within it.
  function automatic int ring_write_delay(longint ready);
    int count;
    int found;
    count = 0;
    forever begin
      found = 0;
      foreach (ring_write_edges[i])
        if (ring_write_edges[i] >= ready - 8 && ring_write_edges[i] <= ready + RELEASE_SLACK + 1 + 2 * count)
          found++;
      if (found <= count)
        break;
      count = found;
    end
    return 2 * count;
  endfunction

  // Check when a write-back line leaves
  // The line may be held open only while the next entry in command order was written in time
  // and continues the run, and never beyond MERGE_LIMIT. An entry is written one cycle before
  // its command is seen. Ring writes that take the line address edge add to both bounds.
  function automatic void check_release_time(int count, longint last_ack);
    entry_t first;
    entry_t last;
    entry_t next;
    longint turn;
    longint first_ready;
    longint all_ready;
    longint limit_end;
    logic continues;
    logic hold_allowed;
    int held_delay;
    int closed_delay;
    first = entries[0];
    last = entries[count - 1];
    turn = previous_wb_cycle + 1;
    if (wb_credit_empty_cycle + 1 > turn)
      turn = wb_credit_empty_cycle + 1;
    first_ready = (tag_ack_cycle[first.tag] + 1 > turn) ? tag_ack_cycle[first.tag] + 1 : turn;
    all_ready = (last_ack + 1 > turn) ? last_ack + 1 : turn;
    continues = 1'b0;
    if (entries.size() > count) begin
      next = entries[count];
      continues = next.queue == last.queue && next.base == last.base && next.ring_index == last.ring_index + 16'd1 &&
                  next.ring_index[15:2] == last.ring_index[15:2];
    end
    hold_allowed = merge_limit != 0 && continues && next.command_cycle - 1 <= all_ready + RELEASE_SLACK;
    closed_delay = ring_write_delay(all_ready);
    held_delay = ring_write_delay(first_ready);
    if (closed_delay > held_delay)
      held_delay = closed_delay;
    limit_end = first_ready + longint'(merge_limit);
    if (all_ready > limit_end)
      limit_end = all_ready;
    if (hold_allowed) begin
      held_lines++;
      if (int'(cycle - limit_end) > max_held_excess)
        max_held_excess = int'(cycle - limit_end);
      if (cycle > limit_end + RELEASE_SLACK && held_delay > 0)
        lines_behind_ring_writes++;
      if (cycle > limit_end + RELEASE_SLACK + longint'(held_delay))
        fail($sformatf("write-back line of queue %0d index %0d held %0d cycles past MERGE_LIMIT %0d, %0d allowed for ring writes",
                       first.queue, first.ring_index, cycle - limit_end, merge_limit, held_delay));
    end else begin
      closed_lines++;
      if (int'(cycle - all_ready) > max_closed_wait)
        max_closed_wait = int'(cycle - all_ready);
      if (cycle > all_ready + RELEASE_SLACK + 1 && closed_delay > 0)
        lines_behind_ring_writes++;
      if (cycle > all_ready + RELEASE_SLACK + 1 + longint'(closed_delay))
        fail($sformatf("write-back line of queue %0d index %0d held %0d cycles with no continuing entry behind it, %0d allowed for ring writes",
                       first.queue, first.ring_index, cycle - all_ready, closed_delay));
    end
    previous_wb_cycle = cycle;
  endfunction

  // Check a fetch request
  function automatic void take_fetch_request(logic [57:0] address, logic [5:0] tag);
    int found;
    if (int'(tag) >= FETCH_SLOTS)
      fail($sformatf("fetch tag %0d beyond the %0d slots", tag, FETCH_SLOTS));
    if (fetch_outstanding[tag])
      fail($sformatf("fetch tag %0d reused before its response", tag));
    found = -1;
    for (int queue = 0; queue < 256 && found < 0; queue++)
      if ((queue_enabled[queue] || queue_draining[queue]) && queue_size[queue] >= 2) begin
        longint offset;
        offset = longint'(address) - longint'(queue_base[queue][63:6]);
        if (offset >= 0 && offset < longint'((1 << queue_size[queue]) / 4)) begin
          found = queue;
          check_fetch_line(queue, int'(offset));
        end
      end
    if (found < 0) begin
      fail($sformatf("fetch of line %h, which no enabled ring holds", address));
      return;
    end
    record_partial(found, int'(address - queue_base[found][63:6]));
    fetch_outstanding[tag] = 1'b1;
    fetch_queue[tag] = 8'(found);
    queue_fetches[found]++;
    queue_requests[found]++;
    fetches_in_flight++;
    trace(found, $sformatf("fetch tag %0d line %0d, %0d outstanding, head %0d tail %0d", tag,
                           address - queue_base[found][63:6], queue_fetches[found], queue_head[found],
                           queue_tail[found]));
  endfunction

  // Keep the last descriptor of a line that the tail cuts short
  // The block sees a doorbell later than the port, so every tail of the last few hundred cycles
  // may be the one that the fetch stopped at.
  function automatic void record_partial(int queue, int line);
    int unsigned ring_size;
    ring_size = 1 << queue_size[queue];
    for (int i = 0; i < TAIL_DEPTH && i < tail_count[queue]; i++) begin
      int slot;
      int unsigned tail;
      slot = (tail_count[queue] - 1 - i) % TAIL_DEPTH;
      tail = tail_seen[queue][slot] % ring_size;
      if (tail_seen_cycle[queue][slot] >= cycle - 400 && int'(tail / 4) == line && tail % 4 != 0) begin
        partial_end[queue][partial_count[queue] % PARTIAL_DEPTH] = int'(tail) - 1;
        partial_count[queue]++;
      end
    end
  endfunction

  // Fetch only lines that hold posted descriptors
  function automatic void check_fetch_line(int queue, int line);
    int unsigned ring_size;
    int unsigned start;
    int unsigned posted;
    ring_size = 1 << queue_size[queue];
    start = queue_head[queue] % ring_size;
    posted = queue_tail[queue] - queue_head[queue];
    for (int lane = 0; lane < 4; lane++)
      if (((unsigned'(line * 4 + lane) + ring_size - start) % ring_size) < posted)
        return;
    fail($sformatf("queue %0d fetches ring line %0d, which holds no posted descriptor (head %0d, tail %0d)", queue,
                   line, queue_head[queue], queue_tail[queue]));
  endfunction

  function automatic void take_fetch_response(logic [5:0] tag);
    int queue;
    int slot;
    if (!fetch_outstanding[tag])
      return;
    queue = int'(fetch_queue[tag]);
    add_competitor(cycle, queue);
    slot = response_count[queue] % RESPONSE_DEPTH;
    response_cycle[queue][slot] = cycle;
    response_only[queue][slot] = queue_fetches[queue] == 1;
    response_count[queue]++;
    fetch_outstanding[tag] = 1'b0;
    queue_fetches[fetch_queue[tag]]--;
    fetches_in_flight--;
    trace(fetch_queue[tag], $sformatf("fetch tag %0d returned", tag));
  endfunction

  // Doorbell monitor
  int pcie_low_cycles = 0;
  int core_low_pcie_cycles = 0;

  always @(posedge pcie_clk) begin
    pcie_low_cycles = pcie_rst_n ? 0 : pcie_low_cycles + 1;
    core_low_pcie_cycles = (core_rst_n || !reset_seen) ? 0 : core_low_pcie_cycles + 1;
    if (reset_seen && db_ready) begin
      if (pcie_low_cycles > 3)
        fail("db_ready high while pcie_rst_n is low");
      if (core_low_pcie_cycles > 8)
        fail("db_ready high while core_rst_n is low");
    end
    if (reset_seen && db_valid && db_ready && core_rst_n) begin
      taken_doorbell_t taken;
      taken.taken_at = $realtime;
      taken.doorbell = db_data;
      taken.counted = pcie_rst_n;
      doorbells_taken.push_back(taken);
    end
  end

  // Apply the doorbells taken before the previous core edge
  function automatic void apply_doorbells();
    while (doorbells_taken.size() > 0 && doorbells_taken[0].taken_at < previous_core_edge) begin
      taken_doorbell_t taken;
      taken = doorbells_taken.pop_front();
      take_doorbell(taken.doorbell, taken.counted);
    end
    previous_core_edge = $realtime;
  endfunction

  function automatic void undecide_doorbell(longint taken_cycle);
    undecided_doorbells.push_back(taken_cycle);
    doorbells_undecided++;
  endfunction

  // Count the undecided doorbells for a counter read, then forget those that have settled
  function automatic int settle_undecided();
    int count;
    count = undecided_doorbells.size();
    while (undecided_doorbells.size() > 0 && undecided_doorbells[0] < cycle - DOORBELL_SETTLE)
      void'(undecided_doorbells.pop_front());
    return count;
  endfunction

  // Apply a doorbell
  // One taken as pcie_rst_n falls may be lost or kept, so it only raises the tail, which the
  // checks treat as a bound, and it is never counted as bad.
  function automatic void take_doorbell(doorbell_t doorbell, logic counted);
    int queue;
    int unsigned ring_size;
    queue = int'(doorbell.queue);
    ring_size = 1 << queue_size[queue];
    if (doorbell.queue[7:2] != doorbell.function_number || doorbell.value_high != 0 ||
        !queue_enabled[queue] || queue_draining[queue] || int'(doorbell.tail) >= int'(ring_size)) begin
      if (counted) begin
        bad_doorbells_seen++;
        bump(FIELD_BAD_DOORBELLS);
      end
      return;
    end
    queue_tail[queue] = queue_head[queue] + ((int'(doorbell.tail) + ring_size - queue_head[queue] % ring_size) % ring_size);
    if (enable_pending[queue])
      undecide_doorbell(cycle);
    else begin
      while (open_doorbells[queue].size() > 0 && open_doorbells[queue][0] < cycle - DOORBELL_SETTLE)
        void'(open_doorbells[queue].pop_front());
      open_doorbells[queue].push_back(cycle);
    end
    tail_seen[queue][tail_count[queue] % TAIL_DEPTH] = int'(doorbell.tail);
    tail_seen_cycle[queue][tail_count[queue] % TAIL_DEPTH] = cycle;
    tail_count[queue]++;
    trace(queue, $sformatf("doorbell tail %0d", doorbell.tail));
  endfunction

  // Bound the demand that a queue may count at a cycle
  // A prefetch issued up to one window and a few cycles earlier used the frames of a complete
  // window that ended then, so take the most frames in any span of one window, plus a cycle at
  // each end, over the last three windows.
  function automatic int demand_bound(int queue, longint now, int window);
    longint times [$];
    int most;
    int first;
    for (int i = queue_frame_count[queue] - 1; i >= 0 && i >= queue_frame_count[queue] - FRAME_DEPTH; i--)
      if (queue_frame_cycle[queue][i % FRAME_DEPTH] >= now - 3 * longint'(window) - 20)
        times.push_front(queue_frame_cycle[queue][i % FRAME_DEPTH]);
    most = 0;
    first = 0;
    foreach (times[i]) begin
      while (times[i] - times[first] > longint'(window) + 1)
        first++;
      if (i - first + 1 > most)
        most = i - first + 1;
    end
    return most;
  endfunction

  // Test interface
  function automatic void expect_read(logic [7:0] tag, logic [31:0] value, logic [31:0] mask);
    read_override_value[tag] = value;
    read_override_mask[tag] = mask;
  endfunction

  function automatic longint latest_response(int queue);
    if (response_count[queue] == 0)
      return -1;
    return response_cycle[queue][(response_count[queue] - 1) % RESPONSE_DEPTH];
  endfunction

  function automatic int outstanding_entries();
    return entries.size();
  endfunction

  function automatic int pending_commands();
    return pending_frames.size();
  endfunction

  function automatic int pending_responses();
    return expected_by_tag.num();
  endfunction

  function automatic logic tag_free(logic [7:0] tag);
    return !tag_outstanding[tag];
  endfunction

  function automatic int total_discards();
    int total;
    total = 0;
    foreach (discards[i])
      total += discards[i];
    return total;
  endfunction

endmodule
