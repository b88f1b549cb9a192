// Metadata ingress

module rxq_ingress
  import rxq_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic         meta_valid,
  output logic         meta_ready,
  input  logic [127:0] meta_data,
  input  logic         host_cmd_credit,

  input  logic frame_discarded,
  input  logic entry_released,
  input  logic response_sent,

  output logic         word_valid,
  output logic [127:0] word,
  output logic         walk_active,
  output logic [7:0]   walk_address,
  output logic         walk_last,
  output logic         count_frame,
  output logic         count_bad_word
);

  logic       meta_valid_capture;
  logic       meta_taken;
  logic       credit_pulse;
  logic       accepted;
  logic       frame_accepted;
  logic       config_accepted;
  logic [7:0] command_credits;
  logic [8:0] free_entries;
  logic       discard_returned;
  logic       release_returned;
  logic [3:0] free_responses;
  logic       edge_even;
  logic       next_even;
  logic       room;

  // Capture the port
  always_ff @(posedge clk) begin
    meta_valid_capture <= meta_valid;
    word <= meta_data;
    credit_pulse <= host_cmd_credit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_taken <= 1'b0;
    end else begin
      meta_taken <= meta_ready;
    end
  end

  // Sort the accepted word by kind
  assign accepted = meta_valid_capture && meta_taken;
  assign frame_accepted = accepted && word[127:126] == KIND_FRAME;
  assign config_accepted = accepted && (word[127:126] == KIND_WRITE || word[127:126] == KIND_READ);
  assign word_valid = frame_accepted || config_accepted;
  assign count_frame = frame_accepted;
  assign count_bad_word = accepted && word[127:126] == KIND_RESERVED;

  // Walk the macros after reset
  assign walk_last = walk_address == 8'hff;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b1;
      walk_address <= '0;
    end else if (walk_active) begin
      walk_address <= walk_address + 8'd1;
      if (walk_last) begin
        walk_active <= 1'b0;
      end
    end
  end

  // Alternate even and odd edges from the end of the walk
  assign next_even = walk_active ? walk_last : !edge_even;

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_even <= 1'b0;
    end else begin
      edge_even <= next_even;
    end
  end

  // Register the returned entries
  // An entry comes back a cycle after its discard or release, which only
  // holds ready low a cycle longer when the entries run out.
  always_ff @(posedge clk) begin
    if (rst) begin
      discard_returned <= 1'b0;
      release_returned <= 1'b0;
    end else begin
      discard_returned <= frame_discarded;
      release_returned <= entry_released;
    end
  end

  // Count what the next word may need
  // A word accepted at the last even edge is counted here one edge late,
  // so ready looks past it by subtracting what its kind takes.
  always_ff @(posedge clk) begin
    if (rst) begin
      command_credits <= '0;
      free_entries <= 9'(COMPLETION_ENTRIES);
      free_responses <= 4'(RESPONSE_SLOTS);
    end else begin
      command_credits <= command_credits + 8'(credit_pulse) - 8'(frame_accepted);
      free_entries <= free_entries - 9'(frame_accepted) + 9'(discard_returned) + 9'(release_returned);
      free_responses <= free_responses - 4'(config_accepted) + 4'(response_sent);
    end
  end

  assign room = command_credits > 8'(frame_accepted) && free_entries > 9'(frame_accepted) && free_responses > 4'(config_accepted);

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_ready <= 1'b0;
    end else begin
      meta_ready <= next_even && (!walk_active || walk_last) && room;
    end
  end

endmodule
