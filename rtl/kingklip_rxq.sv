// kingklip-rxq receive queue manager

module kingklip_rxq
  import rxq_pkg::*;
#(
  parameter int FETCH_SLOTS = FETCH_SLOTS_DEFAULT
) (
  input  logic core_clk,
  input  logic core_rst_n,

  input  logic         meta_valid,
  output logic         meta_ready,
  input  logic [127:0] meta_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [63:0]  rsp_data,

  output logic         host_fetch_req_valid,
  output logic [57:0]  host_fetch_req_addr,
  output logic [5:0]   host_fetch_req_tag,
  input  logic         host_fetch_req_credit,
  input  logic         host_fetch_rsp_valid,
  input  logic [5:0]   host_fetch_rsp_tag,
  input  logic [511:0] host_fetch_rsp_data,
  output logic         host_cmd_valid,
  output logic [159:0] host_cmd_data,
  input  logic         host_cmd_credit,
  input  logic         host_ack_valid,
  input  logic [7:0]   host_ack_tag,
  output logic         host_wb_valid,
  output logic [57:0]  host_wb_addr,
  output logic [3:0]   host_wb_mask,
  output logic [511:0] host_wb_data,
  input  logic         host_wb_credit,

  input  logic        pcie_clk,
  input  logic        pcie_rst_n,
  input  logic        db_valid,
  output logic        db_ready,
  input  logic [45:0] db_data,

  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  logic core_rst;

  // Ingress
  logic         word_valid;
  logic [127:0] word;
  logic         walk_active;
  logic [7:0]   walk_address;
  logic         walk_last;
  logic         count_frame;
  logic         count_bad_word;

  // Classifier
  logic           stage1_valid;
  logic [127:0]   stage1_word;
  logic           stage3_valid;
  logic [1:0]     stage3_kind;
  logic [77:0]    stage3_payload;
  logic           stage4_valid;
  logic [1:0]     stage4_kind;
  logic [77:0]    stage4_payload;
  logic [5:0]     stage4_function;
  logic [7:0]     stage4_queue;
  logic [15:0]    stage4_queue_high;
  logic [15:0]    stage4_queue_low;
  logic           stage4_queued;
  logic           stage4_hit;
  logic           stage4_miss_discard;
  logic [31:0]    filter_key_value;
  filter_action_t filter_action_value;
  logic           count_filter_miss;

  // Descriptor cache
  logic                   deliver;
  logic [5:0]             deliver_function;
  logic                   discard;
  logic                   completion_write;
  logic [7:0]             completion_number;
  completion_entry_t      completion_data;
  logic                   count_no_descriptor;
  logic                   count_queue_off;
  logic                   count_over_share;
  logic                   lookup_enabled;
  logic                   lookup_draining;
  logic [1:0]             control_status;
  logic                   drain_start;
  logic                   drain_probe_busy;
  logic                   stage5_valid;
  logic [1:0]             stage5_kind;
  logic [77:0]            stage5_payload;
  logic                   stage6_valid;
  logic [1:0]             stage6_kind;
  logic [77:0]            stage6_payload;
  logic                   stage6_enable;
  logic [QUEUES-1:0]      queue_active;
  logic [QUEUES-1:0]      queue_first;
  logic [QUEUES-1:0]      queue_prefetch;
  logic [QUEUES-1:0]      queue_short;
  logic [QUEUES-1:0][2:0] cached_count;
  logic [QUEUES-1:0][5:0] lines_ahead;
  logic [2:0]             issue_count;
  logic [5:0]             issue_ahead;
  logic                   issue_first;
  logic                   issue_prefetch;
  logic                   issue_active;
  logic                   issue_idle;
  logic                   issue_oldest_valid;
  logic [14:0]            issue_oldest_start;
  logic                   doorbell_active;
  logic [5:0]             free_slot;
  logic [6:0]             free_count;
  logic                   prefetch_room;
  logic                   reclaim_request;
  logic [7:0]             reclaim_queue;
  logic [14:0]            reclaim_start;
  logic                   reclaim_ready;
  descriptor_t [3:0]      fetch_lines;
  command_t               command;

  // Ring manager
  ring_config_t      config_read_data;
  ring_pointers_t    pointer_read_data;
  logic              db_out_valid;
  logic              db_out_ready;
  doorbell_t         db_out_data;
  logic              doorbell_fifo_clear;
  logic [8:0]        doorbell_written;
  logic [8:0]        doorbell_taken;
  logic              doorbell_fenced;
  logic              count_bad_doorbell;
  logic              fetch_taken;
  logic              credits_available;
  logic [QUEUES-1:0] pending;
  logic [7:0]        operation_queue;
  logic              allocate;
  logic [14:0]       allocate_start;
  logic [2:0]        allocate_count;
  logic              reclaim_chosen;
  logic              line_grant;
  logic [57:0]       line_base;

  // Scheduler
  logic       fetch_valid;
  logic [7:0] fetch_queue;
  logic [7:0] fetch_queue_next;
  logic       first_fetch_waiting;
  logic       prefetch_waiting;

  // Write-back
  logic [7:0]  completion_tail;
  logic [63:0] over_share;
  logic        entry_released;
  logic        count_stray_ack;
  logic [2:0]  sent_entries;
  logic [8:0]  unsent_entries;
  logic        line_request;
  logic [7:0]  line_request_queue;

  // Configuration
  logic                      miss_action;
  logic [5:0]                miss_function;
  logic [1:0]                miss_pool;
  logic [11:0]               demand_window;
  logic [3:0]                idle_periods;
  logic [7:0]                merge_limit;
  logic [FUNCTIONS-1:0][3:0] weights;
  filter_key_t               commit_key;
  filter_action_t            commit_action;
  logic                      drain_full;
  logic                      drain_done;
  logic [7:0]                drain_done_queue;
  logic [7:0]                drain_probe_queue;
  logic                      response_sent;

  // Synchronize the core reset
  rxq_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_async(core_rst_n),
    .rst(core_rst)
  );

  // Doorbells
  rxq_doorbell u_doorbell (
    .pcie_clk(pcie_clk),
    .pcie_rst_n(pcie_rst_n),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .db_data(db_data),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .db_out_valid(db_out_valid),
    .db_out_ready(db_out_ready),
    .db_out_data(db_out_data),
    .fifo_clear(doorbell_fifo_clear),
    .written_sequence(doorbell_written),
    .taken_sequence(doorbell_taken)
  );

  // Metadata ingress
  rxq_ingress u_ingress (
    .clk(core_clk),
    .rst(core_rst),
    .meta_valid(meta_valid),
    .meta_ready(meta_ready),
    .meta_data(meta_data),
    .host_cmd_credit(host_cmd_credit),
    .frame_discarded(discard),
    .entry_released(entry_released),
    .response_sent(response_sent),
    .word_valid(word_valid),
    .word(word),
    .walk_active(walk_active),
    .walk_address(walk_address),
    .walk_last(walk_last),
    .count_frame(count_frame),
    .count_bad_word(count_bad_word)
  );

  // Classifier
  rxq_classifier u_classifier (
    .clk(core_clk),
    .rst(core_rst),
    .walk_active(walk_active),
    .walk_address(walk_address),
    .word_valid(word_valid),
    .word(word),
    .miss_action(miss_action),
    .miss_function(miss_function),
    .miss_pool(miss_pool),
    .commit_key(commit_key),
    .commit_action(commit_action),
    .stage1_valid(stage1_valid),
    .stage1_word(stage1_word),
    .stage3_valid(stage3_valid),
    .stage3_kind(stage3_kind),
    .stage3_payload(stage3_payload),
    .stage4_valid(stage4_valid),
    .stage4_kind(stage4_kind),
    .stage4_payload(stage4_payload),
    .stage4_function(stage4_function),
    .stage4_queue(stage4_queue),
    .stage4_queue_high(stage4_queue_high),
    .stage4_queue_low(stage4_queue_low),
    .stage4_queued(stage4_queued),
    .stage4_hit(stage4_hit),
    .stage4_miss_discard(stage4_miss_discard),
    .filter_key_value(filter_key_value),
    .filter_action_value(filter_action_value),
    .count_filter_miss(count_filter_miss)
  );

  // Descriptor cache
  // Bits 127:72 of each fetched descriptor are reserved and ignored.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fetch_lines[k] = descriptor_t'(host_fetch_rsp_data[128*k +: 72]);
    end
  end

  rxq_desc_cache #(.SLOTS(FETCH_SLOTS)) u_desc_cache (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .walk_active(walk_active),
    .walk_last(walk_last),
    .stage3_payload(stage3_payload),
    .stage4_valid(stage4_valid),
    .stage4_kind(stage4_kind),
    .stage4_payload(stage4_payload),
    .stage4_function(stage4_function),
    .stage4_queue(stage4_queue),
    .stage4_queue_high(stage4_queue_high),
    .stage4_queue_low(stage4_queue_low),
    .stage4_queued(stage4_queued),
    .stage4_hit(stage4_hit),
    .stage4_miss_discard(stage4_miss_discard),
    .demand_window(demand_window),
    .idle_periods(idle_periods),
    .over_share(over_share),
    .completion_tail(completion_tail),
    .deliver(deliver),
    .deliver_function(deliver_function),
    .discard(discard),
    .completion_write(completion_write),
    .completion_number(completion_number),
    .completion_data(completion_data),
    .count_no_descriptor(count_no_descriptor),
    .count_queue_off(count_queue_off),
    .count_over_share(count_over_share),
    .drain_full(drain_full),
    .lookup_enabled(lookup_enabled),
    .lookup_draining(lookup_draining),
    .control_status(control_status),
    .drain_start(drain_start),
    .drain_done(drain_done),
    .drain_done_queue(drain_done_queue),
    .drain_probe_queue(drain_probe_queue),
    .drain_probe_busy(drain_probe_busy),
    .stage5_valid(stage5_valid),
    .stage5_kind(stage5_kind),
    .stage5_payload(stage5_payload),
    .stage6_valid(stage6_valid),
    .stage6_kind(stage6_kind),
    .stage6_payload(stage6_payload),
    .stage6_enable(stage6_enable),
    .queue_active(queue_active),
    .queue_first(queue_first),
    .queue_prefetch(queue_prefetch),
    .queue_short(queue_short),
    .cached_count(cached_count),
    .lines_ahead(lines_ahead),
    .first_fetch_waiting(first_fetch_waiting),
    .prefetch_waiting(prefetch_waiting),
    .fetch_queue_next(fetch_queue_next),
    .doorbell_queue(db_out_data.queue_number),
    .operation_queue(operation_queue),
    .doorbell_active(doorbell_active),
    .doorbell_fenced(doorbell_fenced),
    .doorbell_fifo_clear(doorbell_fifo_clear),
    .doorbell_phase(doorbell_taken[6]),
    .issue_count(issue_count),
    .issue_ahead(issue_ahead),
    .issue_first(issue_first),
    .issue_prefetch(issue_prefetch),
    .issue_active(issue_active),
    .issue_idle(issue_idle),
    .issue_oldest_valid(issue_oldest_valid),
    .issue_oldest_start(issue_oldest_start),
    .free_slot(free_slot),
    .free_count(free_count),
    .prefetch_room(prefetch_room),
    .allocate(allocate),
    .allocate_start(allocate_start),
    .allocate_count(allocate_count),
    .reclaim_request(reclaim_request),
    .reclaim_queue(reclaim_queue),
    .reclaim_start(reclaim_start),
    .reclaim_ready(reclaim_ready),
    .reclaim_chosen(reclaim_chosen),
    .host_fetch_rsp_valid(host_fetch_rsp_valid),
    .host_fetch_rsp_tag(host_fetch_rsp_tag),
    .fetch_lines(fetch_lines),
    .host_cmd_valid(host_cmd_valid),
    .host_cmd_data(command)
  );

  assign host_cmd_data = command;

  // Ring manager
  rxq_ring_manager u_ring_manager (
    .clk(core_clk),
    .rst(core_rst),
    .walk_active(walk_active),
    .walk_last(walk_last),
    .walk_address(walk_address),
    .stage3_valid(stage3_valid),
    .stage3_kind(stage3_kind),
    .stage3_payload(stage3_payload),
    .stage4_payload(stage4_payload),
    .lookup_enabled(lookup_enabled),
    .lookup_draining(lookup_draining),
    .stage5_valid(stage5_valid),
    .stage5_kind(stage5_kind),
    .stage5_payload(stage5_payload),
    .stage6_enable(stage6_enable),
    .stage6_payload(stage6_payload),
    .config_read_data(config_read_data),
    .pointer_read_data(pointer_read_data),
    .db_out_valid(db_out_valid),
    .db_out_data(db_out_data),
    .db_out_ready(db_out_ready),
    .bad_doorbell(count_bad_doorbell),
    .doorbell_fenced(doorbell_fenced),
    .written_sequence(doorbell_written),
    .taken_sequence(doorbell_taken),
    .fetch_valid(fetch_valid),
    .fetch_queue(fetch_queue),
    .fetch_taken(fetch_taken),
    .credits_available(credits_available),
    .pending(pending),
    .operation_queue(operation_queue),
    .issue_count(issue_count),
    .issue_first(issue_first),
    .issue_prefetch(issue_prefetch),
    .issue_active(issue_active),
    .doorbell_active(doorbell_active),
    .issue_oldest_valid(issue_oldest_valid),
    .issue_oldest_start(issue_oldest_start),
    .free_slot(free_slot),
    .free_count(free_count),
    .prefetch_room(prefetch_room),
    .allocate(allocate),
    .allocate_start(allocate_start),
    .allocate_count(allocate_count),
    .reclaim_request(reclaim_request),
    .reclaim_queue(reclaim_queue),
    .reclaim_start(reclaim_start),
    .reclaim_ready(reclaim_ready),
    .reclaim_chosen(reclaim_chosen),
    .host_fetch_req_credit(host_fetch_req_credit),
    .host_fetch_req_valid(host_fetch_req_valid),
    .host_fetch_req_addr(host_fetch_req_addr),
    .host_fetch_req_tag(host_fetch_req_tag),
    .line_request(line_request),
    .line_request_queue(line_request_queue),
    .line_grant(line_grant),
    .line_base(line_base)
  );

  // Fetch scheduler
  rxq_scheduler u_scheduler (
    .clk(core_clk),
    .rst(core_rst),
    .pending(pending),
    .queue_active(queue_active),
    .queue_first(queue_first),
    .queue_prefetch(queue_prefetch),
    .queue_short(queue_short),
    .cached_count(cached_count),
    .lines_ahead(lines_ahead),
    .free_count(free_count),
    .prefetch_room(prefetch_room),
    .credits_available(credits_available),
    .weights(weights),
    .fetch_valid(fetch_valid),
    .fetch_queue(fetch_queue),
    .fetch_queue_next(fetch_queue_next),
    .fetch_taken(fetch_taken),
    .first_fetch_waiting(first_fetch_waiting),
    .prefetch_waiting(prefetch_waiting)
  );

  // Completion write-back
  rxq_writeback u_writeback (
    .clk(core_clk),
    .rst(core_rst),
    .walk_active(walk_active),
    .walk_last(walk_last),
    .queue_enable(stage6_enable),
    .deliver(deliver),
    .deliver_function(deliver_function),
    .completion_tail(completion_tail),
    .completion_write(completion_write),
    .completion_number(completion_number),
    .completion_data(completion_data),
    .host_ack_valid(host_ack_valid),
    .host_ack_tag(host_ack_tag),
    .host_wb_valid(host_wb_valid),
    .host_wb_addr(host_wb_addr),
    .host_wb_mask(host_wb_mask),
    .host_wb_data(host_wb_data),
    .host_wb_credit(host_wb_credit),
    .merge_limit(merge_limit),
    .weights(weights),
    .over_share(over_share),
    .entry_released(entry_released),
    .stray_ack(count_stray_ack),
    .sent_entries(sent_entries),
    .unsent_entries(unsent_entries),
    .line_request(line_request),
    .line_request_queue(line_request_queue),
    .line_grant(line_grant),
    .line_base(line_base)
  );

  // Configuration and responses
  rxq_config #(.SLOTS(FETCH_SLOTS)) u_config (
    .clk(core_clk),
    .rst(core_rst),
    .walk_active(walk_active),
    .walk_last(walk_last),
    .stage1_valid(stage1_valid),
    .stage1_word(stage1_word),
    .stage3_valid(stage3_valid),
    .stage3_kind(stage3_kind),
    .stage3_payload(stage3_payload),
    .stage4_valid(stage4_valid),
    .stage4_kind(stage4_kind),
    .stage4_payload(stage4_payload),
    .stage5_kind(stage5_kind),
    .stage5_payload(stage5_payload),
    .stage6_valid(stage6_valid),
    .stage6_kind(stage6_kind),
    .stage6_payload(stage6_payload),
    .filter_key_value(filter_key_value),
    .filter_action_value(filter_action_value),
    .lookup_enabled(lookup_enabled),
    .lookup_draining(lookup_draining),
    .control_status(control_status),
    .drain_start(drain_start),
    .config_read_data(config_read_data),
    .pointer_read_data(pointer_read_data),
    .issue_count(issue_count),
    .issue_ahead(issue_ahead),
    .issue_idle(issue_idle),
    .miss_action(miss_action),
    .miss_function(miss_function),
    .miss_pool(miss_pool),
    .demand_window(demand_window),
    .idle_periods(idle_periods),
    .merge_limit(merge_limit),
    .weights(weights),
    .commit_key(commit_key),
    .commit_action(commit_action),
    .count_frame(count_frame),
    .count_filter_miss(count_filter_miss),
    .count_no_descriptor(count_no_descriptor),
    .count_queue_off(count_queue_off),
    .count_over_share(count_over_share),
    .count_bad_doorbell(count_bad_doorbell),
    .count_stray_ack(count_stray_ack),
    .count_bad_word(count_bad_word),
    .drain_full(drain_full),
    .drain_done(drain_done),
    .drain_done_queue(drain_done_queue),
    .drain_probe_queue(drain_probe_queue),
    .drain_probe_busy(drain_probe_busy),
    .sent_entries(sent_entries),
    .unsent_entries(unsent_entries),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_ready(rsp_ready),
    .response_sent(response_sent)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
