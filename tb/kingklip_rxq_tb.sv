// Receive queue manager testbench

`timescale 1ns / 1ps

module kingklip_rxq_tb #(
  parameter int FETCH_SLOTS = rxq_pkg::FETCH_SLOTS_DEFAULT
);
  import rxq_tb_pkg::*;

  localparam int HOLD_BUDGET = 8 * (FETCH_SLOTS - 4);
  localparam int BLOCK_HOLD = 16;
  localparam int REQUEST_WAIT = 16;
  localparam int SUPPORTED_ROUND_TRIP = HOLD_BUDGET - BLOCK_HOLD - REQUEST_WAIT;
  // Give each slot above the default 48 more cycles of warm-up
  // A single queue at the full rate keeps about one line in flight per slot, and at 48 slots it
  // still ramps up 2,000 cycles after its first frame.
  localparam int WARM_UP_CYCLES = 4 * 256 + 2 * HOLD_BUDGET + 48 * (FETCH_SLOTS - rxq_pkg::FETCH_SLOTS_DEFAULT);
  localparam int DEMAND_LIMIT = 4 * (FETCH_SLOTS - 4) + 4;
  localparam real PCIE_PERIOD = 2.0;
  localparam longint WATCHDOG_CYCLES = 60000;
  longint watchdog_limit = WATCHDOG_CYCLES;

  // Workload round trip and demand window margin
  int demand_margin = 0;
  int demand_window = HOLD_BUDGET;
  int round_trip_percent = 90;
  int workload_round_trip = SUPPORTED_ROUND_TRIP * 9 / 10;

  // Traffic phase against the window counter
  int doorbell_wait_extra = 0;

  // Clocks
  real core_period = 1.176;
  logic core_clk = 1'b0;
  logic pcie_clk = 1'b0;
  logic pcie_running = 1'b1;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial forever begin
    #(PCIE_PERIOD / 2.0);
    if (pcie_running || pcie_clk)
      pcie_clk = ~pcie_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Design ports
  logic core_rst_n = 1'b0;
  logic pcie_rst_n = 1'b0;
  logic meta_valid;
  logic meta_ready;
  logic [127:0] meta_data;
  logic rsp_valid;
  logic rsp_ready = 1'b0;
  logic [63:0] rsp_data;
  logic host_fetch_req_valid;
  logic [63:6] host_fetch_req_addr;
  logic [5:0] host_fetch_req_tag;
  logic host_fetch_req_credit;
  logic host_fetch_rsp_valid;
  logic [5:0] host_fetch_rsp_tag;
  logic [511:0] host_fetch_rsp_data;
  logic host_cmd_valid;
  logic [159:0] host_cmd_data;
  logic host_cmd_credit;
  logic host_ack_valid;
  logic [7:0] host_ack_tag;
  logic host_wb_valid;
  logic [63:6] host_wb_addr;
  logic [3:0] host_wb_mask;
  logic [511:0] host_wb_data;
  logic host_wb_credit;
  logic db_valid;
  logic db_ready;
  logic [45:0] db_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Give the design the bench's slot count only in a build that asks for it
  // The sign-off build must leave the design's parameters alone, so it always runs the default.
`ifdef BENCH_FETCH_SLOTS
  kingklip_rxq #(
    .FETCH_SLOTS(FETCH_SLOTS)
  ) dut (
`else
  kingklip_rxq dut (
`endif
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .meta_valid(meta_valid),
    .meta_ready(meta_ready),
    .meta_data(meta_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .host_fetch_req_valid(host_fetch_req_valid),
    .host_fetch_req_addr(host_fetch_req_addr),
    .host_fetch_req_tag(host_fetch_req_tag),
    .host_fetch_req_credit(host_fetch_req_credit),
    .host_fetch_rsp_valid(host_fetch_rsp_valid),
    .host_fetch_rsp_tag(host_fetch_rsp_tag),
    .host_fetch_rsp_data(host_fetch_rsp_data),
    .host_cmd_valid(host_cmd_valid),
    .host_cmd_data(host_cmd_data),
    .host_cmd_credit(host_cmd_credit),
    .host_ack_valid(host_ack_valid),
    .host_ack_tag(host_ack_tag),
    .host_wb_valid(host_wb_valid),
    .host_wb_addr(host_wb_addr),
    .host_wb_mask(host_wb_mask),
    .host_wb_data(host_wb_data),
    .host_wb_credit(host_wb_credit),
    .pcie_clk(pcie_clk),
    .pcie_rst_n(pcie_rst_n),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .db_data(db_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Host side
  rxq_host_memory memory ();

  rxq_meta_source meta (
    .core_clk(core_clk),
    .meta_valid(meta_valid),
    .meta_ready(meta_ready),
    .meta_data(meta_data)
  );

  rxq_fetch_responder fetch (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .host_fetch_req_valid(host_fetch_req_valid),
    .host_fetch_req_addr(host_fetch_req_addr),
    .host_fetch_req_tag(host_fetch_req_tag),
    .host_fetch_req_credit(host_fetch_req_credit),
    .host_fetch_rsp_valid(host_fetch_rsp_valid),
    .host_fetch_rsp_tag(host_fetch_rsp_tag),
    .host_fetch_rsp_data(host_fetch_rsp_data)
  );

  rxq_dma_engine dma (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pcie_clk(pcie_clk),
    .host_cmd_valid(host_cmd_valid),
    .host_cmd_credit(host_cmd_credit),
    .host_wb_valid(host_wb_valid),
    .host_wb_addr(host_wb_addr),
    .host_wb_mask(host_wb_mask),
    .host_wb_data(host_wb_data),
    .host_wb_credit(host_wb_credit)
  );

  rxq_ack_generator acks (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .host_cmd_valid(host_cmd_valid),
    .host_cmd_data(host_cmd_data),
    .host_ack_valid(host_ack_valid),
    .host_ack_tag(host_ack_tag)
  );

  rxq_doorbell_driver doorbells (
    .pcie_clk(pcie_clk),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .db_data(db_data)
  );

  rxq_ref_model #(
    .FETCH_SLOTS(FETCH_SLOTS)
  ) model (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .meta_valid(meta_valid),
    .meta_ready(meta_ready),
    .meta_data(meta_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .host_fetch_req_valid(host_fetch_req_valid),
    .host_fetch_req_addr(host_fetch_req_addr),
    .host_fetch_req_tag(host_fetch_req_tag),
    .host_fetch_req_credit(host_fetch_req_credit),
    .host_fetch_rsp_valid(host_fetch_rsp_valid),
    .host_fetch_rsp_tag(host_fetch_rsp_tag),
    .host_cmd_valid(host_cmd_valid),
    .host_cmd_data(host_cmd_data),
    .host_cmd_credit(host_cmd_credit),
    .host_ack_valid(host_ack_valid),
    .host_ack_tag(host_ack_tag),
    .host_wb_valid(host_wb_valid),
    .host_wb_addr(host_wb_addr),
    .host_wb_mask(host_wb_mask),
    .host_wb_data(host_wb_data),
    .host_wb_credit(host_wb_credit),
    .pcie_clk(pcie_clk),
    .pcie_rst_n(pcie_rst_n),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .db_data(db_data)
  );

  // Bench errors
  int errors = 0;
  string test_name = "workload";
  string phase_name = "start";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %0.3f ns, cycle %0d, %s: %s", $realtime, cycle, phase_name, message);
  endfunction

  task automatic phase(string name);
    phase_name = name;
    $display("[%0d] %s: %s", cycle, test_name, name);
  endtask

  task automatic note(string message);
    $display("[%0d]   %s", cycle, message);
  endtask

  // End the run
  task automatic finish_run();
    int total;
    total = errors + model.errors + fetch.errors;
    $display("[%0d] %s: frames %0d, deliveries %0d, discards %0d/%0d/%0d/%0d (reasons 1 to 4), write-back lines %0d, responses %0d",
             cycle, test_name, model.frames_accepted, model.deliveries, model.discards[1], model.discards[2],
             model.discards[3], model.discards[4], model.wb_lines_seen, model.responses_seen);
    $display("[%0d] %s: %0d frames checked against a returned line, write-back lines %0d closed (longest wait %0d) and %0d held (at most %0d cycles past the limit)",
             cycle, test_name, model.fill_checks, model.closed_lines, model.max_closed_wait, model.held_lines,
             model.max_held_excess);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  // Watchdog
  always @(posedge core_clk)
    if (cycle == watchdog_limit) begin
      fail("watchdog expired");
      finish_run();
    end

  // Response sink
  logic [31:0] random_state = 32'h7e57_c0de;
  int rsp_ready_percent = 100;
  logic rsp_hold = 1'b0;

  function automatic int random_below(int limit);
    random_state = next_random(random_state);
    return (limit <= 1) ? 0 : int'(random_state % 32'(limit));
  endfunction

  always @(negedge core_clk)
    rsp_ready = !rsp_hold && random_below(100) < rsp_ready_percent;

  // Configuration responses
  logic [63:0] responses [logic [7:0]];
  logic tag_busy [256] = '{default: 1'b0};
  int tag_status [256] = '{default: -1};
  int tags_in_use = 0;
  logic [7:0] next_tag = 8'd0;

  always @(posedge core_clk)
    if (core_rst_n && rsp_valid && rsp_ready && tag_busy[rsp_data[63:56]]) begin
      response_t response;
      response = rsp_data;
      responses[response.tag] = rsp_data;
      tag_busy[response.tag] = 1'b0;
      tags_in_use--;
      if (tag_status[response.tag] >= 0 && int'(response.status) != tag_status[response.tag])
        fail($sformatf("configuration tag %0d (table index %0d field %0d) got status %0d, the test needs %0d",
                       response.tag, response.index, response.field, response.status,
                       tag_status[response.tag]));
      tag_status[response.tag] = -1;
    end

  // Accepted word monitor
  logic measuring = 1'b0;
  longint measure_first = 0;
  longint measure_last = 0;
  int measure_frames = 0;
  int words_in_window = 0;
  logic counting_words = 1'b0;
  longint tag_accepted [256] = '{default: -1};

  always @(posedge core_clk)
    if (core_rst_n && meta_valid && meta_ready) begin
      if (counting_words)
        words_in_window++;
      if (meta_data[127:126] == KIND_WRITE || meta_data[127:126] == KIND_READ)
        tag_accepted[meta_data[125:118]] = cycle;
      if (measuring && meta_data[127:126] == KIND_FRAME) begin
        if (measure_frames == 0)
          measure_first = cycle;
        measure_last = cycle;
        measure_frames++;
      end
    end

  // Configuration access
  // These functions only queue words. Words take effect and are answered in order, so a test waits
  // with wait_config only where it needs the answers or their effect.

  function automatic logic [7:0] post_config(logic [1:0] kind, int table_number, int index, int field,
                                             logic [31:0] data, int status);
    logic [7:0] tag;
    if (tags_in_use >= 250) begin
      fail("the test queued more configuration words than it has tags");
      return next_tag;
    end
    while (tag_busy[next_tag])
      next_tag++;
    tag = next_tag;
    next_tag++;
    tag_busy[tag] = 1'b1;
    tags_in_use++;
    tag_status[tag] = status;
    tag_accepted[tag] = -1;
    responses.delete(tag);
    meta.send(config_word(kind, tag, table_number, index, field, data));
    return tag;
  endfunction

  function automatic void post_write(int table_number, int index, int field, logic [31:0] data);
    void'(post_config(KIND_WRITE, table_number, index, field, data, int'(STATUS_DONE)));
  endfunction

  function automatic void write_status(int table_number, int index, int field, logic [31:0] data,
                                       logic [1:0] status);
    void'(post_config(KIND_WRITE, table_number, index, field, data, int'(status)));
  endfunction

  function automatic void read_status(int table_number, int index, int field, logic [1:0] status);
    void'(post_config(KIND_READ, table_number, index, field, 32'h5a5a_0000 | 32'(index), int'(status)));
  endfunction

  // Read a register whose value only the test knows
  function automatic void read_expect(int table_number, int index, int field, logic [31:0] value,
                                      logic [31:0] mask);
    while (tag_busy[next_tag])
      next_tag++;
    model.expect_read(next_tag, value, mask);
    void'(post_config(KIND_READ, table_number, index, field, 32'h0, int'(STATUS_DONE)));
  endfunction

  // Drop every pending answer, for a core reset
  function automatic void forget_config();
    tag_busy = '{default: 1'b0};
    tags_in_use = 0;
  endfunction

  task automatic wait_response(input logic [7:0] tag);
    int waited;
    waited = 0;
    while (!responses.exists(tag)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 8000) begin
        fail($sformatf("no response to configuration tag %0d", tag));
        finish_run();
      end
    end
  endtask

  // Wait for every posted configuration word
  task automatic wait_config();
    int waited;
    waited = 0;
    while (tags_in_use > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%0d configuration responses missing", tags_in_use));
        finish_run();
      end
    end
  endtask

  // Bring the block out of reset
  task automatic bring_up();
    phase("reset");
    core_rst_n = 1'b0;
    pcie_rst_n = 1'b0;
    repeat (16)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    pcie_rst_n = 1'b1;
    repeat (4)
      @(negedge core_clk);
  endtask

  // Filter and queue setup
  logic [47:0] function_mac [64] = '{default: '0};
  logic function_vlan_present [64] = '{default: 1'b0};
  logic [11:0] function_vlan_id [64] = '{default: '0};
  logic way_used [1024] = '{default: 1'b0};
  int generation [256] = '{default: 0};
  int ring_sizes [256] = '{default: 0};

  function automatic logic [47:0] make_mac(int function_number, int variant);
    return {8'h02, 8'(variant), 8'h4b, 8'(function_number * 37 + variant), 8'(function_number), 8'h10};
  endfunction

  function automatic int queue_count(int pool);
    return (pool == 0) ? 1 : (pool == 1) ? 2 : 4;
  endfunction

  function automatic void post_filter(int index, logic [47:0] mac, logic vlan_present, logic [11:0] vlan_id,
                             int function_number, int pool);
    post_write(TABLE_FILTER, index, FIELD_KEY_LOW, mac[31:0]);
    post_write(TABLE_FILTER, index, FIELD_KEY_HIGH, key_high_value(1'b1, mac, vlan_present, vlan_id));
    post_write(TABLE_FILTER, index, FIELD_ACTION, action_value(function_number, pool));
    post_write(TABLE_FILTER, index, FIELD_COMMIT, 32'h1);
  endfunction

  // Place a filter entry for a function in a free way of its set
  function automatic void add_function(int function_number, int pool, logic vlan_present, logic [11:0] vlan_id);
    logic [47:0] mac;
    int index;
    int variant;
    variant = 0;
    do begin
      mac = make_mac(function_number, variant);
      index = -1;
      for (int way = 0; way < 4 && index < 0; way++)
        if (!way_used[int'(filter_set(mac, vlan_present, vlan_id)) * 4 + way])
          index = int'(filter_set(mac, vlan_present, vlan_id)) * 4 + way;
      variant++;
    end while (index < 0);
    way_used[index] = 1'b1;
    function_mac[function_number] = mac;
    function_vlan_present[function_number] = vlan_present;
    function_vlan_id[function_number] = vlan_id;
    post_filter(index, mac, vlan_present, vlan_id, function_number, pool);
  endfunction

  // Route misses to a default function
  function automatic void set_default_function(int function_number, int pool);
    post_write(TABLE_GLOBAL, 0, FIELD_MISS_CONTROL, (32'(pool) << 16) | (32'(function_number) << 8) | 32'h1);
    function_mac[function_number] = 48'h0200_dead_0001;
    function_vlan_present[function_number] = 1'b0;
  endfunction

  function automatic void post_queue(int queue, int size);
    logic [63:0] base;
    generation[queue]++;
    ring_sizes[queue] = size;
    base = ring_base(queue, generation[queue]);
    post_write(TABLE_QUEUE, queue, FIELD_BASE_LOW, base[31:0]);
    post_write(TABLE_QUEUE, queue, FIELD_BASE_HIGH, base[63:32]);
    post_write(TABLE_QUEUE, queue, FIELD_SIZE, 32'(size));
    post_write(TABLE_QUEUE, queue, FIELD_CONTROL, 32'h1);
  endfunction

  // Start host rings once the enables have been answered
  function automatic void start_rings(int queues[$], int chunk, int ahead, logic automatic_posting);
    foreach (queues[i])
      dma.start_ring(queues[i], ring_base(queues[i], generation[queues[i]]), ring_sizes[queues[i]], chunk, ahead,
                     automatic_posting);
  endfunction

  task automatic setup_queues(int queues[$], int size, int chunk, int ahead, logic automatic_posting);
    foreach (queues[i]) begin
      if (tags_in_use > 192)
        wait_config();
      post_queue(queues[i], size);
    end
    wait_config();
    start_rings(queues, chunk, ahead, automatic_posting);
  endtask

  function automatic target_t queue_target(int queue);
    target_t target;
    target.mac = function_mac[queue / 4];
    target.vlan_present = function_vlan_present[queue / 4];
    target.vlan_id = function_vlan_id[queue / 4];
    target.rss_low = 2'(queue % 4);
    return target;
  endfunction

  function automatic void start_traffic(int queues[$], int rate);
    target_t targets[$];
    foreach (queues[i])
      targets.push_back(queue_target(queues[i]));
    meta.set_targets(targets);
    meta.rate_per_mille = rate;
    meta.traffic = 1'b1;
  endfunction

  function automatic void send_frame(int queue);
    target_t target;
    target = queue_target(queue);
    meta.send(frame_word(target.mac, target.vlan_present, target.vlan_id, 14'(64 + random_below(1500)),
                         {random_state[31:2], target.rss_low}, 19'(random_below(1 << 19))));
    random_state = next_random(random_state);
  endfunction

  // Set the fetch round trip and the demand window to match it
  function automatic void set_round_trip(int cycles, int jitter);
    fetch.round_trip = cycles;
    fetch.jitter = jitter;
    demand_window = cycles + jitter / 2 + BLOCK_HOLD + demand_margin;
    post_write(TABLE_GLOBAL, 0, FIELD_DEMAND_WINDOW, 32'(demand_window));
  endfunction

  // Queue lists
  function automatic void add_queues(ref int queues[$], input int function_number, input int pool);
    for (int i = 0; i < queue_count(pool); i++)
      queues.push_back(function_number * 4 + i);
  endfunction

  // Waits
  task automatic run_cycles(longint cycles);
    longint start;
    start = cycle;
    while (cycle < start + cycles) begin
      @(posedge core_clk);
      if ((cycle - start) % 2000 == 1999)
        note($sformatf("%0d cycles, %0d frames, %0d deliveries, %0d discards", cycle - start,
                       model.frames_accepted, model.deliveries, model.total_discards()));
    end
  endtask

  task automatic quiesce();
    int waited;
    meta.traffic = 1'b0;
    waited = 0;
    while (!meta.idle() || model.pending_commands() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 5000) begin
        fail("metadata words not taken");
        finish_run();
      end
    end
    repeat (16)
      @(posedge core_clk);
  endtask

  task automatic wait_doorbells();
    int waited;
    waited = 0;
    while (doorbells.backlog() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail("doorbells not taken");
        finish_run();
      end
    end
    repeat (64 + doorbell_wait_extra)
      @(posedge core_clk);
  endtask

  task automatic wait_released(int limit);
    int waited;
    waited = 0;
    while (model.outstanding_entries() > limit) begin
      @(posedge core_clk);
      waited++;
      if (waited > 10000) begin
        fail($sformatf("%0d completions not written back", model.outstanding_entries()));
        finish_run();
      end
    end
  endtask

  // Read every counter while nothing is in flight
  task automatic check_counters();
    logic [31:0] values [8:15];
    logic [7:0] tags [8:15];
    quiesce();
    wait_doorbells();
    wait_released(0);
    repeat (32)
      @(posedge core_clk);
    for (int field = 8; field <= 15; field++)
      tags[field] = post_config(KIND_READ, TABLE_GLOBAL, 0, field, 32'h0, int'(STATUS_DONE));
    wait_config();
    for (int field = 8; field <= 15; field++)
      values[field] = responses[tags[field]][31:0];
    note($sformatf("counters: frames %0d, misses %0d, no descriptor %0d, queue off %0d, over share %0d, bad doorbells %0d, stray acks %0d, bad words %0d",
                   values[8], values[9], values[10], values[11], values[12], values[13], values[14], values[15]));
  endtask

  // Measure discards over a window
  task automatic measure_window(input int queues[$], input longint cycles, input string label,
                                output int discards);
    int at_start [$];
    int after;
    foreach (queues[i])
      at_start.push_back(model.queue_discards[queues[i]]);
    model.fetch_occupancy_sum = 0;
    model.fetch_occupancy_cycles = 0;
    model.fetch_occupancy_max = 0;
    run_cycles(cycles);
    note($sformatf("fetches in flight: %0.1f on average, %0d at most", real'(model.fetch_occupancy_sum) /
                   real'(model.fetch_occupancy_cycles), model.fetch_occupancy_max));
    discards = 0;
    foreach (queues[i]) begin
      after = model.queue_discards[queues[i]];
      discards += after - at_start[i];
      if (after != at_start[i])
        note($sformatf("queue %0d: %0d discards", queues[i], after - at_start[i]));
    end
    note($sformatf("%s: %0d discards in %0d cycles", label, discards, cycles));
  endtask

  // Fill the completion queue from some queues, then offer one frame to each of others
  // The probed functions hold no entry, so none of their frames may get reason 4, whatever
  // their traffic before.
  task automatic probe_shares(input int loaders[$], input int probes[$]);
    int over_share_before;
    int waited;
    quiesce();
    wait_released(0);
    acks.paused = 1'b1;
    start_traffic(loaders, 1000);
    waited = 0;
    while (model.outstanding_entries() <= 192 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    quiesce();
    note($sformatf("%0d completions outstanding, %0d reason 4 discards", model.outstanding_entries(),
                   model.discards[REASON_OVER_SHARE]));
    if (model.outstanding_entries() <= 192)
      fail("the completion queue did not pass the share limit");
    over_share_before = model.discards[REASON_OVER_SHARE];
    foreach (probes[i])
      send_frame(probes[i]);
    quiesce();
    if (model.discards[REASON_OVER_SHARE] != over_share_before)
      fail($sformatf("%0d reason 4 discards for functions that hold no entry",
                     model.discards[REASON_OVER_SHARE] - over_share_before));
    acks.paused = 1'b0;
    wait_released(0);
  endtask

  //--------------------------------------------------------------------------------------------
  // Sustained workload
  task automatic run_workload();
    int functions [6] = '{3, 14, 22, 37, 49, 60};
    int pools [6] = '{2, 1, 0, 3, 1, 0};
    int queues [$];
    int order [$];
    int discards;
    real interval;
    bring_up();

    phase("configuration");
    set_default_function(55, 1);
    for (int i = 0; i < 6; i++) begin
      add_function(functions[i], pools[i], i == 1 || i == 4, 12'(16'h0100 + 16'(i * 7)));
      post_write(TABLE_FUNCTION, 0 + functions[i], FIELD_WEIGHT, 32'(2 * queue_count(pools[i])));
      add_queues(queues, functions[i], pools[i]);
    end
    post_write(TABLE_FUNCTION, 55, FIELD_WEIGHT, 32'h4);
    add_queues(queues, 55, 1);
    post_write(TABLE_GLOBAL, 0, FIELD_MERGE_LIMIT, 32'd12);
    set_round_trip(workload_round_trip, 0);
    acks.delay = 16;
    acks.jitter = 16;
    setup_queues(queues, 8, 4, 64, 1'b1);
    note($sformatf("%0d queues of 7 functions, fetch round trip %0d cycles (%0d fetch slots)", queues.size(),
                   workload_round_trip, FETCH_SLOTS));
    wait_doorbells();
    run_cycles(workload_round_trip + 100);

    // Interleave the queues of all functions
    for (int k = 0; k < 4; k++)
      foreach (queues[i])
        if (queues[i] % 4 == k)
          order.push_back(queues[i]);

    phase("warm-up");
    start_traffic(order, 1000);
    run_cycles(WARM_UP_CYCLES);

    phase("sustained window");
    measure_frames = 0;
    measuring = 1'b1;
    measure_window(queues, 6000, "sustained window", discards);
    measuring = 1'b0;
    if (discards != 0)
      fail($sformatf("%0d discards in the sustained window", discards));
    interval = real'(measure_last - measure_first) / real'(measure_frames - 1);
    note($sformatf("%0d frames accepted in the window", measure_frames));
    $display("FIGURE frame_interval_cycles %0.3f", interval);
    if (interval > 2.0)
      fail($sformatf("frame interval %0.3f cycles, the limit is 2.0", interval));

    phase("drain and read back");
    check_counters();
    foreach (queues[i])
      read_expect(TABLE_QUEUE, queues[i], FIELD_TAIL, 32'(dma.ring_posted[queues[i]] % 256), 32'hFFFF);
    for (int i = 0; i < 6; i++)
      read_status(TABLE_FUNCTION, functions[i], FIELD_WEIGHT, STATUS_DONE);
  endtask

  //--------------------------------------------------------------------------------------------
  // One function, then one queue
  task automatic run_single();
    int function_queues [$];
    int single_queue [$];
    int demand_queue [$];
    int discards;
    int requests_before;
    int waited;
    longint returned;
    bring_up();

    phase("configuration");
    add_function(12, 2, 1'b0, 12'h0);
    add_function(33, 0, 1'b1, 12'h2c1);
    post_write(TABLE_FUNCTION, 12, FIELD_WEIGHT, 32'd8);
    add_queues(function_queues, 12, 2);
    single_queue.push_back(33 * 4);
    set_round_trip(workload_round_trip, 0);
    acks.delay = 10;
    acks.jitter = 20;
    setup_queues(function_queues, 9, 4, 192, 1'b1);
    setup_queues(single_queue, 10, 4, 256, 1'b1);
    wait_doorbells();
    run_cycles(workload_round_trip + 100);

    phase("one function, four queues");
    start_traffic(function_queues, 1000);
    run_cycles(WARM_UP_CYCLES);
    measure_window(function_queues, 3000, "one function", discards);
    if (discards != 0)
      fail($sformatf("one function at one frame every two cycles: %0d discards after warm-up", discards));

    phase("one queue");
    start_traffic(single_queue, 1000);
    run_cycles(WARM_UP_CYCLES);
    measure_window(single_queue, 4000, "one queue", discards);
    if (discards != 0)
      fail($sformatf("one queue with frames two cycles apart: %0d discards after warm-up", discards));
    note($sformatf("one queue: %0d deliveries, %0d line turns", model.queue_deliveries[single_queue[0]],
                   model.queue_deliveries[single_queue[0]] / 4));

    phase("demand from discarded frames");
    add_function(44, 0, 1'b0, 12'h0);
    demand_queue.push_back(176);
    setup_queues(demand_queue, 8, 4, 255, 1'b0);
    start_traffic(demand_queue, 1000);
    run_cycles(3 * demand_window);
    requests_before = model.queue_requests[176];
    returned = model.latest_response(176);
    dma.post(176, 32);
    waited = 0;
    while (model.latest_response(176) == returned && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    note($sformatf("%0d fetches issued before the first line returned", model.queue_requests[176] - requests_before));
    if (model.queue_requests[176] - requests_before < 2)
      fail("no prefetch for a queue whose demand came from discarded frames");

    phase("shares after line rate");
    probe_shares(function_queues, '{132, 176});

    phase("queue order within a function");
    queue_order(function_queues);

    phase("drain");
    check_counters();
  endtask

  function automatic string queue_list(int queues[$]);
    string text;
    text = "";
    foreach (queues[i])
      text = {text, (i == 0) ? "" : ", ", $sformatf("%0d", queues[i])};
    return text;
  endfunction

  // Read the cached count and lines ahead of a queue
  task automatic read_cache(input int queue, output int cached, output int ahead);
    logic [7:0] tag;
    tag = post_config(KIND_READ, TABLE_QUEUE, queue, FIELD_STATUS, 32'h0, int'(STATUS_DONE));
    wait_response(tag);
    cached = int'(responses[tag][2:0]);
    ahead = int'(responses[tag][13:8]);
  endtask

  // Empty the queues of one function while no fetch credit is left, then grant one at a time
  // All four then want a first fetch with nothing held, so they must fetch in queue order. The
  // queues of function 33 keep a line cached meanwhile, which no other function may count.
  task automatic queue_order(int queues[$]);
    int cached;
    int ahead;
    int neighbours [$];
    int requests_before [4];
    int order [$];
    int waited;
    int stalled;
    int last;

    // Give every queue of function 33 a cached line
    neighbours = '{133, 134, 135};
    setup_queues(neighbours, 5, 4, 31, 1'b0);
    foreach (neighbours[i])
      dma.post(neighbours[i], 4);
    wait_doorbells();
    for (int attempt = 0; attempt < 8; attempt++) begin
      read_cache(132, cached, ahead);
      if (cached == 4)
        break;
      send_frame(132);
      quiesce();
      run_cycles(200);
    end
    note($sformatf("queue 132 holds %0d cached", cached));

    // Use up the fetch credits on queue 176
    // Post a line for every slot, so that the queue runs out of credits before it runs out of
    // posted lines at any slot count.
    fetch.credit_delay = 100000;
    dma.post(176, 4 * FETCH_SLOTS);
    wait_doorbells();
    start_traffic('{176}, 500);
    stalled = 0;
    while (stalled < 300) begin
      last = model.queue_requests[176];
      @(posedge core_clk);
      stalled = (model.queue_requests[176] == last) ? stalled + 1 : 0;
    end
    quiesce();

    // Empty the function's queues, which then wait for a fetch
    foreach (queues[k])
      for (int attempt = 0; attempt < 40; attempt++) begin
        read_cache(queues[k], cached, ahead);
        if (cached == 0 && ahead == 0)
          break;
        send_frame(queues[k]);
        quiesce();
      end
    foreach (requests_before[k])
      requests_before[k] = model.queue_requests[queues[k]];

    // Wait until the frames that emptied the queues have left the demand count
    // A window longer than the wait would leave the last queue emptied short, and a short queue
    // rightly goes first.
    run_cycles(100 + 2 * (demand_window + 8));

    // Grant credits one at a time and note the order of the function's fetches
    for (int grant = 0; grant < 12 && order.size() < 3; grant++) begin
      fetch.grant_credits(1);
      waited = 0;
      last = order.size();
      while (order.size() == last && waited < 60) begin
        @(posedge core_clk);
        waited++;
        foreach (requests_before[k])
          if (model.queue_requests[queues[k]] != requests_before[k]) begin
            order.push_back(queues[k]);
            requests_before[k] = model.queue_requests[queues[k]];
          end
      end
    end
    note($sformatf("the first three fetches went to queues %s", queue_list(order)));
    if (order.size() < 3 || order[0] != queues[0] || order[1] != queues[1] || order[2] != queues[2])
      fail($sformatf("queues holding nothing fetched in the order %s, not in queue order", queue_list(order)));
    fetch.credit_delay = 2;
    fetch.return_credits();
    run_cycles(300);
  endtask

  //--------------------------------------------------------------------------------------------
  // Uncontended latency
  task automatic run_latency();
    int queues [$];
    int empty_queue [$];
    int checks_before;
    int delivered;
    int waited;
    longint returned;
    bring_up();

    phase("configuration");
    add_function(5, 0, 1'b0, 12'h0);
    add_function(6, 0, 1'b0, 12'h0);
    queues.push_back(20);
    set_round_trip(40, 0);
    setup_queues(queues, 6, 4, 48, 1'b1);
    wait_doorbells();
    run_cycles(200);

    phase("single frames");
    for (int i = 0; i < 12; i++) begin
      send_frame(20);
      if (i == 5)
        send_frame(24);
      if (i == 8)
        meta.send(frame_word(48'h0200_0000_beef, 1'b0, 12'h0, 14'd64, 32'h0, 19'h1));
      quiesce();
      run_cycles(40);
    end
    read_expect(TABLE_GLOBAL, 0, FIELD_ID, BLOCK_ID, 32'hFFFF_FFFF);

    phase("line returned to an empty queue");
    add_function(7, 0, 1'b0, 12'h0);
    empty_queue.push_back(28);
    setup_queues(empty_queue, 6, 1, 63, 1'b0);
    checks_before = model.fill_checks;
    for (int i = 0; i < 6; i++) begin
      delivered = model.queue_deliveries[28];
      send_frame(28);
      quiesce();
      if (model.queue_deliveries[28] != delivered)
        fail("a frame to the empty queue got a descriptor");

      // Post one descriptor and offer a frame in the cycle after which it must be taken
      returned = model.latest_response(28);
      dma.post(28, 1);
      waited = 0;
      while (model.latest_response(28) == returned && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      returned = model.latest_response(28);
      while (cycle < returned + 7)
        @(posedge core_clk);

      // Read the cache state ahead of the frame on every second round
      if (i % 2 == 1)
        read_expect(TABLE_QUEUE, 28, FIELD_STATUS, 32'h0000_0001, 32'h0000_3F07);
      send_frame(28);
      quiesce();
      if (model.queue_deliveries[28] != delivered + 1)
        fail($sformatf("the frame accepted 8 cycles after the line returned to the empty queue got no descriptor"));
    end
    note($sformatf("%0d frames accepted 8 or 9 cycles after a line returned to the empty queue",
                   model.fill_checks - checks_before));
    if (model.fill_checks - checks_before != 6)
      fail("the reference model did not check every frame after a returned line");

    note($sformatf("largest accept-to-command latency %0d cycles", model.max_latency));
    $display("FIGURE command_latency_cycles %0d", model.max_latency);
    if (model.max_latency > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles, the limit is %0d", model.max_latency, LATENCY_LIMIT));
    check_counters();
  endtask

  //--------------------------------------------------------------------------------------------
  // Resets
  task automatic reset_traffic_setup(ref int queues[$]);
    queues.delete();
    way_used = '{default: 1'b0};
    add_function(40, 2, 1'b0, 12'h0);
    add_function(41, 2, 1'b1, 12'h077);
    add_queues(queues, 40, 2);
    add_queues(queues, 41, 2);
    setup_queues(queues, 6, 2, 32, 1'b1);
  endtask

  // Hold the core in reset and clear the host side with it
  task automatic core_reset_pulse(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    meta.traffic = 1'b0;
    meta.flush();
    dma.stop_all_rings();
    doorbells.flush();
    forget_config();
    repeat (cycles)
      @(negedge core_clk);
  endtask

  task automatic run_resets();
    int queues [$];
    int delivered;
    int lines;
    int ready_low;
    logic [7:0] tag;
    longint release_cycle;
    longint accept_cycle;
    bring_up();

    phase("traffic before resets");
    set_round_trip(60, 20);
    fetch.reorder = 1'b1;
    reset_traffic_setup(queues);
    wait_doorbells();
    start_traffic(queues, 600);
    run_cycles(1500);

    phase("core reset in mid-traffic");

    // Grant one credit per link after this reset, in the cycle after the release, so that a
    // lost pulse stops the block for good
    dma.command_initial_credits = 1;
    dma.wb_initial_credits = 1;
    fetch.initial_credits = 1;
    core_reset_pulse(20);
    delivered = model.deliveries;
    lines = model.wb_lines_seen;
    tag = post_config(KIND_READ, TABLE_GLOBAL, 0, FIELD_ID, 32'h0, int'(STATUS_DONE));
    doorbells.post(doorbell_word(40, 160, 16'd3, 16'h0));
    core_rst_n = 1'b1;
    release_cycle = cycle;
    @(negedge core_clk);
    acks.send_stray(8'd17);
    accept_cycle = 0;
    while (accept_cycle == 0 && cycle < release_cycle + 400) begin
      @(posedge core_clk);
      if (meta_valid && meta_ready)
        accept_cycle = cycle;
    end
    note($sformatf("first word taken %0d cycles after the release", accept_cycle - release_cycle));
    if (accept_cycle == 0 || accept_cycle - release_cycle > WALK_CYCLES + 8)
      fail("the first word after a core reset was not taken in the first even cycle after the walk");
    wait_response(tag);
    reset_traffic_setup(queues);
    wait_doorbells();
    start_traffic(queues, 600);
    run_cycles(400);
    if (model.deliveries == delivered || model.wb_lines_seen == lines)
      fail("no deliveries or write-back lines with one credit per link after the core reset");
    check_counters();
    dma.command_initial_credits = 24;
    dma.wb_initial_credits = 8;
    fetch.initial_credits = 16;
    dma.grant_credits(23, 7);
    fetch.grant_credits(15);
    if (model.bad_doorbells_seen != 1 || model.stray_acks_seen != 1)
      fail($sformatf("after the core reset: %0d bad doorbells and %0d stray acknowledgements seen, expected 1 and 1",
                     model.bad_doorbells_seen, model.stray_acks_seen));
    delivered = model.deliveries;
    start_traffic(queues, 600);
    run_cycles(1000);
    if (model.deliveries == delivered)
      fail("no deliveries after the core reset");

    phase("PCIe reset in mid-traffic");
    for (int round = 0; round < 12; round++)
      foreach (queues[i])
        if (dma.posted_ahead(queues[i]) < 60)
          dma.post(queues[i], 1);
    repeat (20)
      @(negedge pcie_clk);
    pcie_rst_n = 1'b0;
    repeat (4)
      @(negedge pcie_clk);
    pcie_rst_n = 1'b1;
    dma.ring_all();
    delivered = model.deliveries;
    run_cycles(1500);
    if (model.deliveries == delivered)
      fail("no deliveries after the PCIe reset");
    check_counters();
    if (model.bad_doorbells_seen != 1)
      fail("a doorbell was dropped or replayed after the PCIe reset");

    phase("core reset with pcie_clk stopped");
    @(negedge pcie_clk);
    pcie_running = 1'b0;
    #(4 * PCIE_PERIOD);
    core_reset_pulse(20);
    core_rst_n = 1'b1;
    run_cycles(WALK_CYCLES + 20);
    reset_traffic_setup(queues);
    for (int i = 0; i < 8; i++)
      send_frame(queues[0]);
    quiesce();
    if (model.queue_discards[queues[0]] < 8)
      fail("frames were not discarded while the doorbell clock was stopped");
    run_cycles(400);
    delivered = model.deliveries;
    pcie_running = 1'b1;
    wait_doorbells();
    run_cycles(300);
    start_traffic(queues, 500);
    run_cycles(1000);
    if (model.deliveries == delivered)
      fail("no deliveries after pcie_clk restarted");

    phase("core reset shorter than a pcie_clk period");
    quiesce();
    dma.stop_all_rings();
    wait_doorbells();
    @(negedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    meta.flush();
    doorbells.flush();
    forget_config();
    #1.7;
    core_rst_n = 1'b1;
    ready_low = 0;
    repeat (40) begin
      @(posedge pcie_clk);
      if (!db_ready)
        ready_low++;
    end
    if (ready_low == 0)
      fail("db_ready never fell after a short core reset");
    run_cycles(WALK_CYCLES);
    reset_traffic_setup(queues);
    wait_doorbells();
    delivered = model.deliveries;
    start_traffic(queues, 600);
    run_cycles(1000);
    if (model.deliveries == delivered)
      fail("no deliveries after the short core reset");
    check_counters();
    if (model.bad_doorbells_seen != 1)
      fail("a doorbell posted before a core reset was replayed");
  endtask

  //--------------------------------------------------------------------------------------------
  // Back-pressure and credits
  task automatic run_backpressure();
    int queues [$];
    int commands;
    bring_up();

    phase("sender gaps and a slow response stream");
    add_function(1, 2, 1'b0, 12'h0);
    add_function(2, 2, 1'b1, 12'h3e8);
    add_queues(queues, 1, 2);
    add_queues(queues, 2, 2);
    set_round_trip(80, 40);
    fetch.reorder = 1'b1;
    setup_queues(queues, 7, 4, 48, 1'b1);
    wait_doorbells();
    meta.gap_percent = 40;
    rsp_ready_percent = 50;
    dma.command_credit_delay = 90;
    start_traffic(queues, 1000);
    for (int i = 0; i < 30; i++) begin
      read_status(TABLE_FUNCTION, i, FIELD_WEIGHT, STATUS_DONE);
      run_cycles(50);
    end
    meta.gap_percent = 0;
    rsp_ready_percent = 100;
    dma.command_credit_delay = 3;

    phase("response stream stopped");
    rsp_hold = 1'b1;
    for (int i = 0; i < 12; i++)
      read_status(TABLE_GLOBAL, 0, FIELD_MISS_CONTROL, STATUS_DONE);
    run_cycles(300);
    words_in_window = 0;
    counting_words = 1'b1;
    run_cycles(200);
    counting_words = 1'b0;
    if (words_in_window != 0)
      fail($sformatf("%0d words taken with the response stream stopped and its slots full", words_in_window));
    if (model.max_responses_pending > RESPONSE_SLOTS)
      fail($sformatf("%0d configuration words held for the response stream, it has %0d slots",
                     model.max_responses_pending, RESPONSE_SLOTS));
    note($sformatf("responses held: %0d", model.max_responses_pending));
    rsp_hold = 1'b0;
    wait_config();

    phase("no command credits");
    dma.command_credits_paused = 1'b1;
    run_cycles(200);
    words_in_window = 0;
    counting_words = 1'b1;
    commands = dma.commands;
    run_cycles(100);
    counting_words = 1'b0;
    if (words_in_window != 0 || dma.commands != commands)
      fail("words taken or commands sent with no command credit left");
    dma.command_credits_paused = 1'b0;

    phase("no fetch credits");
    fetch.credits_paused = 1'b1;
    run_cycles(400);
    fetch.credits_paused = 1'b0;

    phase("no write-back credits");
    dma.wb_credits_paused = 1'b1;
    run_cycles(300);
    dma.wb_credits_paused = 1'b0;
    run_cycles(500);
    check_counters();
  endtask

  //--------------------------------------------------------------------------------------------
  // Fetch slot sharing
  task automatic run_slots();
    int set_a [$];
    int set_b [$];
    int busy [$];
    int slow [$];
    int parked [$];
    int second_busy [$];
    int trickle [$];
    int crowd [$];
    int idle_queues [$];
    int finished [$];
    int filler [$];
    int discards;
    int lines_ahead;
    int parked_lines;
    logic [7:0] status_tag;
    target_t slow_targets [$];
    bring_up();

    phase("traffic shift between two sets of 32 queues");
    set_round_trip(workload_round_trip, 0);
    fetch.reorder = 1'b0;
    for (int function_number = 8; function_number < 16; function_number++) begin
      add_function(function_number, 2, 1'b0, 12'h0);
      add_queues(set_a, function_number, 2);
    end
    for (int function_number = 40; function_number < 48; function_number++) begin
      add_function(function_number, 2, function_number % 2 == 1, 12'(function_number));
      add_queues(set_b, function_number, 2);
    end
    setup_queues(set_a, 7, 4, 48, 1'b1);
    setup_queues(set_b, 7, 4, 48, 1'b1);
    wait_doorbells();
    acks.delay = 12;
    acks.jitter = 8;
    start_traffic(set_a, 1000);
    run_cycles(2500);
    start_traffic(set_b, 1000);

    // Wait for one complete demand window, which ends at most two windows after the shift, and
    // then one round trip
    run_cycles(2 * demand_window + workload_round_trip);
    measure_window(set_b, 2000, "new set of queues", discards);
    if (discards != 0)
      fail($sformatf("%0d discards on the new queues after their first round trip", discards));
    quiesce();

    phase("slow queues beside one busy queue");
    add_function(20, 0, 1'b0, 12'h0);
    busy.push_back(80);
    for (int function_number = 24; function_number < 28; function_number++) begin
      add_function(function_number, 2, 1'b0, 12'h0);
      add_queues(slow, function_number, 2);
    end
    setup_queues(busy, 9, 4, 192, 1'b1);
    setup_queues(slow, 5, 4, 24, 1'b1);
    wait_doorbells();
    foreach (slow[i])
      slow_targets.push_back(queue_target(slow[i]));
    meta.set_slow_targets(slow_targets, 2000);
    start_traffic(busy, 1000);
    run_cycles(WARM_UP_CYCLES + 2000);
    measure_window(busy, 4000, "busy queue", discards);
    if (discards != 0)
      fail($sformatf("the busy queue lost %0d frames beside slow queues", discards));
    slow_targets.delete();
    meta.set_slow_targets(slow_targets, 2000);
    check_counters();

    // Free the slots that these queues keep staged
    finished = slow;
    finished.push_back(80);
    disable_queues(finished, finished);

    phase("parked lines beside a busy queue");
    post_write(TABLE_GLOBAL, 0, FIELD_IDLE_PERIODS, 32'd1);
    add_function(52, 0, 1'b0, 12'h0);
    add_function(53, 0, 1'b0, 12'h0);
    add_function(60, 0, 1'b0, 12'h0);
    parked.push_back(208);
    second_busy.push_back(212);
    trickle.push_back(240);
    setup_queues(parked, 9, 4, 192, 1'b1);
    setup_queues(second_busy, 9, 4, 192, 1'b1);
    setup_queues(trickle, 5, 1, 1, 1'b1);
    wait_doorbells();
    start_traffic(parked, 250);
    run_cycles(1000);

    // Keep enough slots free beside the parked lines that no fetch may reclaim them, while a
    // queue posted one descriptor at a time keeps asking for fetches into an empty cache
    start_traffic(trickle, 16);
    run_cycles(300);
    status_tag = post_config(KIND_READ, TABLE_QUEUE, 208, FIELD_STATUS, 32'h0, int'(STATUS_DONE));
    wait_response(status_tag);
    parked_lines = int'(responses[status_tag][13:8]);
    note($sformatf("queue 208 stopped with %0d lines ahead", parked_lines));
    run_cycles(1500);
    read_expect(TABLE_QUEUE, 208, FIELD_STATUS, 32'(parked_lines) << 8, 32'h0000_3F00);
    start_traffic(second_busy, 1000);
    run_cycles(WARM_UP_CYCLES);
    measure_window(second_busy, 3000, "busy queue beside parked lines", discards);
    if (discards != 0)
      fail($sformatf("the busy queue lost %0d frames beside parked lines", discards));
    status_tag = post_config(KIND_READ, TABLE_QUEUE, 208, FIELD_STATUS, 32'h0, int'(STATUS_DONE));
    wait_response(status_tag);
    note($sformatf("queue 208 holds %0d lines ahead after the busy phase", responses[status_tag][13:8]));
    quiesce();

    phase("full slots with no fetch waiting");
    finished = set_a;
    finished = {finished, set_b, second_busy, trickle};
    disable_queues(finished, finished);
    start_traffic(parked, 250);
    run_cycles(1000);
    meta.traffic = 1'b0;
    run_cycles(800);
    status_tag = post_config(KIND_READ, TABLE_QUEUE, 208, FIELD_STATUS, 32'h0, int'(STATUS_DONE));
    wait_response(status_tag);
    parked_lines = int'(responses[status_tag][13:8]);
    note($sformatf("queue 208 holds %0d lines ahead, idle bit %0d", parked_lines, responses[status_tag][16]));
    if (parked_lines == 0)
      fail("queue 208 holds no line ahead to keep");

    // Take every other slot by a first fetch that stays outstanding
    fetch.round_trip = 2000;
    for (int function_number = 28; function_number < 32; function_number++) begin
      add_function(function_number, 2, 1'b0, 12'h0);
      add_queues(filler, function_number, 2);
    end
    filler = filler[0:FETCH_SLOTS-1-parked_lines];
    setup_queues(filler, 5, 4, 31, 1'b0);
    foreach (filler[i])
      dma.post(filler[i], 4);
    wait_doorbells();
    run_cycles(200);
    foreach (filler[i])
      if (model.queue_fetches[filler[i]] != 1)
        fail($sformatf("queue %0d has %0d first fetches outstanding, expected 1", filler[i],
                       model.queue_fetches[filler[i]]));
    note($sformatf("%0d first fetches outstanding beside the parked lines", model.fetches_in_flight));

    // No fetch waits, so no staged line may be reclaimed
    run_cycles(300);
    read_expect(TABLE_QUEUE, 208, FIELD_STATUS, 32'(parked_lines) << 8, 32'h0000_3F00);
    wait_config();
    fetch.round_trip = workload_round_trip;
    void'(fetch.release_all(fetch.cycle + 1));
    run_cycles(200);

    phase("reclaim against a fill");
    set_round_trip(20, 0);
    post_write(TABLE_GLOBAL, 0, FIELD_DEMAND_WINDOW, 32'd400);
    for (int function_number = 54; function_number < 56; function_number++) begin
      add_function(function_number, 2, 1'b0, 12'h0);
      add_queues(crowd, function_number, 2);
    end
    for (int function_number = 56; function_number < 60; function_number++) begin
      add_function(function_number, 0, 1'b0, 12'h0);
      idle_queues.push_back(function_number * 4);
    end
    setup_queues(crowd, 8, 4, 192, 1'b1);
    setup_queues(idle_queues, 5, 4, 31, 1'b0);
    wait_doorbells();
    start_traffic(crowd, 1000);
    run_cycles(1000);
    lines_ahead = 0;
    foreach (crowd[i]) begin
      status_tag = post_config(KIND_READ, TABLE_QUEUE, crowd[i], FIELD_STATUS, 32'h0, int'(STATUS_DONE));
      wait_response(status_tag);
      lines_ahead += int'(responses[status_tag][13:8]);
    end
    note($sformatf("the busy queues hold %0d lines ahead", lines_ahead));
    for (int round = 0; round < 8; round++) begin
      int queue;
      int requests_before;
      int delivered;
      longint returned;
      int waited;
      queue = idle_queues[round % 4];

      // Sweep the return of the idle queue's line over eight cycles
      fetch.set_special_ring(ring_base(queue, generation[queue]), 5, 20 + round);
      requests_before = model.queue_requests[queue];
      delivered = model.queue_deliveries[queue];
      returned = model.latest_response(queue);
      dma.post(queue, 4);
      waited = 0;
      while (model.latest_response(queue) == returned && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      returned = model.latest_response(queue);
      while (cycle < returned + 7)
        @(posedge core_clk);
      repeat (4)
        send_frame(queue);
      quiesce();

      // Take the rest of the line, since work ahead of the fill may delay it, which the model judges
      for (int extra = 0; extra < 4 && model.queue_deliveries[queue] < delivered + 4; extra++) begin
        send_frame(queue);
        quiesce();
      end
      run_cycles(200);
      if (model.queue_deliveries[queue] != delivered + 4)
        fail($sformatf("queue %0d: %0d of the 4 descriptors of its returned line delivered", queue,
                       model.queue_deliveries[queue] - delivered));
      if (model.queue_requests[queue] != requests_before + 1)
        fail($sformatf("queue %0d fetched its line %0d times", queue, model.queue_requests[queue] - requests_before));
    end
    fetch.clear_special_ring();
    post_write(TABLE_GLOBAL, 0, FIELD_IDLE_PERIODS, 32'd8);
    check_counters();
  endtask

  //--------------------------------------------------------------------------------------------
  // Doorbells
  task automatic run_doorbells();
    int traffic_queues [$];
    int storm_queues [$];
    int partial [$];
    int overrun [$];
    int bad_before;
    int rounds;
    logic done;
    logic [7:0] tag;
    logic [7:0] read_tag;
    int discards_before;
    bring_up();

    phase("doorbell storm");
    add_function(10, 2, 1'b0, 12'h0);
    add_queues(traffic_queues, 10, 2);
    for (int function_number = 16; function_number < 24; function_number++) begin
      add_function(function_number, 2, 1'b0, 12'h0);
      add_queues(storm_queues, function_number, 2);
    end
    set_round_trip(60, 0);
    setup_queues(traffic_queues, 8, 4, 128, 1'b1);
    setup_queues(storm_queues, 6, 1, 63, 1'b0);
    wait_doorbells();
    start_traffic(traffic_queues, 1000);
    run_cycles(300);
    for (int round = 0; round < 16; round++)
      foreach (storm_queues[i])
        dma.post(storm_queues[i], 1);
    note($sformatf("%0d doorbells of one descriptor each posted", doorbells.backlog()));
    wait_doorbells();
    note($sformatf("db_ready low with a doorbell waiting in %0d pcie_clk cycles", doorbells.ready_low_while_valid));
    quiesce();
    foreach (storm_queues[i])
      read_expect(TABLE_QUEUE, storm_queues[i], FIELD_TAIL, 32'd16, 32'hFFFF);

    phase("storm descriptors delivered");
    rounds = 0;
    do begin
      done = 1'b1;
      foreach (storm_queues[i])
        if (model.queue_deliveries[storm_queues[i]] < 16) begin
          send_frame(storm_queues[i]);
          done = 1'b0;
        end
      run_cycles(150);
      rounds++;
    end while (!done && rounds < 40);
    quiesce();
    run_cycles(400);
    foreach (storm_queues[i]) begin
      if (model.queue_deliveries[storm_queues[i]] != 16)
        fail($sformatf("queue %0d delivered %0d of its 16 posted descriptors", storm_queues[i],
                       model.queue_deliveries[storm_queues[i]]));
      discards_before = model.queue_discards[storm_queues[i]];
      send_frame(storm_queues[i]);
      quiesce();
      if (model.queue_discards[storm_queues[i]] != discards_before + 1)
        fail($sformatf("queue %0d delivered more descriptors than were posted", storm_queues[i]));
    end

    phase("bad doorbells");
    doorbells.post(doorbell_word(17, 64, 16'd20, 16'h0));
    doorbells.post(doorbell_word(16, 64, 16'd64, 16'h0));
    doorbells.post(doorbell_word(16, 64, 16'd17, 16'h1));
    doorbells.post(doorbell_word(50, 200, 16'd1, 16'h0));
    wait_doorbells();
    dma.post(65, 2);
    wait_doorbells();
    run_cycles(200);
    acks.paused = 1'b1;
    send_frame(65);
    send_frame(65);
    quiesce();
    tag = post_config(KIND_WRITE, TABLE_QUEUE, 65, FIELD_CONTROL, 32'h0, int'(STATUS_DONE));
    run_cycles(20);
    doorbells.post(doorbell_word(16, 65, 16'd19, 16'h0));
    wait_doorbells();
    read_tag = post_config(KIND_READ, TABLE_QUEUE, 65, FIELD_CONTROL, 32'h0, int'(STATUS_DONE));
    wait_response(read_tag);
    acks.paused = 1'b0;
    wait_response(tag);
    read_expect(TABLE_QUEUE, 64, FIELD_TAIL, 32'd16, 32'hFFFF);
    check_counters();
    if (model.bad_doorbells_seen != 5)
      fail($sformatf("%0d doorbells seen as bad, the test sent 5", model.bad_doorbells_seen));

    phase("partly posted line");
    add_function(11, 0, 1'b0, 12'h0);
    partial.push_back(44);
    setup_queues(partial, 4, 1, 15, 1'b0);
    dma.post(44, 2);
    wait_doorbells();
    run_cycles(200);
    read_expect(TABLE_QUEUE, 44, FIELD_TAIL, 32'd2, 32'hFFFF);
    read_expect(TABLE_QUEUE, 44, FIELD_FETCH, 32'd2, 32'hFFFF);
    send_frame(44);
    send_frame(44);
    quiesce();
    dma.post(44, 2);
    wait_doorbells();
    run_cycles(200);
    read_expect(TABLE_QUEUE, 44, FIELD_FETCH, 32'd4, 32'hFFFF);
    send_frame(44);
    quiesce();
    send_frame(44);
    quiesce();
    if (model.queue_deliveries[44] != 4)
      fail($sformatf("partly posted line: %0d of 4 descriptors delivered", model.queue_deliveries[44]));
    send_frame(44);
    quiesce();
    if (model.queue_deliveries[44] != 4 || model.queue_discards[44] != 1)
      fail("partly posted line: a frame took a descriptor that was never posted");
    check_counters();

    phase("ring posted up to the last completion");
    add_function(12, 0, 1'b0, 12'h0);
    overrun.push_back(48);
    setup_queues(overrun, 3, 1, 7, 1'b0);
    dma.post(48, 3);
    wait_doorbells();
    run_cycles(200);
    send_frame(48);
    quiesce();
    wait_released(0);
    bad_before = model.bad_doorbells_seen;

    // Post descriptors 3 to 7, which moves the tail to 0, seven ahead of the written-back one
    dma.post(48, 5);
    wait_doorbells();
    for (int i = 0; i < 7; i++) begin
      run_cycles(200);
      send_frame(48);
      quiesce();
    end
    note($sformatf("queue 48: %0d deliveries, %0d discards", model.queue_deliveries[48], model.queue_discards[48]));
    if (model.queue_deliveries[48] != 8 || model.queue_discards[48] != 0)
      fail("a ring posted up to one short of its last completion did not deliver descriptors 1 to 7");
    if (model.bad_doorbells_seen != bad_before)
      fail("the doorbell that filled the ring was counted as bad");
    check_counters();
  endtask

  //--------------------------------------------------------------------------------------------
  // Queue disable and reassignment
  task automatic run_reassign();
    int queues [$];
    int target [$];
    int drained [$];
    logic [7:0] tag;
    logic [7:0] drain_tags [$];
    int delivered;
    int held [$];
    int swept [$];
    int staged [$];
    logic [7:0] status_tag;
    int requests_before;
    int waited;
    longint resumed;
    bring_up();

    phase("traffic with long round trips");
    add_function(28, 2, 1'b0, 12'h0);
    add_function(29, 2, 1'b1, 12'h5a5);
    add_queues(queues, 28, 2);
    add_queues(queues, 29, 2);
    set_round_trip(300, 150);
    fetch.reorder = 1'b1;
    acks.delay = 120;
    acks.jitter = 60;
    setup_queues(queues, 6, 4, 40, 1'b1);
    wait_doorbells();
    start_traffic(queues, 500);
    run_cycles(1500);
    write_status(TABLE_QUEUE, 113, FIELD_BASE_LOW, 32'h0, STATUS_REFUSED);
    write_status(TABLE_QUEUE, 113, FIELD_SIZE, 32'd5, STATUS_REFUSED);

    phase("enable written again under traffic");
    delivered = model.queue_deliveries[112];
    post_write(TABLE_QUEUE, 112, FIELD_CONTROL, 32'h1);
    run_cycles(300);
    post_write(TABLE_QUEUE, 112, FIELD_CONTROL, 32'h1);
    read_expect(TABLE_QUEUE, 112, FIELD_CONTROL, 32'h1, 32'hFFFF_FFFF);
    run_cycles(300);
    if (model.queue_deliveries[112] == delivered)
      fail("no deliveries on queue 112 after its enable was written again");

    phase("disable in mid-traffic");
    note($sformatf("queue 113: %0d fetches and %0d completions outstanding", model.queue_fetches[113],
                   model.outstanding_entries()));
    tag = post_config(KIND_WRITE, TABLE_QUEUE, 113, FIELD_CONTROL, 32'h0, int'(STATUS_DONE));
    dma.stop_ring(113);
    write_status(TABLE_QUEUE, 113, FIELD_BASE_LOW, 32'h0, STATUS_REFUSED);
    write_status(TABLE_QUEUE, 113, FIELD_SIZE, 32'd5, STATUS_REFUSED);
    write_status(TABLE_QUEUE, 113, FIELD_CONTROL, 32'h1, STATUS_REFUSED);
    write_status(TABLE_QUEUE, 113, FIELD_CONTROL, 32'h0, STATUS_REFUSED);
    read_status(TABLE_QUEUE, 113, FIELD_CONTROL, STATUS_DONE);
    wait_response(tag);
    note("disable answered");
    read_expect(TABLE_QUEUE, 113, FIELD_CONTROL, 32'h0, 32'hFFFF_FFFF);

    phase("queue on a new ring");
    target.push_back(113);
    setup_queues(target, 5, 4, 24, 1'b1);
    delivered = model.queue_deliveries[113];
    run_cycles(2000);
    if (model.queue_deliveries[113] == delivered)
      fail("no deliveries on the new ring");

    phase("five disables at once");
    acks.paused = 1'b1;
    drained = '{112, 114, 115, 116};

    // Give every queue to be drained a completion that waits for its acknowledgement
    foreach (drained[i]) begin
      delivered = model.queue_deliveries[drained[i]];
      for (int attempt = 0; attempt < 40 && model.queue_deliveries[drained[i]] == delivered; attempt++) begin
        send_frame(drained[i]);
        run_cycles(40);
      end
      if (model.queue_deliveries[drained[i]] == delivered)
        fail($sformatf("queue %0d delivered nothing before its disable", drained[i]));
    end
    foreach (drained[i]) begin
      tag = post_config(KIND_WRITE, TABLE_QUEUE, drained[i], FIELD_CONTROL, 32'h0, int'(STATUS_DONE));
      drain_tags.push_back(tag);
      dma.stop_ring(drained[i]);
    end
    write_status(TABLE_QUEUE, 117, FIELD_CONTROL, 32'h0, STATUS_BUSY);
    read_expect(TABLE_QUEUE, 117, FIELD_CONTROL, 32'h1, 32'hFFFF_FFFF);
    run_cycles(200);
    acks.paused = 1'b0;
    foreach (drain_tags[i])
      wait_response(drain_tags[i]);
    note("four drains answered");
    setup_queues(drained, 6, 4, 40, 1'b1);
    run_cycles(1500);

    phase("disable behind another queue's completion");
    quiesce();
    wait_released(0);
    acks.paused = 1'b1;
    delivered = model.queue_deliveries[118];
    for (int attempt = 0; attempt < 40 && model.queue_deliveries[118] == delivered; attempt++) begin
      send_frame(118);
      run_cycles(40);
    end
    tag = post_config(KIND_WRITE, TABLE_QUEUE, 119, FIELD_CONTROL, 32'h0, int'(STATUS_DONE));
    dma.stop_ring(119);
    run_cycles(500);
    if (model.outstanding_entries() == 0)
      fail("queue 118 has no completion outstanding");
    if (responses.exists(tag))
      fail("the disable of queue 119 was answered while an earlier completion of queue 118 was outstanding");
    resumed = cycle;
    acks.paused = 1'b0;
    wait_response(tag);
    note($sformatf("disable answered %0d cycles after the acknowledgements resumed", cycle - resumed));

    phase("disable with a fetch held");
    held.push_back(117);
    fetch.set_special_ring(ring_base(117, generation[117]), ring_sizes[117], 1200);
    requests_before = model.queue_requests[117];
    start_traffic(held, 500);
    waited = 0;
    while (model.queue_requests[117] == requests_before && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    run_cycles(100);
    tag = post_config(KIND_WRITE, TABLE_QUEUE, 117, FIELD_CONTROL, 32'h0, int'(STATUS_DONE));
    dma.stop_ring(117);
    run_cycles(300);
    quiesce();
    wait_released(0);
    fetch.clear_special_ring();
    if (model.queue_fetches[117] == 0)
      fail("the held fetch of queue 117 returned early");
    if (responses.exists(tag))
      fail("the disable of queue 117 was answered with its fetch held");
    wait_response(tag);
    note($sformatf("disable answered, %0d fetches of queue 117 outstanding", model.queue_fetches[117]));
    delivered = model.queue_deliveries[117];
    setup_queues(held, 5, 4, 24, 1'b1);
    start_traffic(held, 500);
    run_cycles(800);
    if (model.queue_deliveries[117] == delivered)
      fail("no deliveries on queue 117 after it was enabled again");

    phase("disable as a fetch returns");
    quiesce();
    fetch.reorder = 1'b0;
    swept.push_back(119);
    for (int offset = 0; offset < 10; offset++) begin
      setup_queues(swept, 5, 4, 31, 1'b0);
      fetch.set_special_ring(ring_base(119, generation[119]), 5, 100000);
      requests_before = model.queue_requests[119];
      dma.post(119, 4);
      waited = 0;
      while (model.queue_requests[119] == requests_before && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 2000)
        fail("queue 119 fetched nothing after its doorbell");
      tag = post_config(KIND_WRITE, TABLE_QUEUE, 119, FIELD_CONTROL, 32'h0, int'(STATUS_DONE));
      dma.stop_ring(119);
      while (tag_accepted[tag] < 0)
        @(posedge core_clk);

      // Return the line from the cycle that takes the disable word to nine cycles after it
      if (fetch.release_special_ring(tag_accepted[tag] + longint'(offset)) != 1)
        fail("queue 119 has no held fetch to return");
      wait_response(tag);
    end
    note("line returned at ten offsets from a disable");

    // Hand out the first line of a new ring
    delivered = model.queue_deliveries[119];
    setup_queues(swept, 5, 4, 24, 1'b1);
    wait_doorbells();
    run_cycles(700);
    repeat (4)
      send_frame(119);
    quiesce();
    if (model.queue_deliveries[119] != delivered + 4)
      fail($sformatf("queue 119 on its new ring delivered %0d of 4 frames", model.queue_deliveries[119] - delivered));

    phase("disable with lines staged");
    staged.push_back(118);
    set_round_trip(40, 0);
    start_traffic(staged, 1000);
    run_cycles(400);
    meta.traffic = 1'b0;
    run_cycles(200);
    status_tag = post_config(KIND_READ, TABLE_QUEUE, 118, FIELD_STATUS, 32'h0, int'(STATUS_DONE));
    wait_response(status_tag);
    note($sformatf("queue 118 holds %0d cached and %0d lines ahead", responses[status_tag][2:0],
                   responses[status_tag][13:8]));
    if (responses[status_tag][13:8] == 0)
      fail("queue 118 has no line staged before its disable");
    tag = post_config(KIND_WRITE, TABLE_QUEUE, 118, FIELD_CONTROL, 32'h0, int'(STATUS_DONE));
    dma.stop_ring(118);
    wait_response(tag);

    // Offer frames before and after the first line of the new ring returns
    delivered = model.queue_deliveries[118];
    setup_queues(staged, 5, 4, 24, 1'b1);
    send_frame(118);
    send_frame(118);
    quiesce();
    run_cycles(300);
    for (int i = 0; i < 12; i++) begin
      send_frame(118);
      run_cycles(20);
    end
    quiesce();
    note($sformatf("queue 118 on its new ring: %0d deliveries", model.queue_deliveries[118] - delivered));
    if (model.queue_deliveries[118] - delivered < 8)
      fail("queue 118 delivered fewer than 8 frames on its new ring");
    check_counters();
  endtask

  //--------------------------------------------------------------------------------------------
  // Acknowledgements
  task automatic run_acks();
    int queues [$];
    logic [7:0] stray_tags [$];
    logic [7:0] repeated;
    int strays;
    bring_up();

    phase("traffic");
    add_function(30, 2, 1'b0, 12'h0);
    add_function(31, 0, 1'b0, 12'h0);
    add_queues(queues, 30, 2);
    set_round_trip(50, 0);
    acks.delay = 10;
    acks.jitter = 10;
    setup_queues(queues, 6, 4, 40, 1'b1);
    wait_doorbells();
    start_traffic(queues, 300);
    run_cycles(800);
    quiesce();
    wait_released(0);

    phase("stray acknowledgements of free entries");
    stray_tags = '{8'd5, 8'd77, 8'd150};
    foreach (stray_tags[i]) begin
      if (!model.tag_free(stray_tags[i]))
        fail("entry expected free is outstanding");
      acks.send_stray(stray_tags[i]);
      acks.held_tags[stray_tags[i]] = 1'b1;
    end
    run_cycles(20);

    phase("acknowledgement of a discard's zero tag");
    send_frame(124);
    quiesce();
    if (model.discards[REASON_QUEUE_OFF] == 0)
      fail("the frame to the closed queue was not discarded");
    if (!model.tag_free(8'd0))
      wait_released(0);
    acks.send_stray(8'd0);
    acks.held_tags[0] = 1'b1;
    run_cycles(20);

    phase("repeated acknowledgement");
    dma.wb_credits_paused = 1'b1;
    start_traffic(queues, 300);
    run_cycles(200);
    meta.traffic = 1'b0;
    run_cycles(60);
    repeated = 8'd0;
    for (int tag = 0; tag < 256; tag++)
      if (model.tag_outstanding[tag] && model.tag_acked[tag])
        repeated = 8'(tag);
    if (!model.tag_outstanding[repeated] || !model.tag_acked[repeated])
      fail("no acknowledged entry waiting for its write-back");
    acks.send_stray(repeated);
    run_cycles(20);
    dma.wb_credits_paused = 1'b0;

    phase("entries reused after stray acknowledgements");
    start_traffic(queues, 300);
    run_cycles(3000);
    check_counters();
    strays = model.stray_acks_seen;
    if (strays != 5)
      fail($sformatf("%0d stray acknowledgements seen, the test sent 5", strays));
  endtask

  //--------------------------------------------------------------------------------------------
  // Write-back merging, catch-up and shares
  task automatic merge_phase(string label, int rate, int ack_delay, int ack_jitter, longint cycles,
                             output int lines, output int entries, output int full);
    int lines_before;
    int entries_before;
    int full_before;
    acks.delay = ack_delay;
    acks.jitter = ack_jitter;
    meta.rate_per_mille = rate;
    run_cycles(400);
    lines_before = model.wb_lines_seen;
    entries_before = model.wb_entries_seen;
    full_before = model.full_lines_seen;
    run_cycles(cycles);
    lines = model.wb_lines_seen - lines_before;
    entries = model.wb_entries_seen - entries_before;
    full = model.full_lines_seen - full_before;
    note($sformatf("%s: %0d completions in %0d lines, %0d lines full", label, entries, lines, full));
  endtask

  task automatic run_writeback();
    int merge_queue [$];
    int queues [$];
    int share_a [$];
    int share_b [$];
    int lines;
    int entries;
    int full;
    int baseline;
    int waited;
    int held_before;
    int behind_before;
    int over_share_before;
    bring_up();

    phase("merging one queue");
    add_function(34, 0, 1'b0, 12'h0);
    merge_queue.push_back(136);
    set_round_trip(40, 0);
    setup_queues(merge_queue, 8, 4, 128, 1'b1);
    wait_doorbells();
    start_traffic(merge_queue, 1000);
    model.max_release_wait = 0;
    merge_phase("frames two cycles apart", 1000, 4, 0, 1200, lines, entries, full);
    if (full * 16 < entries * 3)
      fail("completions of one queue two cycles apart were not merged into full lines");
    merge_phase("frames four cycles apart", 250, 4, 0, 1200, lines, entries, full);
    if (full * 16 < entries * 3)
      fail("completions of one queue four cycles apart were not merged into full lines");
    note($sformatf("longest wait from acknowledgement to write-back: %0d cycles", model.max_release_wait));
    if (model.max_release_wait > 16 + 10)
      fail("a write-back line was held longer than MERGE_LIMIT");

    phase("merge limit 0");
    post_write(TABLE_GLOBAL, 0, FIELD_MERGE_LIMIT, 32'd0);
    merge_phase("frames sixteen cycles apart", 62, 4, 0, 1000, lines, entries, full);
    if (lines != entries)
      fail("lines were held open with MERGE_LIMIT 0");

    phase("no hold without a continuing entry");
    post_write(TABLE_GLOBAL, 0, FIELD_MERGE_LIMIT, 32'd255);
    model.max_release_wait = 0;
    merge_phase("frames twenty cycles apart", 50, 4, 0, 800, lines, entries, full);
    note($sformatf("longest wait from acknowledgement to write-back: %0d cycles", model.max_release_wait));
    if (lines != entries)
      fail("completions twenty cycles apart were merged");

    phase("merge limit cut");
    post_write(TABLE_GLOBAL, 0, FIELD_MERGE_LIMIT, 32'd6);
    held_before = model.held_lines;
    merge_phase("frames two cycles apart, acknowledgements out of order", 1000, 4, 24, 800, lines, entries, full);
    acks.jitter = 0;
    note($sformatf("%0d lines held for a continuing entry", model.held_lines - held_before));
    if (model.held_lines == held_before)
      fail("no write-back line was held for a continuing entry");
    post_write(TABLE_GLOBAL, 0, FIELD_MERGE_LIMIT, 32'd16);

    phase("line address behind ring writes");
    run_cycles(200);
    behind_before = model.lines_behind_ring_writes;
    // Hold back the acknowledgements
    acks.paused = 1'b1;
    run_cycles(24);
    // Release them behind refused base writes
    // A refused write still takes the odd edge of the ring configuration macro on which the
    // next line reads its base, so that line waits until the writes end.
    for (int i = 0; i < 12; i++)
      write_status(TABLE_QUEUE, 136, FIELD_BASE_LOW, 32'h0, STATUS_REFUSED);
    while (meta.backlog() > 10)
      @(posedge core_clk);
    acks.paused = 1'b0;
    run_cycles(200);
    // Check that a line waited
    note($sformatf("%0d lines waited behind ring writes", model.lines_behind_ring_writes - behind_before));
    if (model.lines_behind_ring_writes == behind_before)
      fail("no write-back line waited for its address behind a ring base write");
    quiesce();

    phase("credit gap at line rate");
    add_function(35, 2, 1'b0, 12'h0);
    add_function(36, 2, 1'b1, 12'h0f0);
    add_queues(queues, 35, 2);
    add_queues(queues, 36, 2);
    setup_queues(queues, 7, 4, 100, 1'b1);
    wait_doorbells();
    acks.delay = 10;
    acks.jitter = 10;
    start_traffic(queues, 350);
    run_cycles(1000);
    baseline = model.outstanding_entries();
    dma.wb_credits_paused = 1'b1;
    run_cycles(200);
    note($sformatf("%0d completions outstanding after the gap, %0d before", model.outstanding_entries(), baseline));
    dma.wb_credits_paused = 1'b0;
    waited = 0;
    while (model.outstanding_entries() > baseline + 16 && waited < 800) begin
      @(posedge core_clk);
      waited++;
    end
    note($sformatf("backlog drained in %0d cycles", waited));
    if (waited >= 800)
      fail("the write-back backlog after a credit gap was not drained at line rate");

    phase("acknowledgement delay spike at line rate");
    run_cycles(400);
    baseline = model.outstanding_entries();
    acks.spike_delay = 300;
    acks.spike_until = acks.cycle + 150;
    run_cycles(450);
    note($sformatf("%0d completions outstanding after the spike, %0d before", model.outstanding_entries(), baseline));
    waited = 0;
    while (model.outstanding_entries() > baseline + 16 && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    note($sformatf("backlog drained in %0d cycles", waited));
    if (waited >= 1000)
      fail("the write-back backlog after an acknowledgement spike was not drained at line rate");
    quiesce();
    wait_released(0);

    phase("per-function share");
    add_function(37, 2, 1'b0, 12'h0);
    add_queues(share_b, 37, 2);
    share_a = queues[0:3];
    post_write(TABLE_FUNCTION, 35, FIELD_WEIGHT, 32'd4);
    post_write(TABLE_FUNCTION, 37, FIELD_WEIGHT, 32'd12);
    setup_queues(share_b, 7, 4, 100, 1'b1);
    wait_doorbells();
    run_cycles(200);
    acks.paused = 1'b1;
    over_share_before = model.discards[REASON_OVER_SHARE];
    start_traffic(share_a, 1000);
    waited = 0;
    while (model.discards[REASON_OVER_SHARE] < over_share_before + 8 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    note($sformatf("function 35 holds %0d entries, %0d free", model.held_by_function[35],
                   COMPLETION_ENTRIES - model.outstanding_entries()));
    if (waited >= 4000)
      fail("no reason 4 discards for a function over its share");
    over_share_before = model.discards[REASON_OVER_SHARE];
    start_traffic(share_b, 1000);
    waited = 0;
    while (model.discards[REASON_OVER_SHARE] < over_share_before + 8 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    note($sformatf("function 37 holds %0d entries, %0d free", model.held_by_function[37],
                   COMPLETION_ENTRIES - model.outstanding_entries()));
    if (waited >= 4000)
      fail("no reason 4 discards for the second function");
    meta.traffic = 1'b0;
    run_cycles(100);
    acks.paused = 1'b0;
    check_counters();
    start_traffic(share_a, 500);
    over_share_before = model.discards[REASON_OVER_SHARE];
    run_cycles(1000);
    if (model.discards[REASON_OVER_SHARE] != over_share_before)
      fail("reason 4 discards with the completion queue drained");
    check_counters();
  endtask

  //--------------------------------------------------------------------------------------------
  // Registers and classification
  task automatic run_config();
    int queues [$];
    int status_queue [$];
    int filter_queues [$];
    int traffic_queues [$];
    logic [47:0] mac_old;
    logic [47:0] mac_new;
    int index;
    bring_up();

    phase("reset values");
    for (int field = 0; field <= 4; field++)
      read_status(TABLE_GLOBAL, 0, field, STATUS_DONE);
    for (int field = 8; field <= 15; field++)
      read_status(TABLE_GLOBAL, 0, field, STATUS_DONE);
    for (int queue = 0; queue < 256; queue += 85)
      for (int field = 0; field <= 6; field++)
        read_expect(TABLE_QUEUE, queue, field, 32'h0, 32'hFFFF_FFFF);
    read_expect(TABLE_QUEUE, 255, FIELD_STATUS, 32'h0, 32'hFFFE_FFFF);
    read_status(TABLE_FUNCTION, 63, FIELD_WEIGHT, STATUS_DONE);
    read_status(TABLE_FILTER, 1023, FIELD_KEY_HIGH, STATUS_DONE);
    wait_config();

    phase("register writes and reads");
    post_write(TABLE_GLOBAL, 0, FIELD_MISS_CONTROL, 32'h0003_3F01);
    read_status(TABLE_GLOBAL, 0, FIELD_MISS_CONTROL, STATUS_DONE);
    post_write(TABLE_GLOBAL, 0, FIELD_MISS_CONTROL, 32'h0000_0000);
    post_write(TABLE_GLOBAL, 0, FIELD_DEMAND_WINDOW, 32'd4095);
    read_status(TABLE_GLOBAL, 0, FIELD_DEMAND_WINDOW, STATUS_DONE);
    post_write(TABLE_GLOBAL, 0, FIELD_DEMAND_WINDOW, 32'd16);
    read_status(TABLE_GLOBAL, 0, FIELD_DEMAND_WINDOW, STATUS_DONE);
    write_status(TABLE_GLOBAL, 0, FIELD_DEMAND_WINDOW, 32'd15, STATUS_REFUSED);
    write_status(TABLE_GLOBAL, 0, FIELD_DEMAND_WINDOW, 32'd0, STATUS_REFUSED);
    read_status(TABLE_GLOBAL, 0, FIELD_DEMAND_WINDOW, STATUS_DONE);
    post_write(TABLE_GLOBAL, 0, FIELD_DEMAND_WINDOW, 32'(HOLD_BUDGET));
    post_write(TABLE_GLOBAL, 0, FIELD_IDLE_PERIODS, 32'd15);
    read_status(TABLE_GLOBAL, 0, FIELD_IDLE_PERIODS, STATUS_DONE);
    write_status(TABLE_GLOBAL, 0, FIELD_IDLE_PERIODS, 32'd0, STATUS_REFUSED);
    read_status(TABLE_GLOBAL, 0, FIELD_IDLE_PERIODS, STATUS_DONE);
    post_write(TABLE_GLOBAL, 0, FIELD_IDLE_PERIODS, 32'd1);
    read_status(TABLE_GLOBAL, 0, FIELD_IDLE_PERIODS, STATUS_DONE);
    post_write(TABLE_GLOBAL, 0, FIELD_IDLE_PERIODS, 32'd8);
    post_write(TABLE_GLOBAL, 0, FIELD_MERGE_LIMIT, 32'd255);
    read_status(TABLE_GLOBAL, 0, FIELD_MERGE_LIMIT, STATUS_DONE);
    post_write(TABLE_GLOBAL, 0, FIELD_MERGE_LIMIT, 32'd16);
    for (int entry = 0; entry < 1024; entry += 341) begin
      post_write(TABLE_FILTER, entry, FIELD_KEY_LOW, 32'h1234_5600 + 32'(entry));
      post_write(TABLE_FILTER, 0, FIELD_KEY_HIGH, 32'h1abc_0000 + 32'(entry));
      post_write(TABLE_FILTER, 7, FIELD_ACTION, 32'h0000_0300 + 32'(entry % 64));
      post_write(TABLE_FILTER, entry, FIELD_COMMIT, 32'h0);
      for (int field = 0; field <= 2; field++)
        read_status(TABLE_FILTER, entry, field, STATUS_DONE);
      read_status(TABLE_FILTER, entry ^ 1, FIELD_KEY_HIGH, STATUS_DONE);
    end
    write_status(TABLE_FILTER, 1024, FIELD_KEY_LOW, 32'hFFFF_FFFF, STATUS_BAD_ADDRESS);
    post_write(TABLE_FILTER, 2, FIELD_COMMIT, 32'h0);
    read_status(TABLE_FILTER, 2, FIELD_KEY_LOW, STATUS_DONE);
    for (int queue = 0; queue < 256; queue += 127) begin
      post_write(TABLE_QUEUE, queue, FIELD_BASE_LOW, 32'hFFFF_FFFF);
      post_write(TABLE_QUEUE, queue, FIELD_BASE_HIGH, 32'hFFFF_FFFF);
      post_write(TABLE_QUEUE, queue, FIELD_SIZE, 32'd15);
      for (int field = 0; field <= 3; field++)
        read_status(TABLE_QUEUE, queue, field, STATUS_DONE);
      post_write(TABLE_QUEUE, queue, FIELD_BASE_LOW, 32'h0000_0000);
      post_write(TABLE_QUEUE, queue, FIELD_BASE_HIGH, 32'h8765_4321);
      read_status(TABLE_QUEUE, queue, FIELD_BASE_LOW, STATUS_DONE);
      read_status(TABLE_QUEUE, queue, FIELD_BASE_HIGH, STATUS_DONE);
      post_write(TABLE_QUEUE, queue, FIELD_SIZE, 32'd2);
      write_status(TABLE_QUEUE, queue, FIELD_SIZE, 32'd0, STATUS_REFUSED);
      write_status(TABLE_QUEUE, queue, FIELD_SIZE, 32'd1, STATUS_REFUSED);
      read_status(TABLE_QUEUE, queue, FIELD_SIZE, STATUS_DONE);
    end
    for (int function_number = 0; function_number < 64; function_number += 21) begin
      post_write(TABLE_FUNCTION, function_number, FIELD_WEIGHT, 32'd15);
      read_status(TABLE_FUNCTION, function_number, FIELD_WEIGHT, STATUS_DONE);
      post_write(TABLE_FUNCTION, function_number, FIELD_WEIGHT, 32'd1);
      write_status(TABLE_FUNCTION, function_number, FIELD_WEIGHT, 32'd0, STATUS_REFUSED);
      read_status(TABLE_FUNCTION, function_number, FIELD_WEIGHT, STATUS_DONE);
      post_write(TABLE_FUNCTION, function_number, FIELD_WEIGHT, 32'd4);
    end
    wait_config();

    // Give every function a weight of its own, then its complement
    for (int function_number = 0; function_number < 64; function_number++)
      post_write(TABLE_FUNCTION, function_number, FIELD_WEIGHT, 32'(function_number % 15 + 1));
    for (int function_number = 0; function_number < 64; function_number++)
      read_status(TABLE_FUNCTION, function_number, FIELD_WEIGHT, STATUS_DONE);
    wait_config();
    for (int function_number = 0; function_number < 64; function_number++)
      post_write(TABLE_FUNCTION, function_number, FIELD_WEIGHT, 32'(15 - function_number % 15));
    for (int function_number = 0; function_number < 64; function_number++)
      read_status(TABLE_FUNCTION, function_number, FIELD_WEIGHT, STATUS_DONE);
    wait_config();
    for (int function_number = 0; function_number < 64; function_number++)
      post_write(TABLE_FUNCTION, function_number, FIELD_WEIGHT, 32'd4);
    wait_config();

    phase("bad addresses");
    read_status(TABLE_GLOBAL, 1, FIELD_ID, STATUS_BAD_ADDRESS);
    write_status(TABLE_GLOBAL, 0, FIELD_ID, 32'h1, STATUS_BAD_ADDRESS);
    for (int field = 5; field <= 7; field++)
      read_status(TABLE_GLOBAL, 0, field, STATUS_BAD_ADDRESS);
    read_status(TABLE_GLOBAL, 0, 16, STATUS_BAD_ADDRESS);
    read_status(TABLE_GLOBAL, 0, 255, STATUS_BAD_ADDRESS);
    for (int field = 8; field <= 15; field++)
      write_status(TABLE_GLOBAL, 0, field, 32'h0, STATUS_BAD_ADDRESS);
    read_status(TABLE_FILTER, 1024, FIELD_KEY_LOW, STATUS_BAD_ADDRESS);
    read_status(TABLE_FILTER, 4095, FIELD_ACTION, STATUS_BAD_ADDRESS);
    read_status(TABLE_FILTER, 3, FIELD_COMMIT, STATUS_BAD_ADDRESS);
    read_status(TABLE_FILTER, 3, 4, STATUS_BAD_ADDRESS);
    read_status(TABLE_QUEUE, 256, FIELD_CONTROL, STATUS_BAD_ADDRESS);
    read_status(TABLE_QUEUE, 5, 8, STATUS_BAD_ADDRESS);
    for (int field = 4; field <= 7; field++)
      write_status(TABLE_QUEUE, 5, field, 32'h1, STATUS_BAD_ADDRESS);
    read_status(TABLE_FUNCTION, 64, FIELD_WEIGHT, STATUS_BAD_ADDRESS);
    read_status(TABLE_FUNCTION, 3, 1, STATUS_BAD_ADDRESS);
    for (int table_number = 4; table_number < 16; table_number += 11)
      read_status(table_number, 0, 0, STATUS_BAD_ADDRESS);
    meta.send({KIND_RESERVED, 126'h0});
    meta.send({KIND_RESERVED, 126'h3_1234_5678});
    check_counters();
    check_counters();

    phase("classification");
    way_used = '{default: 1'b0};
    post_write(TABLE_FILTER, 0, FIELD_KEY_LOW, 32'h0);
    post_write(TABLE_FILTER, 0, FIELD_KEY_HIGH, 32'h0);
    post_write(TABLE_FILTER, 0, FIELD_ACTION, 32'h0);
    for (int entry = 0; entry < 1024; entry += 341)
      post_write(TABLE_FILTER, entry, FIELD_COMMIT, 32'h0);
    wait_config();
    add_function(5, 0, 1'b0, 12'h0);
    add_function(6, 1, 1'b0, 12'h0);
    add_function(7, 2, 1'b0, 12'h0);
    add_function(8, 3, 1'b0, 12'h0);
    add_function(9, 0, 1'b1, 12'h123);
    queues = '{20, 24, 25, 28, 30, 32, 33, 36};
    setup_queues(queues, 6, 4, 32, 1'b1);
    mac_old = 48'h0200_1111_2222;
    index = int'(filter_set(mac_old, 1'b0, 12'h0)) * 4;
    foreach (way_used[i])
      if (i / 4 == index / 4 || i / 4 == index / 4 + 17)
        way_used[i] = 1'b1;
    post_filter(index + 2, mac_old, 1'b0, 12'h0, 10, 0);
    post_filter(index + 3, mac_old, 1'b0, 12'h0, 11, 0);

    // Place an entry in a set other than its own, where it must never match
    post_filter(index + 4 * 17, 48'h0200_3333_4444, 1'b0, 12'h0, 11, 0);
    wait_config();
    wait_doorbells();
    run_cycles(200);
    for (int function_number = 5; function_number <= 8; function_number++)
      for (int rss = 0; rss < 4; rss++)
        send_frame(function_number * 4 + rss);
    meta.send(frame_word(function_mac[9], 1'b1, 12'h123, 14'd100, 32'h0, 19'h11));
    meta.send(frame_word(function_mac[9], 1'b1, 12'h124, 14'd100, 32'h0, 19'h12));
    meta.send(frame_word(function_mac[9], 1'b0, 12'h123, 14'd100, 32'h0, 19'h13));
    meta.send(frame_word(mac_old, 1'b0, 12'h0, 14'd100, 32'h1, 19'h14));
    meta.send(frame_word(48'h0200_3333_4444, 1'b0, 12'h0, 14'd100, 32'h1, 19'h15));
    quiesce();

    // Move way 2 to another MAC of the set, so that only way 3 matches
    post_filter(index + 2, mac_old ^ 48'h0000_0000_0303, 1'b0, 12'h0, 10, 0);
    wait_config();
    meta.send(frame_word(mac_old, 1'b0, 12'h0, 14'd100, 32'h2, 19'h16));
    meta.send(frame_word(mac_old ^ 48'h0000_0000_0303, 1'b0, 12'h0, 14'd100, 32'h3, 19'h17));
    quiesce();
    set_default_function(12, 1);
    status_queue = '{48};
    setup_queues(status_queue, 5, 4, 16, 1'b1);
    wait_doorbells();
    run_cycles(200);
    for (int rss = 0; rss < 4; rss++)
      meta.send(frame_word(48'h0200_dead_0001, 1'b0, 12'h0, 14'd200, 32'(rss), 19'h20));
    quiesce();
    check_counters();

    phase("queue status");
    add_function(15, 0, 1'b0, 12'h0);
    status_queue = '{60};
    setup_queues(status_queue, 5, 8, 8, 1'b0);
    dma.post(60, 8);
    wait_doorbells();
    run_cycles(300);
    read_expect(TABLE_QUEUE, 60, FIELD_TAIL, 32'd8, 32'hFFFF);
    read_expect(TABLE_QUEUE, 60, FIELD_FETCH, 32'd4, 32'hFFFF);
    read_expect(TABLE_QUEUE, 60, FIELD_HEAD, 32'd0, 32'hFFFF);
    read_expect(TABLE_QUEUE, 60, FIELD_STATUS, 32'h0004, 32'h3F07);
    send_frame(60);
    quiesce();
    run_cycles(700);
    read_expect(TABLE_QUEUE, 60, FIELD_FETCH, 32'd4, 32'hFFFF);
    read_expect(TABLE_QUEUE, 60, FIELD_HEAD, 32'd0, 32'hFFFF);
    read_expect(TABLE_QUEUE, 60, FIELD_STATUS, 32'h0003, 32'h1_3F07);
    post_write(TABLE_GLOBAL, 0, FIELD_IDLE_PERIODS, 32'd1);
    run_cycles(600);
    read_expect(TABLE_QUEUE, 60, FIELD_STATUS, 32'h1_0003, 32'h1_3F07);
    post_write(TABLE_GLOBAL, 0, FIELD_IDLE_PERIODS, 32'd8);

    phase("filter entry rewritten under traffic");
    mac_new = mac_old ^ 48'h0000_0055_5500;
    filter_queues = '{52, 56, 57};
    traffic_queues = '{52, 56, 57, 49};
    add_function(13, 0, 1'b0, 12'h0);
    add_function(14, 1, 1'b0, 12'h0);
    setup_queues(filter_queues, 7, 4, 64, 1'b1);
    wait_doorbells();
    function_mac[13] = mac_old;
    function_mac[14] = mac_new;
    post_filter(index, mac_old, 1'b0, 12'h0, 13, 0);
    wait_config();
    start_traffic(traffic_queues, 1000);
    for (int round = 0; round < 10; round++) begin
      run_cycles(100);
      if (round % 2 == 0)
        post_filter(index, mac_new, 1'b0, 12'h0, 14, 1);
      else
        post_filter(index, mac_old, 1'b0, 12'h0, 13, 0);
      wait_config();
    end
    run_cycles(100);
    check_counters();
  endtask

  //--------------------------------------------------------------------------------------------
  // Every queue
  task automatic read_all_status(int queues[$], logic [31:0] value, logic [31:0] mask);
    foreach (queues[i]) begin
      if (tags_in_use > 192)
        wait_config();
      read_expect(TABLE_QUEUE, queues[i], FIELD_STATUS, value, mask);
    end
    wait_config();
  endtask

  // Disable queues four at a time, then read every queue's control
  task automatic disable_queues(int disabled[$], int queues[$]);
    for (int first = 0; first < disabled.size(); first += 4) begin
      for (int i = first; i < first + 4 && i < disabled.size(); i++) begin
        post_write(TABLE_QUEUE, disabled[i], FIELD_CONTROL, 32'h0);
        dma.stop_ring(disabled[i]);
      end
      wait_config();
    end
    foreach (queues[i]) begin
      if (tags_in_use > 192)
        wait_config();
      read_status(TABLE_QUEUE, queues[i], FIELD_CONTROL, STATUS_DONE);
    end
    wait_config();
  endtask

  // Wait until no fetch is in flight and every listed queue has had a line back since a cycle
  task automatic wait_lines(int queues[$], longint since);
    int waited;
    int quiet;
    logic settled;
    waited = 0;
    quiet = 0;
    do begin
      run_cycles(50);
      waited += 50;
      settled = model.fetches_in_flight == 0;
      foreach (queues[i])
        if (model.latest_response(queues[i]) <= since)
          settled = 1'b0;
      quiet = settled ? quiet + 1 : 0;
    end while (quiet < 2 && waited < 8000);
    note($sformatf("fetches settled after %0d cycles", waited));
    if (quiet < 2)
      fail("fetches did not settle");
  endtask

  // Send frames round the queues, which must deliver unless their queue is closed
  // Read the queues' cache state under traffic and hold it to the demand rule
  // A prefetch is allowed only while the descriptors held do not exceed the demand, so no queue
  // holds more than its demand plus one line, and none has more than FETCH_SLOTS - 4 lines ahead.
  task automatic check_prefetch_bound(input int queues[$], inout int most_above);
    logic [7:0] tags [$];
    foreach (queues[i])
      tags.push_back(post_config(KIND_READ, TABLE_QUEUE, queues[i], FIELD_STATUS, 32'h0, int'(STATUS_DONE)));
    foreach (tags[i]) begin
      int cached;
      int ahead;
      int demand;
      wait_response(tags[i]);
      cached = int'(responses[tags[i]][2:0]);
      ahead = int'(responses[tags[i]][13:8]);
      demand = model.demand_bound(queues[i], tag_accepted[tags[i]], demand_window);
      if (demand > DEMAND_LIMIT)
        demand = DEMAND_LIMIT;
      if (cached + 4 * ahead - demand > most_above)
        most_above = cached + 4 * ahead - demand;
      if (cached + 4 * ahead > demand + 4 || ahead > FETCH_SLOTS - 4)
        fail($sformatf("queue %0d holds %0d cached and %0d lines ahead with a demand of at most %0d", queues[i],
                       cached, ahead, demand));
    end
  endtask

  // Offer frames until every queue has delivered once
  task automatic deliver_once(int queues[$]);
    int delivered_before [256];
    int missing;
    foreach (queues[i])
      delivered_before[queues[i]] = model.queue_deliveries[queues[i]];
    for (int round = 0; round < 4; round++) begin
      missing = 0;
      foreach (queues[i])
        if (model.queue_deliveries[queues[i]] == delivered_before[queues[i]]) begin
          send_frame(queues[i]);
          missing++;
        end
      if (missing == 0)
        break;
      quiesce();
      run_cycles(150);
    end
    foreach (queues[i])
      if (model.queue_deliveries[queues[i]] == delivered_before[queues[i]])
        fail($sformatf("queue %0d delivered nothing in four frames", queues[i]));
  endtask

  task automatic probe_queues(int queues[$], int closed[$], int rounds);
    int delivered_before [256];
    logic queue_open [256];
    foreach (queues[i]) begin
      delivered_before[queues[i]] = model.queue_deliveries[queues[i]];
      queue_open[queues[i]] = 1'b1;
    end
    foreach (closed[i])
      queue_open[closed[i]] = 1'b0;
    for (int round = 0; round < rounds; round++) begin
      foreach (queues[i])
        send_frame(queues[i]);
      quiesce();
    end
    foreach (queues[i])
      if (queue_open[queues[i]] && model.queue_deliveries[queues[i]] != delivered_before[queues[i]] + rounds)
        fail($sformatf("queue %0d got %0d descriptors for its %0d probe frames", queues[i],
                       model.queue_deliveries[queues[i]] - delivered_before[queues[i]], rounds));
  endtask

  task automatic run_queues();
    int queues [$];
    int group [$];
    int evens [$];
    int odds [$];
    int none [$];
    int discards;
    int total;
    int over_share_before;
    int waited;
    int requests_before;
    int fetch_waits;
    int most_above;
    logic settled;
    longint enabled_cycle;
    bring_up();

    phase("every queue enabled");
    set_round_trip(40, 0);
    for (int function_number = 0; function_number < 64; function_number++) begin
      add_function(function_number, 2, function_number % 3 == 1, 12'(function_number * 61));
      add_queues(queues, function_number, 2);
      if (tags_in_use > 192)
        wait_config();
    end
    foreach (queues[i])
      if (queues[i] % 2 == 0)
        evens.push_back(queues[i]);
      else
        odds.push_back(queues[i]);
    acks.delay = 8;
    acks.jitter = 8;
    setup_queues(queues, 6, 16, 32, 1'b0);

    // Post one line at a time, so that every other queue's pointer update clears its pending flag
    phase("one doorbell at a time");
    fetch_waits = 0;
    foreach (queues[i]) begin
      requests_before = model.queue_requests[queues[i]];
      dma.post(queues[i], 4);
      waited = 0;
      while (model.queue_requests[queues[i]] == requests_before && waited < 300) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 300)
        fail($sformatf("queue %0d fetched nothing within 300 cycles of its doorbell", queues[i]));
      fetch_waits += waited;
    end
    note($sformatf("each queue fetched its line %0d cycles after the doorbell was posted, on average",
                   fetch_waits / queues.size()));

    // Complete the first chunk and let the DMA engine post a second one on every ring
    foreach (queues[i]) begin
      dma.post(queues[i], 12);
      dma.set_automatic(queues[i], 1'b1);
    end
    run_cycles(600);
    wait_doorbells();

    // Wait until every queue has had a line back and no fetch is in flight
    waited = 0;
    do begin
      run_cycles(50);
      waited += 50;
      settled = model.fetches_in_flight == 0;
      foreach (queues[i])
        if (model.latest_response(queues[i]) < 0)
          settled = 1'b0;
    end while (!settled && waited < 6000);
    note($sformatf("every queue has fetched its first line, %0d cycles after the last doorbell", waited));
    read_all_status(queues, 32'h0000_0004, 32'h0000_3F07);

    // Take one descriptor from every queue, which leaves it above its demand
    foreach (queues[i])
      send_frame(queues[i]);
    quiesce();
    run_cycles(200);
    read_all_status(queues, 32'h0000_0003, 32'h0000_3F07);

    phase("traffic over every queue, eight at a time");
    total = 0;
    most_above = -1000;
    for (int start = 0; start < 32; start++) begin
      group.delete();
      for (int k = 0; k < 8; k++)
        group.push_back(start + 32 * k);
      start_traffic(group, 1000);
      run_cycles(250);
      measure_window(group, 350, $sformatf("queues %0d to %0d in steps of 32", start, start + 224), discards);
      total += discards;
    end
    if (total != 0)
      fail($sformatf("%0d discards over the groups of eight queues", total));

    // Read the cache state in a second pass, so that the reads leave the first one as it was
    phase("demand bound of every queue");
    for (int start = 0; start < 32; start++) begin
      group.delete();
      for (int k = 0; k < 8; k++)
        group.push_back(start + 32 * k);
      start_traffic(group, 1000);
      run_cycles(250);
      check_prefetch_bound(group, most_above);
    end
    note($sformatf("held descriptors at most %0d above the demand bound", most_above));
    quiesce();

    phase("every queue idle, then busy");
    post_write(TABLE_GLOBAL, 0, FIELD_IDLE_PERIODS, 32'd1);
    run_cycles(600);
    read_all_status(queues, 32'h0001_0000, 32'h0001_0000);
    foreach (queues[i]) begin
      send_frame(queues[i]);
      read_expect(TABLE_QUEUE, queues[i], FIELD_STATUS, 32'h0000_0000, 32'h0001_0000);
      if (tags_in_use > 192)
        wait_config();
    end
    quiesce();
    wait_config();
    post_write(TABLE_GLOBAL, 0, FIELD_IDLE_PERIODS, 32'd8);

    phase("share of every function");
    for (int function_number = 0; function_number < 64; function_number++)
      post_write(TABLE_FUNCTION, function_number, FIELD_WEIGHT, 32'd1);
    wait_config();
    wait_released(0);

    // Hold every acknowledgement and load half the functions at a time, so that the entries
    // pass the share limit while each loaded function holds more than its share
    for (int half = 0; half < 2; half++) begin
      acks.paused = 1'b1;
      over_share_before = model.discards[REASON_OVER_SHARE];
      for (int round = 0; round < 8; round++)
        foreach (queues[i])
          if ((queues[i] / 4) % 2 == half)
            send_frame(queues[i]);
      quiesce();
      note($sformatf("functions of parity %0d: %0d reason 4 discards with %0d entries outstanding", half,
                     model.discards[REASON_OVER_SHARE] - over_share_before, model.outstanding_entries()));
      if (model.discards[REASON_OVER_SHARE] == over_share_before)
        fail("no reason 4 discards with every function at weight 1 and the entries held");

      // Offer one frame to every function of the other half, which holds no entry
      over_share_before = model.discards[REASON_OVER_SHARE];
      for (int function_number = 1 - half; function_number < 64; function_number += 2)
        send_frame(function_number * 4 + 1);
      quiesce();
      if (model.discards[REASON_OVER_SHARE] != over_share_before)
        fail($sformatf("%0d reason 4 discards for functions that hold no entry",
                       model.discards[REASON_OVER_SHARE] - over_share_before));
      acks.paused = 1'b0;
      wait_released(0);
    end
    for (int function_number = 0; function_number < 64; function_number++)
      post_write(TABLE_FUNCTION, function_number, FIELD_WEIGHT, 32'd4);
    wait_config();

    // A frame discarded for its function's share must leave its queue's descriptors alone
    phase("one delivery from every queue");
    deliver_once(queues);

    phase("even queues disabled");
    disable_queues(evens, queues);
    probe_queues(queues, evens, 1);
    enabled_cycle = cycle;
    setup_queues(evens, 6, 16, 32, 1'b1);
    run_cycles(300);
    wait_doorbells();
    wait_lines(evens, enabled_cycle);
    probe_queues(queues, none, 5);

    phase("odd queues disabled");
    disable_queues(odds, queues);
    probe_queues(queues, odds, 1);
    enabled_cycle = cycle;
    setup_queues(odds, 6, 16, 32, 1'b1);
    run_cycles(300);
    wait_doorbells();
    wait_lines(odds, enabled_cycle);
    probe_queues(queues, none, 5);
    note($sformatf("%0d frames discarded as queue off", model.discards[REASON_QUEUE_OFF]));
    check_counters();
  endtask

  //--------------------------------------------------------------------------------------------
  // Doorbells left over from a queue's previous ring
  localparam int STALE_QUEUE = 4;
  localparam int STALE_TAIL = 37;
  localparam int FILLER_DOORBELLS = 40;

  // Read a register and leave its value to the caller to judge
  task automatic read_register(input int table_number, input int index, input int field,
                               output logic [31:0] value);
    logic [7:0] tag;
    while (tag_busy[next_tag])
      next_tag++;
    model.expect_read(next_tag, 32'h0, 32'h0);
    tag = post_config(KIND_READ, table_number, index, field, 32'h0, int'(STATUS_DONE));
    wait_response(tag);
    value = responses[tag][31:0];
  endtask

  // Queue the stale doorbell behind doorbells of closed queues and wait until the port takes it
  // The fillers are bad only because their queues are disabled, so each counts once.
  task automatic post_behind_fillers(output longint taken_cycle);
    logic [45:0] stale;
    int ready_low;
    int waited;
    ready_low = doorbells.ready_low_while_valid;
    for (int i = 0; i < FILLER_DOORBELLS; i++)
      doorbells.post(doorbell_word((200 + i) / 4, 200 + i, 16'd1, 16'h0));
    stale = doorbell_word(STALE_QUEUE / 4, STALE_QUEUE, 16'(STALE_TAIL), 16'h0);
    doorbells.post(stale);
    waited = 0;
    do begin
      @(posedge pcie_clk);
      waited++;
      if (waited > 4000) begin
        fail("the doorbell port never took the stale doorbell");
        finish_run();
      end
    end while (!(db_valid && db_ready && db_data == stale));
    taken_cycle = cycle;
    note($sformatf("tail %0d of queue %0d taken behind %0d doorbells of closed queues, db_ready low in %0d pcie_clk cycles",
                   STALE_TAIL, STALE_QUEUE, FILLER_DOORBELLS, doorbells.ready_low_while_valid - ready_low));
  endtask

  // Hold the re-enabled queue to its new ring
  task automatic check_new_ring(longint taken_cycle);
    logic [31:0] tail;
    logic [31:0] bad;
    int requests_before;
    int delivered;

    // Read the tail once every doorbell has reached the block
    run_cycles(400);
    read_register(TABLE_QUEUE, STALE_QUEUE, FIELD_TAIL, tail);
    read_register(TABLE_GLOBAL, 0, FIELD_BAD_DOORBELLS, bad);
    note($sformatf("TAIL reads %0d, bad_doorbells %0d, %0d cycles after the doorbell was taken", tail[15:0], bad,
                   cycle - taken_cycle));
    if (tail[15:0] != 16'd0)
      fail($sformatf("queue %0d reads TAIL %0d on its new ring, the stale doorbell moved it", STALE_QUEUE,
                     tail[15:0]));
    if (bad != 32'(FILLER_DOORBELLS + 1))
      fail($sformatf("bad_doorbells reads %0d, expected %0d with the stale doorbell dropped", bad,
                     FILLER_DOORBELLS + 1));

    // Grant one fetch credit, which nothing may use before the host posts
    requests_before = model.queue_requests[STALE_QUEUE];
    fetch.grant_credits(1);
    run_cycles(400);
    if (model.queue_requests[STALE_QUEUE] != requests_before)
      fail($sformatf("queue %0d fetched %0d lines of its new ring before the host posted one", STALE_QUEUE,
                     model.queue_requests[STALE_QUEUE] - requests_before));

    // Post one line and deliver it
    dma.start_ring(STALE_QUEUE, ring_base(STALE_QUEUE, generation[STALE_QUEUE]), ring_sizes[STALE_QUEUE], 4, 63,
                   1'b0);
    dma.post(STALE_QUEUE, 4);
    wait_doorbells();
    run_cycles(200);
    delivered = model.queue_deliveries[STALE_QUEUE];
    repeat (4)
      send_frame(STALE_QUEUE);
    quiesce();
    note($sformatf("%0d of 4 frames delivered from the new ring", model.queue_deliveries[STALE_QUEUE] - delivered));
    if (model.queue_deliveries[STALE_QUEUE] != delivered + 4)
      fail($sformatf("queue %0d delivered %0d of the 4 descriptors posted on its new ring", STALE_QUEUE,
                     model.queue_deliveries[STALE_QUEUE] - delivered));
  endtask

  function automatic void write_new_base(int queue);
    logic [63:0] base;
    generation[queue]++;
    base = ring_base(queue, generation[queue]);
    post_write(TABLE_QUEUE, queue, FIELD_BASE_LOW, base[31:0]);
    post_write(TABLE_QUEUE, queue, FIELD_BASE_HIGH, base[63:32]);
  endfunction

  task automatic stale_before_disable();
    logic [7:0] tag;
    longint taken_cycle;
    longint answered;

    // Enable the queue on a ring of 64 with nothing posted
    post_queue(STALE_QUEUE, 6);
    wait_config();
    check_counters();

    // Disable the queue as soon as its doorbell is taken
    post_behind_fillers(taken_cycle);
    tag = post_config(KIND_WRITE, TABLE_QUEUE, STALE_QUEUE, FIELD_CONTROL, 32'h0, int'(STATUS_DONE));
    wait_response(tag);
    answered = cycle;

    // Enable it on a new ring
    write_new_base(STALE_QUEUE);
    tag = post_config(KIND_WRITE, TABLE_QUEUE, STALE_QUEUE, FIELD_CONTROL, 32'h1, int'(STATUS_DONE));
    wait_response(tag);
    note($sformatf("disable answered %0d cycles after the doorbell was taken, enable taken after %0d and answered after %0d",
                   answered - taken_cycle, tag_accepted[tag] - taken_cycle, cycle - taken_cycle));
    check_new_ring(taken_cycle);
  endtask

  task automatic stale_while_disabled();
    logic [7:0] tag;
    longint taken_cycle;
    check_counters();

    // Enable the queue on a new ring as soon as its doorbell is taken
    post_behind_fillers(taken_cycle);
    write_new_base(STALE_QUEUE);
    ring_sizes[STALE_QUEUE] = 6;
    post_write(TABLE_QUEUE, STALE_QUEUE, FIELD_SIZE, 32'd6);
    tag = post_config(KIND_WRITE, TABLE_QUEUE, STALE_QUEUE, FIELD_CONTROL, 32'h1, int'(STATUS_DONE));
    wait_response(tag);
    note($sformatf("enable taken %0d cycles after the doorbell was taken and answered after %0d",
                   tag_accepted[tag] - taken_cycle, cycle - taken_cycle));
    check_new_ring(taken_cycle);
  endtask

  task automatic disable_stale_queue();
    post_write(TABLE_QUEUE, STALE_QUEUE, FIELD_CONTROL, 32'h0);
    dma.stop_ring(STALE_QUEUE);
    wait_config();
    run_cycles(100);
  endtask

  task automatic run_stale_doorbells();
    // Grant no fetch credit at the release and never return a used one, so that the block holds
    // a credit only while a test step grants it
    fetch.initial_credits = 0;
    fetch.credit_delay = 1000000;
    bring_up();

    phase("configuration");
    add_function(STALE_QUEUE / 4, 0, 1'b0, 12'h0);
    wait_config();

    for (int attempt = 1; attempt <= 3; attempt++) begin
      phase($sformatf("doorbell taken before a disable, attempt %0d", attempt));
      stale_before_disable();
      disable_stale_queue();
    end

    for (int attempt = 1; attempt <= 3; attempt++) begin
      phase($sformatf("doorbell taken while disabled, attempt %0d", attempt));
      stale_while_disabled();
      disable_stale_queue();
    end
    note($sformatf("the reference model left %0d doorbells free to count or not", model.doorbells_undecided));
    check_counters();
  endtask

  //--------------------------------------------------------------------------------------------
  // Stale doorbells on laps of the doorbell count
  // The enable records how many doorbells the FIFO has written, so each lap puts the stale
  // doorbell a few numbers past a multiple of 64 since the FIFO was last emptied, with fillers
  // taken before that multiple still in the FIFO at the enable.
  localparam int LAP_NUMBERS [7] = '{64, 129, 194, 259, 324, 384, 451};
  localparam int LAP_DISABLED_COUNT = 5;
  localparam int HOLD_QUEUE = 5;

  int doorbell_count = 0;
  logic holding_fifo = 1'b0;
  int hold_words = 0;

  // Count the doorbells taken since the FIFO was last emptied
  always @(posedge pcie_clk)
    if (!core_rst_n || !pcie_rst_n)
      doorbell_count <= 0;
    else if (db_valid && db_ready)
      doorbell_count <= doorbell_count + 1;

  // Keep queue register reads waiting on the metadata port
  // A queue register word holds the ring pointer slots that doorbells use, so a steady stream of
  // them keeps the doorbells in the FIFO.
  task automatic hold_doorbell_fifo();
    while (holding_fifo) begin
      if (meta.backlog() < 2 && tags_in_use < 200) begin
        read_status(TABLE_QUEUE, HOLD_QUEUE, FIELD_CONTROL, STATUS_DONE);
        hold_words++;
      end
      @(posedge core_clk);
    end
  endtask

  // Take doorbells of closed queues until the stale one falls on the lap number
  task automatic lead_to_lap(input int number, output int lead);
    lead = number - doorbell_count - FILLER_DOORBELLS;
    if (lead < 0) begin
      fail($sformatf("doorbell %0d already passed, %0d taken", number, doorbell_count));
      lead = 0;
    end
    for (int i = 0; i < lead; i++)
      doorbells.post(doorbell_word((200 + i % 56) / 4, 200 + i % 56, 16'd1, 16'h0));
    wait_doorbells();
    if (doorbell_count + FILLER_DOORBELLS != number)
      fail($sformatf("%0d doorbells taken before the fillers, expected %0d", doorbell_count,
                     number - FILLER_DOORBELLS));
  endtask

  // Read the tail and the bad doorbells once the FIFO has drained
  task automatic check_lap(input int number, input longint taken_cycle, input int bad_least, input int bad_most);
    logic [31:0] tail;
    logic [31:0] bad;
    run_cycles(400);
    read_register(TABLE_QUEUE, STALE_QUEUE, FIELD_TAIL, tail);
    read_register(TABLE_GLOBAL, 0, FIELD_BAD_DOORBELLS, bad);
    note($sformatf("doorbell %0d: TAIL reads %0d, bad_doorbells %0d, %0d cycles after it was taken", number,
                   tail[15:0], bad, cycle - taken_cycle));
    if (tail[15:0] != 16'd0)
      fail($sformatf("doorbell %0d, taken before the enable, moved TAIL of queue %0d to %0d on its new ring",
                     number, STALE_QUEUE, tail[15:0]));
    if (bad < 32'(bad_least) || bad > 32'(bad_most))
      fail($sformatf("bad_doorbells reads %0d after doorbell %0d, expected %0d to %0d", bad, number, bad_least,
                     bad_most));
  endtask

  // Enable the closed queue as soon as the stale doorbell is taken
  task automatic lap_while_disabled(int number);
    logic [7:0] tag;
    longint taken_cycle;
    int lead;
    lead_to_lap(number, lead);
    post_behind_fillers(taken_cycle);
    write_new_base(STALE_QUEUE);
    ring_sizes[STALE_QUEUE] = 6;
    post_write(TABLE_QUEUE, STALE_QUEUE, FIELD_SIZE, 32'd6);
    tag = post_config(KIND_WRITE, TABLE_QUEUE, STALE_QUEUE, FIELD_CONTROL, 32'h1, int'(STATUS_DONE));
    wait_response(tag);
    note($sformatf("doorbell %0d: enable taken %0d cycles after it and answered after %0d", number,
                   tag_accepted[tag] - taken_cycle, cycle - taken_cycle));
    check_lap(number, taken_cycle, lead + FILLER_DOORBELLS + 1, lead + FILLER_DOORBELLS + 1);
    disable_stale_queue();
  endtask

  // Disable the open queue as soon as the stale doorbell is taken, and hold the FIFO until the
  // new ring's enable is answered
  // The doorbell may still act on the old ring before the disable, so bad_doorbells may or may
  // not count it. The new ring's tail must stay at 0 either way.
  task automatic lap_before_disable(int number);
    logic [7:0] tag;
    longint taken_cycle;
    longint answered;
    int lead;
    post_queue(STALE_QUEUE, 6);
    wait_config();
    lead_to_lap(number, lead);
    post_behind_fillers(taken_cycle);
    tag = post_config(KIND_WRITE, TABLE_QUEUE, STALE_QUEUE, FIELD_CONTROL, 32'h0, int'(STATUS_DONE));
    hold_words = 0;
    holding_fifo = 1'b1;
    fork
      hold_doorbell_fifo();
    join_none
    wait_response(tag);
    answered = cycle;
    write_new_base(STALE_QUEUE);
    tag = post_config(KIND_WRITE, TABLE_QUEUE, STALE_QUEUE, FIELD_CONTROL, 32'h1, int'(STATUS_DONE));
    wait_response(tag);
    holding_fifo = 1'b0;
    note($sformatf("doorbell %0d: disable answered %0d cycles after it, enable answered after %0d, %0d queue register reads",
                   number, answered - taken_cycle, cycle - taken_cycle, hold_words));
    check_lap(number, taken_cycle, lead + FILLER_DOORBELLS, lead + FILLER_DOORBELLS + 1);
    disable_stale_queue();
  endtask

  task automatic run_doorbell_laps();
    fetch.initial_credits = 0;
    fetch.credit_delay = 1000000;
    bring_up();
    phase("doorbell laps, configuration");
    way_used = '{default: 1'b0};
    add_function(STALE_QUEUE / 4, 0, 1'b0, 12'h0);
    wait_config();

    foreach (LAP_NUMBERS[i]) begin
      if (i < LAP_DISABLED_COUNT) begin
        phase($sformatf("doorbell %0d taken while disabled", LAP_NUMBERS[i]));
        lap_while_disabled(LAP_NUMBERS[i]);
      end else begin
        phase($sformatf("doorbell %0d taken before a disable, FIFO held", LAP_NUMBERS[i]));
        lap_before_disable(LAP_NUMBERS[i]);
      end
    end
    check_counters();
  endtask

  //--------------------------------------------------------------------------------------------
  // Rate cases
  // Each case drives one traffic pattern at one fetch round trip and one DEMAND_WINDOW, and runs
  // from a core reset at each of 16 traffic phases against the block's demand window counter, and
  // at its fixed starts. The light sweep runs only the light phases and the fixed starts.
  localparam int RATE_PHASES = 16;
  localparam int RESET_WINDOW = HOLD_BUDGET;
  localparam int BUSY_QUEUE_NUMBER = 4;
  localparam int MAX_STARTS = 8;

  typedef enum int {
    SIXTEEN_QUEUES,
    BUSY_QUEUE
  } rate_pattern_t;

  // A fixed start is the core_clk edge that first samples the first frame valid, counted from the
  // first edge that samples core_rst_n high.
  typedef struct {
    string run;
    rate_pattern_t pattern;
    int round_trip;
    int demand_window;
    int allowed_loss;
    logic [RATE_PHASES-1:0] light_phases;
    int start_count;
    int starts [MAX_STARTS];
    logic fill_in_order;
    int ack_delay;
    int ack_jitter;
  } rate_case_t;

  // One point of a sweep, a phase or a fixed start
  typedef struct {
    int phase;
    int start;
  } rate_point_t;

  // Edges of the reset release and of the first frame
  // Both count the value of cycle that the sampling edge reads, so their difference is the number
  // of edges between them.
  longint release_edge = -1;
  longint first_frame_edge = -1;
  logic core_reset_seen = 1'b0;
  logic first_frame_armed = 1'b0;

  // Edges of the queue enables and of their answers
  longint enable_edges [$];
  longint answer_edges [$];
  logic enable_tag [256] = '{default: 1'b0};

  always @(posedge core_clk) begin
    if (core_rst_n && meta_valid && meta_ready) begin
      config_word_t word;
      word = meta_data;
      if (word.kind == KIND_WRITE && int'(word.table_number) == TABLE_QUEUE && int'(word.field) == FIELD_CONTROL &&
          word.data[0]) begin
        enable_edges.push_back(cycle);
        enable_tag[word.tag] = 1'b1;
      end
    end
    if (core_rst_n && rsp_valid && rsp_ready && enable_tag[rsp_data[63:56]]) begin
      enable_tag[rsp_data[63:56]] = 1'b0;
      answer_edges.push_back(cycle);
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end else if (core_reset_seen) begin
      core_reset_seen <= 1'b0;
      release_edge <= cycle;
    end
    if (first_frame_armed && meta_valid) begin
      first_frame_armed <= 1'b0;
      first_frame_edge <= cycle;
    end
  end

  // Command monitor
  // Number the commands from the first frame of the traffic, since each frame gets exactly one
  // command in the order accepted, and keep the discards of the measured frames.
  longint command_number = 0;
  longint measure_from = -1;
  longint measure_to = -1;
  int measured_discards [256] = '{default: 0};
  int measured_reasons [8] = '{default: 0};
  longint discard_cycles [$];
  longint discard_frames [$];
  int discard_queues [$];
  int discard_reasons [$];

  always @(posedge core_clk)
    if (core_rst_n && host_cmd_valid) begin
      command_t command;
      command = host_cmd_data;
      if (command_number >= measure_from && command_number < measure_to && !command.opcode) begin
        measured_discards[command.queue]++;
        measured_reasons[command.reason]++;
        discard_cycles.push_back(cycle);
        discard_frames.push_back(command_number - measure_from + 1);
        discard_queues.push_back(int'(command.queue));
        discard_reasons.push_back(int'(command.reason));
      end
      command_number++;
    end

  task automatic wait_commands(longint target);
    longint start;
    longint limit;
    start = cycle;
    // Allow four times the frame spacing
    limit = 8 * (target - command_number) + 1000;
    while (command_number < target) begin
      @(posedge core_clk);
      if ((cycle - start) % 2000 == 1999)
        note($sformatf("%0d frames, %0d deliveries, %0d discards", model.frames_accepted, model.deliveries,
                       model.total_discards()));
      if (cycle - start > limit) begin
        fail("the frames were not taken at the expected rate");
        finish_run();
      end
    end
  endtask

  // Start a new burst after a gap longer than one round of the frame order
  task automatic note_bursts();
    longint starts [$];
    foreach (discard_cycles[i])
      if (i == 0 || discard_cycles[i] - discard_cycles[i - 1] > 128)
        starts.push_back(discard_cycles[i]);
    if (starts.size() > 1)
      note($sformatf("%0d bursts of discards, starts %0.1f cycles apart on average, first at cycle %0d",
                     starts.size(), real'(starts[starts.size() - 1] - starts[0]) / real'(starts.size() - 1),
                     starts[0]));
    else if (starts.size() == 1)
      note($sformatf("one burst of discards at cycle %0d", starts[0]));
  endtask

  // Case names and sizes
  // Choose string literals with if and else, since a conditional operator pads the shorter one.
  function automatic string rate_case_name(rate_case_t rate_case);
    string name;
    if (rate_case.pattern == BUSY_QUEUE)
      name = "busy queue";
    else
      name = "16 queues";
    name = $sformatf("%s at round trip %0d, DEMAND_WINDOW %0d", name, rate_case.round_trip,
                     rate_case.demand_window);
    if (rate_case.demand_window == RESET_WINDOW)
      name = {name, " (reset value)"};
    if (rate_case.fill_in_order) begin
      name = {name, ", rings filled one after another"};
      if (rate_case.ack_jitter == 0)
        name = $sformatf("%s, acknowledgements after %0d cycles", name, rate_case.ack_delay);
      else
        name = $sformatf("%s, acknowledgements after %0d to %0d cycles", name, rate_case.ack_delay,
                         rate_case.ack_delay + rate_case.ack_jitter);
    end
    return name;
  endfunction

  function automatic int warm_up_frames(rate_pattern_t pattern);
    return (pattern == BUSY_QUEUE) ? 4000 : 1500;
  endfunction

  function automatic int measured_frames(rate_pattern_t pattern);
    return (pattern == BUSY_QUEUE) ? 5000 : 3000;
  endfunction

  function automatic rate_case_t make_rate_case(string run, rate_pattern_t pattern, int round_trip,
                                                int demand_window, int allowed_loss,
                                                logic [RATE_PHASES-1:0] light_phases, int starts[$]);
    rate_case_t rate_case;
    rate_case.run = run;
    rate_case.pattern = pattern;
    rate_case.round_trip = round_trip;
    rate_case.demand_window = demand_window;
    rate_case.allowed_loss = allowed_loss;
    rate_case.light_phases = light_phases;
    rate_case.start_count = starts.size();
    rate_case.starts = '{default: 0};
    foreach (starts[i])
      rate_case.starts[i] = starts[i];
    rate_case.fill_in_order = 1'b0;
    rate_case.ack_delay = 10;
    rate_case.ack_jitter = 30;
    return rate_case;
  endfunction

  // Make a case whose host fills the rings one after another
  function automatic rate_case_t make_fill_case(string run, int round_trip, int ack_delay, int ack_jitter,
                                                int starts[$]);
    rate_case_t rate_case;
    rate_case = make_rate_case(run, BUSY_QUEUE, round_trip, RESET_WINDOW, 0, '0, starts);
    rate_case.fill_in_order = 1'b1;
    rate_case.ack_delay = ack_delay;
    rate_case.ack_jitter = ack_jitter;
    return rate_case;
  endfunction

  function automatic string point_name(rate_point_t point);
    if (point.start >= 0)
      return $sformatf("start %0d", point.start);
    return $sformatf("phase %0d", point.phase);
  endfunction

  function automatic string point_names(rate_point_t points[$]);
    string names;
    names = "";
    foreach (points[i]) begin
      if (i != 0)
        names = {names, ", "};
      names = {names, point_name(points[i])};
    end
    return names;
  endfunction

  function automatic string light_names(rate_case_t rate_case);
    rate_point_t points [$];
    for (int p = 0; p < RATE_PHASES; p++)
      if (rate_case.light_phases[p])
        points.push_back('{phase: p, start: -1});
    for (int i = 0; i < rate_case.start_count; i++)
      points.push_back('{phase: -1, start: rate_case.starts[i]});
    if (points.size() == 0)
      return "none";
    return point_names(points);
  endfunction

  // Build the case list for this slot count
  // Every slot count runs its supported round trip, and the busy queue also 90% of it. Every case
  // must lose no frame at any phase. The busy queue at the supported round trip with the reset
  // window runs in busy_queue, at 32 slots also on rings that the host fills one after another,
  // and every other case runs in single.
  function automatic void build_rate_cases(ref rate_case_t cases[$]);
    int supported;
    int ninety;
    int shorter [$];
    int no_starts [$];
    int busy_starts [$];
    int fill_starts [$];
    logic [RATE_PHASES-1:0] window_light;
    logic [RATE_PHASES-1:0] ninety_light;
    logic [RATE_PHASES-1:0] supported_light;
    supported = SUPPORTED_ROUND_TRIP;
    ninety = SUPPORTED_ROUND_TRIP * 9 / 10;

    // Choose the light phases of 16 slots
    // Phase 3 of case 1, phase 14 of case 6 and phases 3, 5 and 12 of case 7 lost the most frames
    // in the full sweep on the RTL of commit 3ac1294. Phase 4 of case 1 and phase 14 of case 6
    // lose a frame on the RTL of commit 4e23aac, so that single fails there.
    window_light = '0;
    ninety_light = '0;
    supported_light = '0;
    if (FETCH_SLOTS == 16) begin
      window_light[3] = 1'b1;
      window_light[4] = 1'b1;
      ninety_light[14] = 1'b1;
      supported_light[3] = 1'b1;
      supported_light[5] = 1'b1;
      supported_light[12] = 1'b1;
    end

    // Choose the fixed starts of the busy queue
    // A testbench outside the project lost frames at these starts. Start 2256 loses a frame at 16 slots on the
    // RTL of commit b1097a4. The starts of 32 slots lose a frame each on the RTL of commit 4e23aac
    // and none on b1097a4.
    case (FETCH_SLOTS)
      16: busy_starts = '{2256};
      32: busy_starts = '{2244, 2365};
      default: ;
    endcase

    // Choose the fixed starts of the busy queue on rings filled one after another
    // A testbench outside the project lost a frame at start 2382. The other starts come from a
    // sweep of the starts from 2200 to 2440 on the RTL of commit b1097a4, where each loses a frame
    // of another slow queue.
    case (FETCH_SLOTS)
      32: fill_starts = '{2307, 2337, 2382, 2393, 2429, 2433};
      default: ;
    endcase

    // Run 16 queues at the supported round trip
    cases.push_back(make_rate_case("single", SIXTEEN_QUEUES, supported, supported + 16, 0, window_light, no_starts));
    cases.push_back(make_rate_case("single", SIXTEEN_QUEUES, supported, RESET_WINDOW, 0, '0, no_starts));

    // Add the fixed cases of 16 and 32 slots
    case (FETCH_SLOTS)
      16: begin
        cases.push_back(make_rate_case("single", SIXTEEN_QUEUES, ninety, RESET_WINDOW, 0, '0, no_starts));
        shorter = '{32, 48};
      end
      32: shorter = '{160};
      default: ;
    endcase
    foreach (shorter[i])
      cases.push_back(make_rate_case("single", BUSY_QUEUE, shorter[i], RESET_WINDOW, 0, '0, no_starts));

    // Run the busy queue at 90% and 100%
    cases.push_back(make_rate_case("single", BUSY_QUEUE, ninety, RESET_WINDOW, 0, ninety_light, no_starts));
    cases.push_back(make_rate_case("busy_queue", BUSY_QUEUE, supported, RESET_WINDOW, 0, supported_light,
                                   busy_starts));

    // Run the busy queue with the window at the round trip plus 16
    // The host may set DEMAND_WINDOW that low, and the busy queue then keeps the fewest lines ahead.
    cases.push_back(make_rate_case("busy_queue", BUSY_QUEUE, supported, supported + 16, 0, '0, no_starts));

    // Run the busy queue on rings filled one after another
    // The host rings its doorbells in queue order, so at these starts the later rings are still
    // nearly empty. Acknowledgements come at random or after a fixed 25 cycles.
    if (fill_starts.size() != 0) begin
      cases.push_back(make_fill_case("busy_queue", supported, 10, 30, fill_starts));
      cases.push_back(make_fill_case("busy_queue", supported, 25, 0, fill_starts));
    end
  endfunction

  // List the descriptors posted to each ring, runs of equal counts together
  function automatic string posted_list(int queues[$]);
    string text;
    int first;
    text = "";
    first = 0;
    foreach (queues[i])
      if (i == queues.size() - 1 || dma.ring_posted[queues[i + 1]] != dma.ring_posted[queues[first]]) begin
        if (text != "")
          text = {text, ", "};
        if (i == first)
          text = {text, $sformatf("queue %0d %0d", queues[i], dma.ring_posted[queues[i]])};
        else
          text = {text, $sformatf("queues %0d to %0d %0d", queues[first], queues[i], dma.ring_posted[queues[i]])};
        first = i + 1;
      end
    return text;
  endfunction

  // Enable the queues one after another, each once the one before is answered
  // The host starts posting as soon as the last enable is written, on every ring whose enable
  // has been answered, and starts the last ring only at its answer.
  task automatic enable_in_turn(int queues[$], int size, int chunk, int ahead);
    int answered [$];
    int last [$];

    // Write each enable after the answers of the one before
    foreach (queues[i]) begin
      post_queue(queues[i], size);
      if (i < queues.size() - 1)
        wait_config();
    end

    // Start the answered rings at the last enable
    // Look at the falling edge, after the monitor has counted the enable at the rising one.
    while (enable_edges.size() < queues.size())
      @(negedge core_clk);
    answered = queues[0:queues.size() - 2];
    start_rings(answered, chunk, ahead, 1'b1);

    // Start the last ring at its answer
    wait_config();
    last.push_back(queues[queues.size() - 1]);
    start_rings(last, chunk, ahead, 1'b1);
  endtask

  // Wait until the host has posted every ring to its limit
  // The DMA engine posts its first doorbell at the next edge, so the doorbell backlog alone can
  // read empty before any ring is posted.
  task automatic wait_rings_full(int queues[$], int ahead);
    int waited;
    waited = 0;
    foreach (queues[i])
      while (dma.posted_ahead(queues[i]) + 4 <= ahead) begin
        @(posedge core_clk);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("queue %0d posted only %0d descriptors ahead", queues[i], dma.posted_ahead(queues[i])));
          finish_run();
        end
      end
  endtask

  // Clock alignment of the rate phases, in picoseconds into a pcie_clk period at a falling core_clk edge
  // The default puts the rising pcie_clk edge 296 ps after the falling core_clk edge, clear of
  // both core_clk edges. +rate_clock_alignment sets another.
  localparam longint DEFAULT_ALIGNMENT = 704;
  localparam logic [31:0] ACK_SEED = 32'hacc0_1234;
  longint clock_alignment = DEFAULT_ALIGNMENT;
  logic alignment_given = 1'b0;

  // Seed of the acknowledgement delays, 0 for the sequence that the generator starts from
  int ack_seed = 0;

  // Wait for the clock alignment of the rate phases
  // The doorbells cross from pcie_clk, so where that clock stands at the core reset moves their
  // timing against the frames. At 1.176 ns the two clocks return to one alignment every 250 cycles,
  // and the alignment steps by 8 ps. Read the time into a variable first, because Verilator
  // evaluates $realtime within a product at whole time units.
  task automatic align_clocks();
    realtime now;
    longint position;
    for (int waited = 0; waited < 1000; waited++) begin
      @(negedge core_clk);
      now = $realtime;
      position = longint'(now * 1000.0) % longint'(PCIE_PERIOD * 1000.0);
      if (position == clock_alignment)
        return;
    end
    if (alignment_given) begin
      fail($sformatf("pcie_clk never stood %0d ps into its period at a falling core_clk edge in 1,000 cycles",
                     clock_alignment));
    end else begin
      note($sformatf("pcie_clk never stood %0d ps into its period in 1,000 cycles, the rate phases take %0d ps",
                     clock_alignment, position));
      clock_alignment = position;
    end
  endtask

  // Run one case at one traffic phase or fixed start from a core reset
  task automatic rate_case_phase(input int case_number, input rate_case_t rate_case, input rate_point_t point,
                                 output int total);
    string label;
    int queues [$];
    int order [$];
    int function_count;
    int window_length;
    int offset;
    int warm_up;
    int measured;
    longint released;
    longint start_edge;

    // Grant every credit link far ahead of its use
    fetch.initial_credits = 100;
    fetch.credit_delay = 2;
    dma.command_initial_credits = 100;
    dma.wb_initial_credits = 100;
    watchdog_limit = cycle + WATCHDOG_CYCLES;
    way_used = '{default: 1'b0};

    // Start every phase from the same bench state
    // The bench side then drives each phase alike, whatever ran before it. The seeds are those
    // that the modules start from.
    random_state = 32'h7e57_c0de;
    meta.random_state = 32'h0dd5_eed5;
    fetch.random_state = 32'h5eed_f00d;
    acks.random_state = ACK_SEED ^ (32'(ack_seed) * 32'h9e37_79b9);
    dma.post_cursor = 0;
    next_tag = 8'd0;
    align_clocks();
    bring_up();
    released = cycle;

    // Place the phase within one window
    // The block's window counter starts at the core reset, so the traffic start modulo the window
    // length from there fixes the phase. +doorbell_wait_extra moves the start as in every other run.
    window_length = rate_case.demand_window + 8;
    offset = (point.phase * window_length / RATE_PHASES + doorbell_wait_extra) % window_length;
    if (point.start >= 0)
      offset = point.start % window_length;
    label = $sformatf("case %0d %s", case_number, point_name(point));

    // Set the host side
    phase($sformatf("%s, configuration", label));
    fetch.round_trip = rate_case.round_trip;
    fetch.jitter = 0;
    fetch.reorder = 1'b0;
    acks.delay = rate_case.ack_delay;
    acks.jitter = rate_case.ack_jitter;
    dma.post_in_order = rate_case.fill_in_order;

    // Write DEMAND_WINDOW only when the case moves it
    if (rate_case.demand_window != RESET_WINDOW)
      post_write(TABLE_GLOBAL, 0, FIELD_DEMAND_WINDOW, 32'(rate_case.demand_window));

    // Give one queue to each function from 1
    function_count = (rate_case.pattern == BUSY_QUEUE) ? 17 : 16;
    for (int function_number = 1; function_number <= function_count; function_number++) begin
      if (function_number == 1)
        add_function(function_number, 0, 1'b0, 12'h0);
      else
        add_function(function_number, 0, function_number % 2 == 1, 12'(function_number * 13));
      queues.push_back(function_number * 4);
    end

    // Enable the queues and start the host rings
    enable_edges.delete();
    answer_edges.delete();
    enable_tag = '{default: 1'b0};
    if (rate_case.fill_in_order)
      enable_in_turn(queues, 10, 4, 400);
    else
      setup_queues(queues, 10, 4, 400, 1'b1);
    note($sformatf("%s: %0d queues on rings of 1,024, fetch round trip %0d cycles, DEMAND_WINDOW %0d, traffic %0d cycles into the %0d-cycle window",
                   rate_case_name(rate_case), queues.size(), rate_case.round_trip, rate_case.demand_window,
                   offset, window_length));
    note($sformatf("%s: pcie_clk %0d ps into its period at the falling core_clk edge before the reset", label,
                   clock_alignment));
    note($sformatf("%s: queues enabled at edges %0d to %0d, answered at %0d to %0d, rings started %0d edges after the first edge with core_rst_n high",
                   label, enable_edges[0] - release_edge, enable_edges[enable_edges.size() - 1] - release_edge,
                   answer_edges[0] - release_edge, answer_edges[answer_edges.size() - 1] - release_edge,
                   cycle - release_edge));
    if (rate_case.fill_in_order)
      note($sformatf("%s: the host rings its doorbells in queue order while %0d or fewer wait, so the rings fill one after another",
                     label, dma.doorbell_backlog_limit));

    // Let a phase start on full rings
    // A fixed start does not wait for them, so that it can come as early as a host starts its
    // traffic. The host then keeps posting four descriptors a doorbell while the frames arrive.
    if (point.start < 0) begin
      wait_rings_full(queues, 400);
      wait_doorbells();
      run_cycles(rate_case.round_trip + 100);
    end

    // Wait for the phase or the fixed start
    // A fixed start sets the traffic going on the edge before the one that is to sample the first
    // frame, since the metadata source offers it at the falling edge in between.
    if (point.start >= 0) begin
      start_edge = release_edge + point.start;
      @(negedge core_clk);
      if (cycle >= start_edge) begin
        fail($sformatf("%s: the setup ran to edge %0d after the release, past the start", label,
                       cycle - release_edge));
        total = 0;
        dma.stop_all_rings();
        dma.post_in_order = 1'b0;
        settle_run();
        return;
      end
      while (cycle != start_edge - 1)
        @(negedge core_clk);
      @(posedge core_clk);
    end else begin
      while ((cycle - released) % window_length != offset)
        @(posedge core_clk);
    end
    first_frame_edge = -1;
    first_frame_armed = 1'b1;

    // Build the frame order
    // The busy queue takes three frames of every four and the slow queues take the fourth in turn,
    // so each slow queue gets a frame every 128 cycles. 16 queues each get one every 32 cycles.
    if (rate_case.pattern == BUSY_QUEUE) begin
      for (int i = 1; i < queues.size(); i++) begin
        repeat (3)
          order.push_back(BUSY_QUEUE_NUMBER);
        order.push_back(queues[i]);
      end
    end else begin
      order = queues;
    end

    // Warm up
    warm_up = warm_up_frames(rate_case.pattern);
    measured = measured_frames(rate_case.pattern);
    phase($sformatf("%s, warm-up of %0d frames", label, warm_up));
    measured_discards = '{default: 0};
    measured_reasons = '{default: 0};
    discard_cycles.delete();
    discard_frames.delete();
    discard_queues.delete();
    discard_reasons.delete();
    measure_from = command_number + warm_up;
    measure_to = measure_from + measured;
    start_traffic(order, 1000);
    wait (first_frame_edge >= 0);
    note($sformatf("%s: first frame offered %0d edges after the first edge with core_rst_n high, %0d cycles into the window",
                   label, first_frame_edge - release_edge, (first_frame_edge - release_edge) % window_length));
    note($sformatf("%s: descriptors posted by the first frame: %s, %0d doorbells waiting", label,
                   posted_list(queues), doorbells.backlog()));
    if (point.start >= 0 && first_frame_edge - release_edge != point.start)
      fail($sformatf("%s: the first frame was offered at edge %0d after the release, not %0d", label,
                     first_frame_edge - release_edge, point.start));
    wait_commands(measure_from);

    // Measure
    phase($sformatf("%s, %0d measured frames", label, measured));
    wait_commands(measure_to);
    meta.traffic = 1'b0;
    quiesce();
    total = 0;
    for (int queue = 0; queue < 256; queue++)
      if (measured_discards[queue] != 0) begin
        note($sformatf("queue %0d: %0d discards", queue, measured_discards[queue]));
        total += measured_discards[queue];
      end
    note($sformatf("%0d of %0d measured frames discarded, reasons 1 to 4: %0d/%0d/%0d/%0d", total, measured,
                   measured_reasons[1], measured_reasons[2], measured_reasons[3], measured_reasons[4]));

    // Name the first discarded frames
    foreach (discard_frames[i])
      if (i < 8)
        note($sformatf("%s: measured frame %0d, of queue %0d, discarded with reason %0d at edge %0d", label,
                       discard_frames[i], discard_queues[i], discard_reasons[i], discard_cycles[i] - release_edge));
    note_bursts();
    check_counters();

    // Stop the host rings before the next core reset
    dma.stop_all_rings();
    dma.post_in_order = 1'b0;
    settle_run();
  endtask

  // Sweep the cases over the traffic phases
  // +rate_sweep=full runs every case of the run at all 16 phases and at its fixed starts, and
  // +rate_sweep=light runs only its light phases and fixed starts. The light sweep is the default
  // where the run has light phases or fixed starts at this slot count, and the full sweep
  // elsewhere. +rate_case=N runs case N alone. +rate_phases=N runs N phases spread over the window
  // and +rate_phase=P runs phase P alone, in either sweep. +rate_start=E runs the start E alone,
  // and +rate_start_count=K with +rate_start_step=D runs K starts from E, D edges apart.
  // +rate_ack_seed=N draws the acknowledgement delays of every point from another sequence.
  task automatic run_rate_cases();
    rate_case_t cases [$];
    string results [$];
    string failing [$];
    string sweep;
    logic light_defined;
    logic phases_given;
    int only_case;
    int phase_count;
    int only_phase;
    int first_start;
    int start_count;
    int start_step;
    rate_point_t points [$];
    int lost;
    int cases_run;
    int failed_points;
    int most_lost;
    string losses;
    string point_list;
    string verdict;

    // Read the sweep and the restrictions
    phase("rate cases");
    build_rate_cases(cases);
    light_defined = 1'b0;
    foreach (cases[c])
      if (cases[c].run == test_name && (cases[c].light_phases != '0 || cases[c].start_count != 0))
        light_defined = 1'b1;
    if (light_defined)
      sweep = "light";
    else
      sweep = "full";
    void'($value$plusargs("rate_sweep=%s", sweep));
    only_case = 0;
    phase_count = RATE_PHASES;
    only_phase = -1;
    first_start = -1;
    start_count = 1;
    start_step = 1;
    void'($value$plusargs("rate_case=%d", only_case));
    phases_given = $value$plusargs("rate_phases=%d", phase_count) != 0;
    if ($value$plusargs("rate_phase=%d", only_phase)) begin
      phases_given = 1'b1;
      phase_count = 1;
    end
    void'($value$plusargs("rate_start=%d", first_start));
    void'($value$plusargs("rate_start_count=%d", start_count));
    void'($value$plusargs("rate_start_step=%d", start_step));
    if ($value$plusargs("rate_clock_alignment=%d", clock_alignment))
      alignment_given = 1'b1;
    void'($value$plusargs("rate_ack_seed=%d", ack_seed));
    if (sweep != "full" && sweep != "light") begin
      fail($sformatf("+rate_sweep=%s is neither full nor light", sweep));
      return;
    end
    if (sweep == "light" && !light_defined && first_start < 0) begin
      fail($sformatf("no light rate sweep is defined for %s at %0d fetch slots, use +rate_sweep=full", test_name,
                     FETCH_SLOTS));
      return;
    end
    if (only_case < 0 || only_case > cases.size() || phase_count < 1 || phase_count > RATE_PHASES ||
        only_phase < -1 || only_phase >= RATE_PHASES || start_count < 1 || start_step < 1) begin
      fail($sformatf("no rate case runs with +rate_case=%0d, +rate_phases=%0d, +rate_phase=%0d, +rate_start_count=%0d and +rate_start_step=%0d of %0d cases and %0d phases",
                     only_case, phase_count, only_phase, start_count, start_step, cases.size(), RATE_PHASES));
      return;
    end

    // List the cases
    note($sformatf("%s sweep at %0d fetch slots", sweep, FETCH_SLOTS));
    foreach (cases[c])
      note($sformatf("case %0d in %s: %s, %0d warm-up and %0d measured frames, at most %0d lost a phase, light phases and starts: %s",
                     c + 1, cases[c].run, rate_case_name(cases[c]), warm_up_frames(cases[c].pattern),
                     measured_frames(cases[c].pattern), cases[c].allowed_loss, light_names(cases[c])));
    if (only_case != 0 || phases_given)
      note($sformatf("sweep restricted to case %0d (0 for every case) and %0d of %0d phases", only_case,
                     phase_count, RATE_PHASES));
    if (first_start >= 0)
      note($sformatf("sweep restricted to case %0d (0 for every case) and %0d starts from edge %0d, %0d apart",
                     only_case, start_count, first_start, start_step));
    if (ack_seed != 0)
      note($sformatf("acknowledgement delays drawn with seed %0d", ack_seed));

    // Run each case of this run at its phases and starts
    cases_run = 0;
    foreach (cases[c]) begin
      if (cases[c].run != test_name || (only_case != 0 && only_case != c + 1))
        continue;

      // Choose the points
      points.delete();
      if (first_start >= 0) begin
        for (int i = 0; i < start_count; i++)
          points.push_back('{phase: -1, start: first_start + i * start_step});
      end else if (only_phase >= 0) begin
        points.push_back('{phase: only_phase, start: -1});
      end else begin
        if (phases_given || sweep == "full") begin
          for (int i = 0; i < phase_count; i++)
            points.push_back('{phase: i * RATE_PHASES / phase_count, start: -1});
        end else begin
          for (int p = 0; p < RATE_PHASES; p++)
            if (cases[c].light_phases[p])
              points.push_back('{phase: p, start: -1});
        end
        if (!phases_given)
          for (int i = 0; i < cases[c].start_count; i++)
            points.push_back('{phase: -1, start: cases[c].starts[i]});
      end
      if (points.size() == 0) begin
        note($sformatf("case %0d has no light phase and runs only in the full sweep", c + 1));
        continue;
      end

      // Run the points
      cases_run++;
      losses = "";
      failed_points = 0;
      most_lost = 0;
      foreach (points[i]) begin
        rate_case_phase(c + 1, cases[c], points[i], lost);
        losses = {losses, $sformatf(" %0d", lost)};
        if (lost > most_lost)
          most_lost = lost;
        if (lost > cases[c].allowed_loss) begin
          failed_points++;
          note($sformatf("case %0d %s: %0d frames lost, over the limit of %0d", c + 1, point_name(points[i]), lost,
                         cases[c].allowed_loss));
        end else begin
          note($sformatf("case %0d %s: %0d frames lost, within the limit of %0d", c + 1, point_name(points[i]),
                         lost, cases[c].allowed_loss));
        end
      end

      // Record the case
      if (points.size() == RATE_PHASES && points[RATE_PHASES - 1].start < 0)
        point_list = $sformatf("phases 0 to %0d", RATE_PHASES - 1);
      else if (points.size() > RATE_PHASES && points[RATE_PHASES - 1].start < 0 && points[RATE_PHASES].start >= 0)
        point_list = $sformatf("phases 0 to %0d, %s", RATE_PHASES - 1, point_names(points[RATE_PHASES:$]));
      else
        point_list = point_names(points);
      if (failed_points == 0)
        verdict = "passes";
      else
        verdict = $sformatf("fails at %0d of %0d", failed_points, points.size());
      results.push_back($sformatf("case %0d, %s: frames lost at %s:%s, %s", c + 1, rate_case_name(cases[c]),
                                  point_list, losses, verdict));
      note(results[results.size() - 1]);
      if (failed_points != 0)
        failing.push_back($sformatf("case %0d, %s (up to %0d frames at %0d of %0d phases and starts)", c + 1,
                                    rate_case_name(cases[c]), most_lost, failed_points, points.size()));
    end

    // Fail a sweep that ran nothing
    if (cases_run == 0) begin
      fail($sformatf("no rate case of %s runs in the %s sweep with +rate_case=%0d", test_name, sweep, only_case));
      return;
    end

    // Print the table and name every failing case
    phase($sformatf("rate cases, %s sweep, results", sweep));
    foreach (results[i])
      note(results[i]);
    if (failing.size() != 0) begin
      losses = "";
      foreach (failing[i]) begin
        if (i != 0)
          losses = {losses, "; "};
        losses = {losses, failing[i]};
      end
      fail($sformatf("%0d of %0d rate cases lose frames: %s", failing.size(), cases_run, losses));
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Run selection
  // Give every test its own process, because Verilator builds all the tests of one process into
  // a single function that takes many minutes to compile.
  function automatic logic selected(string name);
    return test_name == name;
  endfunction

  // Let one part of a run finish before the next one resets the block
  task automatic settle_run();
    quiesce();
    wait_config();
    if (model.pending_responses() != 0)
      fail($sformatf("%0d configuration words never answered", model.pending_responses()));
  endtask

  task automatic end_run();
    quiesce();
    wait_config();
    if (model.pending_responses() != 0)
      fail($sformatf("%0d configuration words never answered", model.pending_responses()));
    finish_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("round_trip_percent=%d", round_trip_percent))
      workload_round_trip = SUPPORTED_ROUND_TRIP * round_trip_percent / 100;
    void'($value$plusargs("demand_margin=%d", demand_margin));
    void'($value$plusargs("doorbell_wait_extra=%d", doorbell_wait_extra));
    $display("[0] %s: fetch slots %0d, supported fetch round trip %0d cycles, core_clk %0.3f ns",
             test_name, FETCH_SLOTS, SUPPORTED_ROUND_TRIP, core_period);
    if (doorbell_wait_extra != 0)
      $display("[0] %s: %0d extra cycles after each doorbell wait", test_name, doorbell_wait_extra);
`ifndef BENCH_FETCH_SLOTS
    if (FETCH_SLOTS != rxq_pkg::FETCH_SLOTS_DEFAULT) begin
      fail($sformatf("the bench is set to %0d fetch slots, but the design keeps its %0d without BENCH_FETCH_SLOTS",
                     FETCH_SLOTS, rxq_pkg::FETCH_SLOTS_DEFAULT));
      finish_run();
    end
`endif
    case (test_name)
      "workload", "single", "busy_queue", "latency", "resets", "backpressure", "slots", "doorbells", "reassign",
      "writeback", "config", "queues": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin
    #0;
    if (selected("workload")) begin
      run_workload();
      end_run();
    end
  end

  initial begin
    #0;
    if (selected("single")) begin
      run_single();
      settle_run();
      run_rate_cases();
      end_run();
    end
  end

  initial begin
    #0;
    if (selected("busy_queue")) begin
      run_rate_cases();
      end_run();
    end
  end

  initial begin
    #0;
    if (selected("latency")) begin
      run_latency();
      end_run();
    end
  end

  initial begin
    #0;
    if (selected("resets")) begin
      run_resets();
      end_run();
    end
  end

  initial begin
    #0;
    if (selected("backpressure")) begin
      run_backpressure();
      end_run();
    end
  end

  initial begin
    #0;
    if (selected("slots")) begin
      run_slots();
      end_run();
    end
  end

  initial begin
    #0;
    if (selected("doorbells")) begin
      run_doorbells();
      settle_run();
      run_stale_doorbells();
      settle_run();
      run_doorbell_laps();
      end_run();
    end
  end

  initial begin
    #0;
    if (selected("reassign")) begin
      run_reassign();
      end_run();
    end
  end

  initial begin
    #0;
    if (selected("writeback")) begin
      run_writeback();
      settle_run();
      run_acks();
      end_run();
    end
  end

  initial begin
    #0;
    if (selected("config")) begin
      run_config();
      end_run();
    end
  end

  initial begin
    #0;
    if (selected("queues")) begin
      run_queues();
      end_run();
    end
  end

endmodule
