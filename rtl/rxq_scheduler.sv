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
  input  logic [QUEUES-1:0]         queue_short,
  input  logic [QUEUES-1:0][2:0]    cached_count,
  input  logic [QUEUES-1:0][5:0]    lines_ahead,
  input  logic [6:0]                free_count,
  input  logic                      prefetch_room,
  input  logic                      credits_available,
  input  logic [FUNCTIONS-1:0][3:0] weights,

  output logic       fetch_valid,
  output logic [7:0] fetch_queue,
  output logic [7:0] fetch_queue_next,
  input  logic       fetch_taken,
  output logic       first_fetch_waiting,
  output logic       prefetch_waiting
);

  logic [QUEUES-1:0]         queue_wanted;
  logic [QUEUES-1:0]         queue_pressed;
  logic                      any_pressed;
  logic [QUEUES-1:0]         queue_offered;
  logic [FUNCTIONS-1:0]      function_wanted;
  logic [3:0][FUNCTIONS-1:0] member_wanted;
  logic                      first_allowed;
  logic                      prefetch_allowed;
  logic                      last_claimed;

  // Turn, one-hot over the functions
  logic [FUNCTIONS-1:0] turn;
  logic [FUNCTIONS-1:0] turn_later;
  logic [3:0]           turn_grants;
  logic [3:0]           turn_weight;
  logic                 turn_wanted;
  logic [FUNCTIONS-1:0] later_wanted;
  logic                 later_found;
  logic [FUNCTIONS-1:0] later_above;
  logic [FUNCTIONS-1:0] wanted_above;
  logic [FUNCTIONS-1:0] next_turn;
  logic [FUNCTIONS-1:0] next_later;
  logic [FUNCTIONS-1:0] pick;
  logic                 pick_found;
  logic                 pick_stays;

  logic chosen_valid;
  logic chosen_move;
  logic output_free;

  // Queue choice within the function
  logic [5:0]      chosen_function;
  logic [3:0]      chosen_wanted;
  logic [3:0][2:0] chosen_cached;
  logic [3:0][5:0] chosen_ahead;
  logic [3:0][8:0] depth;
  logic [3:0]      candidate;
  logic            recent_turn;
  logic            offered_turn;
  logic            low_pick;
  logic            low_found;
  logic [8:0]      low_depth;
  logic            high_pick;
  logic            high_found;
  logic [8:0]      high_depth;
  logic [1:0]      best_queue;
  logic            best_found;
  logic [7:0]      recent_queue;
  logic [2:0]      recent_age;

  // Register the wanted queues
  // No fetch queues up behind a taken fetch whose slot the count does not
  // show yet, when that slot is the last free one. It would only fail at the
  // ring manager and lose its turn, so the next slot would again go to the
  // queue ahead of it.
  assign last_claimed = free_count == 7'd1 && recent_age > 3'd2;
  assign first_allowed = credits_available && free_count != 7'd0 && !last_claimed;
  assign prefetch_allowed = credits_available && prefetch_room && !last_claimed;

  // Leave out a queue whose fetch is on offer or was just taken. The second
  // stage would skip it two cycles later, and a turn spent on it leaves the
  // fetch output idle while other queues wait.
  always_ff @(posedge clk) begin
    logic any_first;
    logic any_prefetch;
    logic any_short;
    any_first = 1'b0;
    any_prefetch = 1'b0;
    any_short = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      logic ready;
      logic wanted;
      logic held_back;
      ready = pending[q] && queue_active[q];
      held_back = (fetch_valid && fetch_queue == 8'(q)) || (recent_age > 3'd2 && recent_queue == 8'(q));
      wanted = ready && !held_back && ((queue_first[q] && first_allowed) || (queue_prefetch[q] && prefetch_allowed));
      any_first = any_first | (ready && queue_first[q]);
      any_prefetch = any_prefetch | (ready && queue_prefetch[q]);
      any_short = any_short | (wanted && queue_short[q]);
      if (rst) begin
        queue_wanted[q] <= 1'b0;
        queue_pressed[q] <= 1'b0;
      end else begin
        queue_wanted[q] <= wanted;
        queue_pressed[q] <= wanted && queue_short[q];
      end
    end
    if (rst) begin
      first_fetch_waiting <= 1'b0;
      prefetch_waiting <= 1'b0;
      any_pressed <= 1'b0;
    end else begin
      first_fetch_waiting <= any_first;
      prefetch_waiting <= any_prefetch;
      any_pressed <= any_short;
    end
  end

  // Serve the queues that run short first
  // Round-robin turns alone let a busy function wait while every other
  // function takes a line, which a queue at a high rate cannot bridge.
  assign queue_offered = any_pressed ? queue_pressed : queue_wanted;

  always_comb begin
    for (int f = 0; f < FUNCTIONS; f++) begin
      for (int i = 0; i < 4; i++) begin
        member_wanted[i][f] = queue_offered[4*f+i];
      end
      function_wanted[f] = |queue_offered[4*f +: 4];
    end
  end

  // Find the next function in turn
  // The turn is kept one-hot beside a mask of the functions after it. The
  // mask for a new turn is the prefix tree of the wanted set, the same tree
  // that isolates the lowest wanted function.
  assign later_wanted = function_wanted & turn_later;
  assign later_found = later_wanted != '0;
  assign later_above = above_set(later_wanted);
  assign wanted_above = above_set(function_wanted);
  assign next_turn = later_found ? later_wanted & ~later_above : function_wanted & ~wanted_above;
  assign next_later = later_found ? later_above : wanted_above;

  // Read the weight of the turn
  always_comb begin
    turn_weight = '0;
    for (int f = 0; f < FUNCTIONS; f++) begin
      turn_weight = turn_weight | (weights[f] & {4{turn[f]}});
    end
  end

  assign turn_wanted = |(function_wanted & turn);

  // Keep the turn for up to WEIGHT picks
  assign pick_stays = turn_wanted && turn_grants < turn_weight;
  assign pick = pick_stays ? turn : next_turn;
  assign pick_found = function_wanted != '0;
  assign output_free = !fetch_valid || fetch_taken;
  assign chosen_move = chosen_valid && output_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 64'd1;
      turn_later <= above_set(64'd1);
      turn_grants <= '0;
      chosen_valid <= 1'b0;
    end else if (!chosen_valid || chosen_move) begin
      chosen_valid <= pick_found;
      if (pick_found) begin
        turn <= pick;
        if (!pick_stays) begin
          turn_later <= next_later;
        end
        turn_grants <= pick_stays ? turn_grants + 4'd1 : 4'd1;
      end
    end
  end

  // Gather the four queues of the chosen function
  assign chosen_function = encode_onehot(turn);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      chosen_wanted[i] = |(member_wanted[i] & turn);
      chosen_cached[i] = '0;
      chosen_ahead[i] = '0;
      for (int f = 0; f < FUNCTIONS; f++) begin
        chosen_cached[i] = chosen_cached[i] | (cached_count[4*f+i] & {3{turn[f]}});
        chosen_ahead[i] = chosen_ahead[i] | (lines_ahead[4*f+i] & {6{turn[f]}});
      end
      depth[i] = {1'b0, chosen_ahead[i], 2'd0} + 9'(chosen_cached[i]);
    end
  end

  // Skip the queue on offer and the queue just handed over
  // Their flags do not show that fetch for a few cycles, and a second fetch
  // of either would only be cancelled by the ring manager.
  assign recent_turn = recent_age != 3'd0 && turn[recent_queue[7:2]];
  assign offered_turn = fetch_valid && turn[fetch_queue[7:2]];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate[i] = chosen_wanted[i] && !(recent_turn && recent_queue[1:0] == 2'(i)) && !(offered_turn && fetch_queue[1:0] == 2'(i));
    end
  end

  // Pick the queue with the fewest descriptors on hand, lowest on a tie
  assign low_pick = candidate[1] && (!candidate[0] || depth[1] < depth[0]);
  assign low_found = candidate[0] || candidate[1];
  assign low_depth = low_pick ? depth[1] : depth[0];
  assign high_pick = candidate[3] && (!candidate[2] || depth[3] < depth[2]);
  assign high_found = candidate[2] || candidate[3];
  assign high_depth = high_pick ? depth[3] : depth[2];
  assign best_found = low_found || high_found;

  always_comb begin
    if (high_found && (!low_found || high_depth < low_depth)) begin
      best_queue = {1'b1, high_pick};
    end else begin
      best_queue = {1'b0, low_pick};
    end
  end

  assign fetch_queue_next = output_free ? {chosen_function, best_queue} : fetch_queue;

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
    fetch_queue <= fetch_queue_next;
    if (fetch_taken) begin
      recent_queue <= fetch_queue;
    end
  end

endmodule
