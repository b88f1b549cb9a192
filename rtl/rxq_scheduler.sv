// Fetch scheduler

module rxq_scheduler
  import rxq_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [QUEUES-1:0]         pending,
  input  logic [QUEUES-1:0]         queue_active,
  input  logic [QUEUES-1:0]         queue_first,
  input  logic [QUEUES-1:0]         queue_prefetch,
  input  logic [QUEUES-1:0][2:0]    cached_count,
  input  logic [QUEUES-1:0][5:0]    lines_ahead,
  input  logic [6:0]                free_count,
  input  logic                      credits_available,
  input  logic [FUNCTIONS-1:0][3:0] weights,

  output logic       fetch_valid,
  output logic [7:0] fetch_queue,
  input  logic       fetch_taken,
  output logic       first_fetch_waiting,
  output logic       prefetch_waiting
);

  logic [QUEUES-1:0] queue_wanted;
  logic [63:0]       function_wanted;
  logic              first_allowed;
  logic              prefetch_allowed;

  logic [5:0]  turn_function;
  logic [3:0]  turn_grants;
  logic [63:0] later_wanted;
  logic [5:0]  next_function;
  logic        next_found;
  logic [5:0]  pick_function;
  logic        pick_found;
  logic        pick_stays;

  logic       chosen_valid;
  logic [5:0] chosen_function;
  logic [3:0] chosen_wanted;
  logic       chosen_move;
  logic       output_free;

  logic [3:0][8:0] depth;
  logic [1:0]      best_queue;
  logic            best_found;
  logic [7:0]      recent_queue;
  logic [2:0]      recent_age;

  // Register the wanted queues
  assign first_allowed = credits_available && free_count != 7'd0;
  assign prefetch_allowed = credits_available && free_count > 7'd4;

  always_ff @(posedge clk) begin
    logic any_first;
    logic any_prefetch;
    any_first = 1'b0;
    any_prefetch = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      logic ready;
      ready = pending[q] && queue_active[q];
      any_first = any_first | (ready && queue_first[q]);
      any_prefetch = any_prefetch | (ready && queue_prefetch[q]);
      if (rst) begin
        queue_wanted[q] <= 1'b0;
      end else begin
        queue_wanted[q] <= ready && ((queue_first[q] && first_allowed) || (queue_prefetch[q] && prefetch_allowed));
      end
    end
    if (rst) begin
      first_fetch_waiting <= 1'b0;
      prefetch_waiting <= 1'b0;
    end else begin
      first_fetch_waiting <= any_first;
      prefetch_waiting <= any_prefetch;
    end
  end

  always_comb begin
    for (int f = 0; f < FUNCTIONS; f++) begin
      function_wanted[f] = queue_wanted[4*f] || queue_wanted[4*f+1] || queue_wanted[4*f+2] || queue_wanted[4*f+3];
    end
  end

  // Find the next function in turn
  assign later_wanted = function_wanted & ~((64'd2 << turn_function) - 64'd1);
  assign next_function = encode_onehot(lowest_bit(later_wanted != 64'd0 ? later_wanted : function_wanted));
  assign next_found = function_wanted != 64'd0;

  // Keep the turn for up to WEIGHT picks
  assign pick_stays = function_wanted[turn_function] && turn_grants < weights[turn_function];
  assign pick_function = pick_stays ? turn_function : next_function;
  assign pick_found = pick_stays || next_found;
  assign output_free = !fetch_valid || fetch_taken;
  assign chosen_move = chosen_valid && output_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_function <= '0;
      turn_grants <= '0;
      chosen_valid <= 1'b0;
    end else if (!chosen_valid || chosen_move) begin
      chosen_valid <= pick_found;
      if (pick_found) begin
        turn_function <= pick_function;
        turn_grants <= pick_stays ? turn_grants + 4'd1 : 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!chosen_valid || chosen_move) begin
      chosen_function <= pick_function;
      for (int i = 0; i < 4; i++) begin
        chosen_wanted[i] <= queue_wanted[{pick_function, 2'(i)}];
      end
    end
  end

  // Pick the queue with the fewest descriptors on hand
  // A queue just handed to the ring manager is skipped for a few cycles,
  // because its flags have not yet seen that fetch.
  always_comb begin
    best_queue = '0;
    best_found = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      depth[i] = {6'd0, cached_count[{chosen_function, 2'(i)}]} + {1'b0, lines_ahead[{chosen_function, 2'(i)}], 2'd0};
    end
    for (int i = 3; i >= 0; i--) begin
      if (chosen_wanted[i] && !(recent_age != 3'd0 && recent_queue == {chosen_function, 2'(i)})) begin
        if (!best_found || depth[i] <= depth[best_queue]) begin
          best_queue = 2'(i);
          best_found = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      recent_age <= '0;
    end else begin
      if (output_free) begin
        fetch_valid <= chosen_valid && best_found;
      end
      if (fetch_taken) begin
        recent_age <= 3'd4;
      end else if (recent_age != 3'd0) begin
        recent_age <= recent_age - 3'd1;
      end
    end
    if (output_free) begin
      fetch_queue <= {chosen_function, best_queue};
    end
    if (fetch_taken) begin
      recent_queue <= fetch_queue;
    end
  end

endmodule
