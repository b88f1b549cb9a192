// Metadata word source

`timescale 1ns / 1ps

module rxq_meta_source
  import rxq_tb_pkg::*;
(
  input logic core_clk,
  output logic meta_valid,
  input logic meta_ready,
  output logic [127:0] meta_data
);

  // Traffic settings
  logic traffic = 1'b0;
  int rate_per_mille = 1000;
  int gap_percent = 0;
  target_t targets[$];
  target_t slow_targets[$];
  longint slow_due[$];
  longint slow_period = 2000;

  // State
  longint cycle = 0;
  logic [31:0] random_state = 32'h0dd5_eed5;
  logic [127:0] explicit_words[$];
  logic taken = 1'b0;
  logic holding_explicit = 1'b0;
  int budget = 0;
  int target_cursor = 0;

  initial begin
    meta_valid = 1'b0;
    meta_data = '0;
  end

  function automatic int random_below(int limit);
    random_state = next_random(random_state);
    return (limit <= 1) ? 0 : int'(random_state % 32'(limit));
  endfunction

  // Watch the handshake
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    taken = meta_valid && meta_ready;
  end

  // Offer the next word
  always @(negedge core_clk) begin
    if (taken) begin
      if (holding_explicit)
        void'(explicit_words.pop_front());
      meta_valid = 1'b0;
      holding_explicit = 1'b0;
      taken = 1'b0;
    end
    if (budget < 2000)
      budget += rate_per_mille;
    if (!meta_valid) begin
      if (explicit_words.size() > 0) begin
        meta_valid = 1'b1;
        meta_data = explicit_words[0];
        holding_explicit = 1'b1;
      end else if (traffic && budget >= 1000 && random_below(100) >= gap_percent) begin
        meta_valid = 1'b1;
        meta_data = next_frame();
        budget -= 1000;
      end
    end
  end

  // Build a traffic frame
  function automatic logic [127:0] next_frame();
    target_t target;
    logic [31:0] rss_hash;
    logic [11:0] vlan_id;
    if (slow_targets.size() > 0 && slow_due[0] <= cycle) begin
      target = slow_targets.pop_front();
      void'(slow_due.pop_front());
      slow_targets.push_back(target);
      slow_due.push_back(cycle + slow_period);
    end else begin
      target = targets[target_cursor % targets.size()];
      target_cursor = (target_cursor + 1) % targets.size();
    end
    random_state = next_random(random_state);
    rss_hash = {random_state[31:2], target.rss_low};
    vlan_id = target.vlan_present ? target.vlan_id : 12'(random_below(4096));
    return frame_word(target.mac, target.vlan_present, vlan_id, 14'(60 + random_below(9000)), rss_hash,
                      19'(random_below(1 << 19)));
  endfunction

  function automatic void send(logic [127:0] word);
    explicit_words.push_back(word);
  endfunction

  function automatic void set_targets(target_t new_targets[$]);
    targets = new_targets;
    target_cursor = 0;
  endfunction

  // Spread slow targets over one period
  function automatic void set_slow_targets(target_t new_targets[$], longint period);
    slow_targets = new_targets;
    slow_period = period;
    slow_due.delete();
    foreach (new_targets[i])
      slow_due.push_back(cycle + period * longint'(i + 1) / longint'(new_targets.size()));
  endfunction

  // Drop every word, for a reset
  function automatic void flush();
    explicit_words.delete();
    meta_valid = 1'b0;
    holding_explicit = 1'b0;
    taken = 1'b0;
  endfunction

  function automatic logic idle();
    return !meta_valid && explicit_words.size() == 0;
  endfunction

  function automatic int backlog();
    return explicit_words.size();
  endfunction

endmodule
