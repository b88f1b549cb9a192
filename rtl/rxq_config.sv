// Configuration and responses

module rxq_config
  import rxq_pkg::*;
#(
  parameter int SLOTS = FETCH_SLOTS_DEFAULT
) (
  input  logic clk,
  input  logic rst,
  input  logic walk_active,
  input  logic walk_last,

  input  logic         stage1_valid,
  input  logic [127:0] stage1_word,
  input  logic         stage3_valid,
  input  logic [1:0]   stage3_kind,
  input  logic [77:0]  stage3_payload,
  input  logic         stage4_valid,
  input  logic [1:0]   stage4_kind,
  input  logic [77:0]  stage4_payload,
  input  logic [1:0]   stage5_kind,
  input  logic [77:0]  stage5_payload,
  input  logic         stage6_valid,
  input  logic [1:0]   stage6_kind,
  input  logic [77:0]  stage6_payload,

  input  logic [31:0]    filter_key_value,
  input  filter_action_t filter_action_value,
  input  logic           lookup_enabled,
  input  logic           lookup_draining,
  input  logic [1:0]     control_status,
  input  logic           drain_start,
  // verilator lint_off UNUSEDSIGNAL
  input  ring_config_t   config_read_data,
  input  ring_pointers_t pointer_read_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [2:0] issue_count,
  input  logic [5:0] issue_ahead,
  input  logic       issue_idle,

  output logic                      miss_action,
  output logic [5:0]                miss_function,
  output logic [1:0]                miss_pool,
  output logic [11:0]               demand_window,
  output logic [3:0]                idle_periods,
  output logic [7:0]                merge_limit,
  output logic [FUNCTIONS-1:0][3:0] weights,
  output filter_key_t               commit_key,
  output filter_action_t            commit_action,

  input  logic count_frame,
  input  logic count_filter_miss,
  input  logic count_no_descriptor,
  input  logic count_queue_off,
  input  logic count_over_share,
  input  logic count_bad_doorbell,
  input  logic count_stray_ack,
  input  logic count_bad_word,

  output logic       drain_full,
  output logic       drain_done,
  output logic [7:0] drain_done_queue,
  output logic [7:0] drain_probe_queue,
  input  logic       drain_probe_busy,
  input  logic [2:0] sent_entries,
  input  logic [8:0] unsent_entries,

  output logic        rsp_valid,
  output logic [63:0] rsp_data,
  input  logic        rsp_ready,
  output logic        response_sent
);

  // Field views
  // verilator lint_off UNUSEDSIGNAL
  config_word_t    request1;
  config_payload_t request3;
  config_payload_t request4;
  config_payload_t request5;
  config_payload_t request6;
  // verilator lint_on UNUSEDSIGNAL

  logic edge_even;

  // Staging
  logic staging_write;

  // Edge 4
  logic        word3;
  logic        write3;
  logic [1:0]  status3;
  logic [31:0] data3;
  logic        global_write;
  logic        counter_clear;
  logic [1:0]  status4;
  logic [31:0] data4;

  // Edge 5
  logic        queue_word4;
  logic [1:0]  status4_next;
  logic [31:0] data4_next;
  logic [1:0]  status5;
  logic [31:0] data5;
  logic        deferred5;

  // Edge 6
  logic [31:0] data5_next;
  logic [1:0]  status6;
  logic [31:0] data6;
  logic        deferred6;

  // Edge 7
  logic [31:0] data6_next;
  response_t   response;
  logic        push_ordered;

  // Counters
  logic [7:0][31:0] counters;
  logic [7:0]       counter_events;

  // Drains
  logic [DRAIN_SLOTS-1:0]      drain_valid;
  logic [DRAIN_SLOTS-1:0][7:0] drain_queue;
  logic [DRAIN_SLOTS-1:0][8:0] drain_remaining;
  logic [DRAIN_SLOTS-1:0][7:0] drain_tag;
  logic [1:0]                  drain_free_slot;
  logic [1:0]                  probe_index;
  logic                        probe_done;
  response_t                   drain_response;

  // Response FIFO
  logic [RESPONSE_SLOTS-1:0][63:0] fifo_data;
  logic [2:0]                      fifo_write;
  logic [2:0]                      fifo_read;
  logic [3:0]                      fifo_count;
  logic                            push;
  logic [63:0]                     push_data;
  logic                            output_load;
  logic                            pop;

  // Keep the parity of the edges
  always_ff @(posedge clk) begin
    if (rst) begin
      edge_even <= 1'b0;
    end else begin
      edge_even <= walk_active ? walk_last : !edge_even;
    end
  end

  // Stage filter entries at edge 2
  assign request1 = config_word_t'(stage1_word);
  assign staging_write = stage1_valid && request1.kind == KIND_WRITE && request1.register_table == TABLE_FILTER && request1.index < 12'd1024;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_key <= '0;
      commit_action <= '0;
    end else if (staging_write) begin
      case (request1.field)
        FIELD_KEY_LOW: begin
          commit_key.mac[31:0] <= request1.data;
        end
        FIELD_KEY_HIGH: begin
          commit_key.mac[47:32] <= request1.data[15:0];
          commit_key.vlan_id <= request1.data[27:16];
          commit_key.vlan_present <= request1.data[28];
          commit_key.valid <= request1.data[31];
        end
        FIELD_ACTION: begin
          commit_action.function_number <= request1.data[5:0];
          commit_action.pool <= request1.data[9:8];
        end
        default: begin
        end
      endcase
    end
  end

  // Check and read at edge 4
  assign request3 = config_payload_t'(stage3_payload);
  assign word3 = stage3_valid && stage3_kind != KIND_FRAME;
  assign write3 = stage3_kind == KIND_WRITE;

  always_comb begin
    status3 = STATUS_DONE;
    data3 = '0;
    if (!address_valid(write3, request3.register_table, request3.index, request3.field)) begin
      status3 = STATUS_BAD_ADDRESS;
    end else begin
      case (request3.register_table)
        TABLE_GLOBAL: begin
          case (request3.field)
            FIELD_ID: data3 = BLOCK_ID;
            FIELD_MISS_CONTROL: data3 = {14'd0, miss_pool, 2'd0, miss_function, 7'd0, miss_action};
            FIELD_DEMAND_WINDOW: begin
              data3 = {20'd0, demand_window};
              if (write3 && request3.data[11:0] < 12'd16) begin
                status3 = STATUS_REFUSED;
              end
            end
            FIELD_IDLE_PERIODS: begin
              data3 = {28'd0, idle_periods};
              if (write3 && request3.data[3:0] == 4'd0) begin
                status3 = STATUS_REFUSED;
              end
            end
            FIELD_MERGE_LIMIT: data3 = {24'd0, merge_limit};
            default: data3 = counters[request3.field[2:0]];
          endcase
        end
        TABLE_FILTER: begin
          if (request3.field == FIELD_ACTION) begin
            data3 = {22'd0, filter_action_value.pool, 2'd0, filter_action_value.function_number};
          end else begin
            data3 = filter_key_value;
          end
        end
        TABLE_FUNCTION: begin
          data3 = {28'd0, weights[request3.index[5:0]]};
          if (write3 && request3.data[3:0] == 4'd0) begin
            status3 = STATUS_REFUSED;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign global_write = word3 && write3 && status3 == STATUS_DONE;
  assign counter_clear = word3 && !write3 && status3 == STATUS_DONE && request3.register_table == TABLE_GLOBAL && request3.field >= FIELD_FRAMES;

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_action <= 1'b0;
      miss_function <= '0;
      miss_pool <= '0;
      demand_window <= 12'(8 * (SLOTS - 4));
      idle_periods <= IDLE_PERIODS_RESET;
      merge_limit <= MERGE_LIMIT_RESET;
      for (int f = 0; f < FUNCTIONS; f++) begin
        weights[f] <= WEIGHT_RESET;
      end
    end else if (global_write) begin
      if (request3.register_table == TABLE_GLOBAL) begin
        case (request3.field)
          FIELD_MISS_CONTROL: begin
            miss_action <= request3.data[0];
            miss_function <= request3.data[13:8];
            miss_pool <= request3.data[17:16];
          end
          FIELD_DEMAND_WINDOW: demand_window <= request3.data[11:0];
          FIELD_IDLE_PERIODS: idle_periods <= request3.data[3:0];
          FIELD_MERGE_LIMIT: merge_limit <= request3.data[7:0];
          default: begin
          end
        endcase
      end
      if (request3.register_table == TABLE_FUNCTION) begin
        weights[request3.index[5:0]] <= request3.data[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    status4 <= status3;
    data4 <= data3;
  end

  // Count events, saturating, and clear on read
  // The events are registered first, because each comes out of a deep
  // decision in its own unit. An event then lands one cycle later, which
  // only moves the boundary between two reads of a counter.
  always_ff @(posedge clk) begin
    if (rst) begin
      counter_events <= '0;
    end else begin
      counter_events <= {count_bad_word, count_stray_ack, count_bad_doorbell, count_over_share, count_queue_off, count_no_descriptor, count_filter_miss, count_frame};
    end
  end

  // Increment by flipping every bit with only ones below it
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (rst) begin
        counters[c] <= '0;
      end else if (counter_clear && request3.field[2:0] == 3'(c)) begin
        counters[c] <= {31'd0, counter_events[c]};
      end else if (counter_events[c] && counters[c] != 32'hffff_ffff) begin
        counters[c] <= counters[c] ^ 32'(below_ones({32'd0, counters[c]}));
      end
    end
  end

  // Add the queue state at edge 5
  assign request4 = config_payload_t'(stage4_payload);
  assign queue_word4 = stage4_valid && stage4_kind != KIND_FRAME && status4 == STATUS_DONE && request4.register_table == TABLE_QUEUE;

  always_comb begin
    status4_next = status4;
    data4_next = data4;
    if (queue_word4) begin
      case (request4.field)
        FIELD_CONTROL: begin
          data4_next = {30'd0, lookup_draining, lookup_enabled};
          if (stage4_kind == KIND_WRITE) begin
            status4_next = control_status;
          end
        end
        FIELD_BASE_LOW: begin
          data4_next = {config_read_data.base_line[25:0], 6'd0};
        end
        FIELD_BASE_HIGH: begin
          data4_next = config_read_data.base_line[57:26];
        end
        FIELD_SIZE: begin
          data4_next = {28'd0, config_read_data.size};
          if (stage4_kind == KIND_WRITE && request4.data[3:0] < 4'd2) begin
            status4_next = STATUS_REFUSED;
          end
        end
        default: begin
        end
      endcase
      if (stage4_kind == KIND_WRITE && request4.field != FIELD_CONTROL && (lookup_enabled || lookup_draining)) begin
        status4_next = STATUS_REFUSED;
      end
    end
  end

  always_ff @(posedge clk) begin
    status5 <= status4_next;
    data5 <= data4_next;
    deferred5 <= drain_start;
  end

  // Add the queue status at edge 6
  assign request5 = config_payload_t'(stage5_payload);

  always_comb begin
    data5_next = data5;
    if (queue_access(stage5_kind, request5.register_table, request5.index, request5.field, FIELD_STATUS)) begin
      data5_next = {15'd0, issue_idle, 2'd0, issue_ahead, 5'd0, issue_count};
    end
  end

  always_ff @(posedge clk) begin
    status6 <= status5;
    data6 <= data5_next;
    deferred6 <= deferred5;
  end

  // Add the ring pointers at edge 7 and queue the response
  assign request6 = config_payload_t'(stage6_payload);

  always_comb begin
    data6_next = data6;
    if (queue_access(stage6_kind, request6.register_table, request6.index, request6.field, FIELD_TAIL)) begin
      data6_next = {16'd0, pointer_read_data.tail};
    end
    if (queue_access(stage6_kind, request6.register_table, request6.index, request6.field, FIELD_FETCH)) begin
      data6_next = {16'd0, pointer_read_data.fetch};
    end
    if (queue_access(stage6_kind, request6.register_table, request6.index, request6.field, FIELD_HEAD)) begin
      data6_next = {16'd0, pointer_read_data.head};
    end
  end

  always_comb begin
    response.tag = request6.tag;
    response.kind = stage6_kind;
    response.status = status6;
    response.index = request6.index;
    response.field = request6.field;
    response.data = stage6_kind == KIND_READ && status6 == STATUS_DONE ? data6_next : 32'd0;
  end

  assign push_ordered = stage6_valid && stage6_kind != KIND_FRAME && !deferred6;

  // Hold the queue disables that drain
  always_comb begin
    drain_full = 1'b1;
    drain_free_slot = '0;
    for (int d = DRAIN_SLOTS - 1; d >= 0; d--) begin
      if (!drain_valid[d]) begin
        drain_full = 1'b0;
        drain_free_slot = 2'(d);
      end
    end
  end

  // Probe one drain every two cycles
  // The slot probe is registered in the descriptor cache, so a drain is
  // checked in the cycle after its queue is presented and closes at an even
  // edge, where ordered responses never arrive.
  assign probe_done = edge_even && drain_valid[probe_index] && drain_remaining[probe_index] == 9'd0 && !drain_probe_busy && drain_queue[probe_index] == drain_probe_queue;
  assign drain_done = probe_done;
  assign drain_done_queue = drain_probe_queue;

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_index <= '0;
    end else if (edge_even) begin
      probe_index <= probe_index + 2'd1;
    end
    if (edge_even) begin
      drain_probe_queue <= drain_queue[probe_index + 2'd1];
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DRAIN_SLOTS; d++) begin
      if (rst) begin
        drain_valid[d] <= 1'b0;
      end else if (drain_start && drain_free_slot == 2'(d)) begin
        drain_valid[d] <= 1'b1;
      end else if (probe_done && probe_index == 2'(d)) begin
        drain_valid[d] <= 1'b0;
      end

      if (drain_start && drain_free_slot == 2'(d)) begin
        drain_queue[d] <= request4.index[7:0];
        drain_tag[d] <= request4.tag;
        drain_remaining[d] <= unsent_entries - 9'(sent_entries);
      end else if (drain_remaining[d] > 9'(sent_entries)) begin
        drain_remaining[d] <= drain_remaining[d] - 9'(sent_entries);
      end else begin
        drain_remaining[d] <= '0;
      end
    end
  end

  always_comb begin
    drain_response.tag = drain_tag[probe_index];
    drain_response.kind = KIND_WRITE;
    drain_response.status = STATUS_DONE;
    drain_response.index = {4'd0, drain_queue[probe_index]};
    drain_response.field = FIELD_CONTROL;
    drain_response.data = '0;
  end

  // Queue responses, ordered ones at odd edges and drains at even edges
  assign push = push_ordered || probe_done;
  assign push_data = push_ordered ? response : drain_response;
  assign output_load = rsp_ready || !rsp_valid;
  assign pop = output_load && fifo_count != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + 4'(push) - 4'(pop);
    end
    if (push) begin
      fifo_data[fifo_write] <= push_data;
    end
  end

  // Present the response
  // rsp_ready enables the output registers directly, because the block
  // must know at the edge of a transfer whether the response was taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      response_sent <= 1'b0;
    end else begin
      if (output_load) begin
        rsp_valid <= fifo_count != 4'd0;
      end
      response_sent <= rsp_valid && rsp_ready;
    end
    if (output_load) begin
      rsp_data <= fifo_data[fifo_read];
    end
  end

endmodule
