// Ring manager

module rxq_ring_manager
  import rxq_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       walk_active,
  input  logic       walk_last,
  input  logic [7:0] walk_address,

  input  logic           stage3_valid,
  input  logic [1:0]     stage3_kind,
  input  logic [77:0]    stage3_payload,
  input  logic [77:0]    stage4_payload,
  input  logic           lookup_enabled,
  input  logic           lookup_draining,
  input  logic           stage5_valid,
  input  logic [1:0]     stage5_kind,
  input  logic [77:0]    stage5_payload,
  input  logic           stage6_enable,
  input  logic [77:0]    stage6_payload,
  output ring_config_t   config_read_data,
  output ring_pointers_t pointer_read_data,

  input  logic      db_out_valid,
  input  doorbell_t db_out_data,
  output logic      db_out_ready,
  output logic      bad_doorbell,
  input  logic       doorbell_fenced,
  input  logic [8:0] written_sequence,
  input  logic [8:0] taken_sequence,

  input  logic              fetch_valid,
  input  logic [7:0]        fetch_queue,
  output logic              fetch_taken,
  output logic              credits_available,
  output logic [QUEUES-1:0] pending,
  output logic [7:0]        operation_queue,
  input  logic [2:0]        issue_count,
  input  logic              issue_first,
  input  logic              issue_prefetch,
  input  logic              issue_active,
  input  logic              doorbell_active,
  input  logic              issue_oldest_valid,
  input  logic [14:0]       issue_oldest_start,
  input  logic [5:0]        free_slot,
  input  logic [6:0]        free_count,
  input  logic              prefetch_room,
  output logic              allocate,
  output logic [14:0]       allocate_start,
  output logic [2:0]        allocate_count,

  input  logic        reclaim_request,
  input  logic [7:0]  reclaim_queue,
  input  logic [14:0] reclaim_start,
  input  logic        reclaim_ready,
  output logic        reclaim_chosen,

  input  logic        host_fetch_req_credit,
  output logic        host_fetch_req_valid,
  output logic [57:0] host_fetch_req_addr,
  output logic [5:0]  host_fetch_req_tag,

  input  logic        line_request,
  input  logic [7:0]  line_request_queue,
  output logic        line_grant,
  output logic [57:0] line_base
);

  // Field views
  // verilator lint_off UNUSEDSIGNAL
  config_payload_t request3;
  config_payload_t request4;
  config_payload_t request5;
  config_payload_t request6;
  // verilator lint_on UNUSEDSIGNAL

  logic         edge_even;
  logic         claim_config;
  logic         claim_pointers;
  logic         base_low_write;
  logic         base_high_write;
  logic         size_write;
  logic         config_slot;
  logic         config_allowed;
  logic         config_write;
  ring_config_t config_merged;

  logic       choose_reclaim;
  logic       choose_fetch;
  logic       choose_doorbell;
  logic [7:0] chosen_queue;

  logic        operation_fetch;
  logic        operation_doorbell;
  logic        operation_reclaim;
  logic        operation_owner;
  logic [8:0]  operation_sequence;
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0]  fence_distance;
  // verilator lint_on UNUSEDSIGNAL
  logic        operation_stale;
  logic [15:0] operation_tail;
  logic [14:0] operation_start;

  logic [15:0]       ring_mask;
  logic              posted;
  logic [2:0]        room;
  logic              line_partial;
  logic [2:0]        fetch_count;
  logic [15:0]       line_next;
  logic [15:0]       fetch_next;
  logic [15:0]       head_base;
  logic [15:0]       head_next;
  logic              slot_allowed;
  logic              fetch_commit;
  logic              fetch_empty;
  logic              doorbell_commit;
  logic              pointer_write;
  ring_pointers_t    pointer_next;
  logic              pending_write;
  logic              pending_value;
  logic              pending_update;
  logic              pending_next;
  logic [7:0]        pending_queue;
  logic [QUEUES-1:0] pending_hit;
  logic [QUEUES-1:0] enable_hit;

  logic       credit_pulse;
  logic [7:0] credits;

  ring_config_t   config_write_data;
  logic           config_enable;
  logic           config_write_enable;
  logic [7:0]     config_address;
  ring_pointers_t pointer_write_data;
  logic           pointer_enable;
  logic           pointer_write_enable;
  logic [7:0]     pointer_address;

  // Decode the queue register words in flight
  assign request3 = config_payload_t'(stage3_payload);
  assign request4 = config_payload_t'(stage4_payload);
  assign request5 = config_payload_t'(stage5_payload);
  assign request6 = config_payload_t'(stage6_payload);

  // Keep the parity of the edges
  always_ff @(posedge clk) begin
    if (rst) begin
      edge_even <= 1'b0;
    end else begin
      edge_even <= walk_active ? walk_last : !edge_even;
    end
  end

  // A queue register word owns the pointer slot that starts at its edge 4
  // and the one that starts at its edge 6, so no fetch, doorbell or reclaim
  // lands on the queue while the word changes or reads it.
  assign claim_config = stage3_valid && stage3_kind != KIND_FRAME && request3.register_table == TABLE_QUEUE && request3.index < 12'd256;
  assign claim_pointers = stage5_valid && stage5_kind != KIND_FRAME && request5.register_table == TABLE_QUEUE && request5.index < 12'd256;

  // Decode a base or size write a cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      base_low_write <= 1'b0;
      base_high_write <= 1'b0;
      size_write <= 1'b0;
    end else begin
      base_low_write <= stage3_valid && stage3_kind == KIND_WRITE && queue_access(stage3_kind, request3.register_table, request3.index, request3.field, FIELD_BASE_LOW);
      base_high_write <= stage3_valid && stage3_kind == KIND_WRITE && queue_access(stage3_kind, request3.register_table, request3.index, request3.field, FIELD_BASE_HIGH);
      size_write <= stage3_valid && stage3_kind == KIND_WRITE && queue_access(stage3_kind, request3.register_table, request3.index, request3.field, FIELD_SIZE);
    end
  end

  // Merge a base or size write
  // The slot is taken for every base or size write, so the macro address
  // and enable never wait for the queue state, which only gates the write
  // enable. A refused write leaves a plain read behind.
  assign config_slot = base_low_write || base_high_write || size_write;

  always_comb begin
    config_merged = config_read_data;
    config_allowed = !lookup_enabled && !lookup_draining;
    if (base_low_write) begin
      config_merged.base_line[25:0] = request4.data[31:6];
    end
    if (base_high_write) begin
      config_merged.base_line[57:26] = request4.data;
    end
    if (size_write) begin
      config_merged.size = request4.data[3:0];
      config_allowed = !lookup_enabled && !lookup_draining && request4.data[3:0] >= 4'd2;
    end
  end

  assign config_write = config_slot && config_allowed;

  // Choose the pointer operation at even edges
  // A fetch goes before a doorbell. Queues that turn their lines together
  // ask for fetches in a burst, with their doorbells beside them, and a
  // doorbell between two fetches delays every later fetch of the burst by
  // two cycles. Fetches are bounded by the free slots, about a quarter of
  // the operations at the sustained rate, so doorbells still get the rest.
  assign choose_reclaim = edge_even && !walk_active && !claim_config && !claim_pointers && reclaim_request;
  assign choose_fetch = edge_even && !walk_active && !claim_config && !claim_pointers && !reclaim_request && fetch_valid;
  assign choose_doorbell = edge_even && !walk_active && !claim_config && !claim_pointers && !reclaim_request && db_out_valid && !choose_fetch;
  assign fetch_taken = choose_fetch;
  assign db_out_ready = choose_doorbell;
  assign reclaim_chosen = choose_reclaim;

  always_comb begin
    chosen_queue = db_out_data.queue_number;
    if (choose_reclaim) begin
      chosen_queue = reclaim_queue;
    end else if (choose_fetch) begin
      chosen_queue = fetch_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operation_fetch <= 1'b0;
      operation_doorbell <= 1'b0;
      operation_reclaim <= 1'b0;
    end else begin
      operation_fetch <= choose_fetch;
      operation_doorbell <= choose_doorbell;
      operation_reclaim <= choose_reclaim && reclaim_ready;
    end
    operation_queue <= chosen_queue;
    operation_owner <= db_out_data.function_number == db_out_data.queue_number[7:2] && db_out_data.value_high == 16'd0;
    operation_sequence <= taken_sequence;
    operation_tail <= db_out_data.tail;
    operation_start <= reclaim_start;
  end

  // Work out the fetch
  // Tail and fetch index both lie inside the ring, so descriptors are posted
  // whenever the two differ, and a fetch stops short of the end of its line
  // only where the tail lies further on in that same line. The new fetch
  // index is then the tail, and otherwise the start of the next line.
  assign ring_mask = 16'((17'd1 << config_read_data.size) - 17'd1);
  assign posted = pointer_read_data.tail != pointer_read_data.fetch;
  assign room = 3'd4 - {1'b0, pointer_read_data.fetch[1:0]};
  assign line_partial = pointer_read_data.tail[15:2] == pointer_read_data.fetch[15:2] && pointer_read_data.tail[1:0] > pointer_read_data.fetch[1:0];
  assign fetch_count = line_partial ? {1'b0, pointer_read_data.tail[1:0] - pointer_read_data.fetch[1:0]} : room;
  assign line_next = {pointer_read_data.fetch[15:2] + 14'd1, 2'd0} & ring_mask;
  assign fetch_next = line_partial ? pointer_read_data.tail : line_next;

  // Place the head behind every descriptor not yet handed out
  assign head_base = issue_oldest_valid ? {1'b0, issue_oldest_start} : pointer_read_data.fetch;
  assign head_next = (head_base - 16'(issue_count)) & ring_mask;

  assign slot_allowed = issue_first ? free_count != 7'd0 : issue_prefetch && prefetch_room;
  assign fetch_commit = operation_fetch && issue_active && posted && credits != 8'd0 && slot_allowed;
  assign fetch_empty = operation_fetch && !posted;

  // Drop a doorbell taken before its queue's enable
  // The enable writes the FIFO's written count into the pointer word. A
  // doorbell numbered below that count was already in the FIFO then. The
  // queue's fence flag is cleared long before the nine-bit numbers can
  // wrap past the count, so the sign of the distance decides.
  assign fence_distance = operation_sequence - pointer_read_data.fence;
  assign operation_stale = doorbell_fenced && fence_distance[8];

  // Check the doorbell
  assign doorbell_commit = operation_doorbell && operation_owner && !operation_stale && doorbell_active && (operation_tail & ~ring_mask) == 16'd0;
  assign bad_doorbell = operation_doorbell && !doorbell_commit;

  // Write the pointers back
  always_comb begin
    pointer_next = pointer_read_data;
    pointer_next.reserved = '0;
    pending_value = 1'b0;
    if (fetch_commit) begin
      pointer_next.fetch = fetch_next;
      pointer_next.head = head_next;
      pending_value = pointer_read_data.tail != fetch_next;
    end else if (doorbell_commit) begin
      pointer_next.tail = operation_tail;
      pending_value = operation_tail != pointer_read_data.fetch;
    end else if (operation_reclaim) begin
      pointer_next.fetch = {1'b0, operation_start};
      pending_value = pointer_read_data.tail != {1'b0, operation_start};
    end
  end

  assign pointer_write = fetch_commit || doorbell_commit || operation_reclaim;
  assign pending_write = pointer_write || fetch_empty;

  // Update the pending bits a cycle after the pointer write
  // The scheduler skips a queue for four cycles after handing it over, so
  // the late update is never seen as a second fetch of that queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_update <= 1'b0;
    end else begin
      pending_update <= pending_write;
    end
    pending_next <= pending_value;
    pending_queue <= operation_queue;
  end

  assign pending_hit = queue_decode(pending_queue);
  assign enable_hit = queue_decode(request6.index[7:0]);

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst) begin
        pending[q] <= 1'b0;
      end else if (pending_update && pending_hit[q]) begin
        pending[q] <= pending_next;
      end else if (stage6_enable && enable_hit[q]) begin
        pending[q] <= 1'b0;
      end
    end
  end

  // Allocate the slot and send the request
  assign allocate = fetch_commit;
  assign allocate_start = pointer_read_data.fetch[14:0];
  assign allocate_count = fetch_count;

  always_ff @(posedge clk) begin
    credit_pulse <= host_fetch_req_credit;
    if (rst) begin
      host_fetch_req_valid <= 1'b0;
      credits <= '0;
    end else begin
      host_fetch_req_valid <= fetch_commit;
      credits <= credits + 8'(credit_pulse) - 8'(fetch_commit);
    end
    host_fetch_req_addr <= line_address(config_read_data.base_line, pointer_read_data.fetch[15:2]);
    host_fetch_req_tag <= free_slot;
  end

  assign credits_available = credits != 8'd0;

  // Serve the write-back at odd edges the configuration leaves free
  assign config_write_enable = !edge_even && config_write;
  assign line_grant = !edge_even && !walk_active && !config_slot && line_request;
  assign line_base = config_read_data.base_line;

  // Drive the ring configuration macro
  always_comb begin
    config_enable = 1'b0;
    config_address = chosen_queue;
    config_write_data = config_merged;
    if (walk_active) begin
      config_enable = 1'b1;
      config_address = walk_address;
      config_write_data = '0;
    end else if (edge_even) begin
      if (claim_config) begin
        config_enable = 1'b1;
        config_address = request3.index[7:0];
      end else begin
        config_enable = choose_fetch || choose_doorbell;
      end
    end else if (config_slot) begin
      config_enable = 1'b1;
      config_address = request4.index[7:0];
    end else begin
      config_enable = line_grant;
      config_address = line_request_queue;
    end
  end

  rxq_sram_256x64 u_ring_config (
    .clk(clk),
    .enable(config_enable),
    .write(walk_active || config_write_enable),
    .address(config_address),
    .write_data(config_write_data),
    .read_data(config_read_data)
  );

  // Drive the ring pointer macro
  always_comb begin
    pointer_enable = 1'b0;
    pointer_write_enable = 1'b0;
    pointer_address = chosen_queue;
    pointer_write_data = pointer_next;
    if (walk_active) begin
      pointer_enable = 1'b1;
      pointer_write_enable = 1'b1;
      pointer_address = walk_address;
      pointer_write_data = '0;
    end else if (edge_even) begin
      if (claim_pointers) begin
        pointer_enable = 1'b1;
        pointer_address = request5.index[7:0];
      end else begin
        pointer_enable = choose_fetch || choose_doorbell || choose_reclaim;
      end
    end else if (stage6_enable) begin
      pointer_enable = 1'b1;
      pointer_write_enable = 1'b1;
      pointer_address = request6.index[7:0];
      pointer_write_data = '0;
      pointer_write_data.fence = written_sequence;
    end else begin
      pointer_enable = pointer_write;
      pointer_write_enable = pointer_write;
      pointer_address = operation_queue;
    end
  end

  rxq_sram_256x64 u_ring_pointers (
    .clk(clk),
    .enable(pointer_enable),
    .write(pointer_write_enable),
    .address(pointer_address),
    .write_data(pointer_write_data),
    .read_data(pointer_read_data)
  );

endmodule
