// Frame classifier

module rxq_classifier
  import rxq_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       walk_active,
  input  logic [7:0] walk_address,

  input  logic         word_valid,
  input  logic [127:0] word,

  input  logic           miss_action,
  input  logic [5:0]     miss_function,
  input  logic [1:0]     miss_pool,
  input  filter_key_t    commit_key,
  input  filter_action_t commit_action,

  output logic         stage1_valid,
  output logic [127:0] stage1_word,
  output logic         stage3_valid,
  output logic [1:0]   stage3_kind,
  output logic [77:0]  stage3_payload,
  output logic         stage4_valid,
  output logic [1:0]   stage4_kind,
  output logic [77:0]  stage4_payload,
  output logic [5:0]   stage4_function,
  output logic [7:0]   stage4_queue,
  output logic [15:0]  stage4_queue_high,
  output logic [15:0]  stage4_queue_low,
  output logic         stage4_queued,
  output logic         stage4_hit,
  output logic         stage4_miss_discard,

  output logic [31:0]    filter_key_value,
  output filter_action_t filter_action_value,
  output logic           count_filter_miss
);

  // Field views
  // verilator lint_off UNUSEDSIGNAL
  frame_word_t     frame0;
  config_word_t    request0;
  frame_word_t     frame1;
  config_word_t    request1;
  filter_key_t     read_key;
  config_payload_t request2;
  config_payload_t request3;
  frame_payload_t  frame3;
  // verilator lint_on UNUSEDSIGNAL

  logic       filter_word0;
  logic [7:0] set0;
  logic [7:0] stage1_set;

  logic              filter_word1;
  logic              commit1;
  logic [1:0][127:0] tag_read;
  filter_key_t [3:0] keys;
  logic [3:0]        way_match;
  logic              hit1;
  logic [1:0]        way1;
  logic [127:0]      tag_merged;

  logic        stage2_valid;
  logic [1:0]  stage2_kind;
  logic [77:0] stage2_payload;
  logic        stage2_hit;
  logic [1:0]  stage2_way;
  logic [7:0]  stage2_set;
  logic        filter_word2;

  logic           stage3_hit;
  logic [1:0]     stage3_way;
  logic [7:0]     stage3_set;
  logic           commit3;
  logic [31:0]    action_read;
  filter_action_t way_action;
  logic [31:0]    action_merged;
  logic           frame_word3;
  logic [5:0]     function3;
  logic [1:0]     pool3;
  logic           miss_discard3;
  logic [7:0]     queue3;

  logic [1:0]   tag_enable;
  logic [1:0]   tag_write;
  logic [7:0]   tag_address;
  logic [127:0] tag_write_data;
  logic         action_enable;
  logic         action_write;
  logic [7:0]   action_address;
  logic [31:0]  action_write_data;

  // Hash the set at edge 0
  assign frame0 = frame_word_t'(word);
  assign request0 = config_word_t'(word);
  assign filter_word0 = word_valid && word[127:126] != KIND_FRAME && request0.register_table == TABLE_FILTER && request0.index < 12'd1024;
  assign set0 = word[127:126] == KIND_FRAME ? filter_set(frame0.mac, frame0.vlan_present, frame0.vlan_id) : request0.index[9:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= word_valid;
    end
    stage1_word <= word;
    stage1_set <= set0;
  end

  // Read both tag macros at odd edges, write a commit at even edges
  // The kit RAMs have no write mask, so a commit reads the word in its own
  // slot at edge 1 and writes the merged word back at edge 2.
  assign frame1 = frame_word_t'(stage1_word);
  assign request1 = config_word_t'(stage1_word);
  assign filter_word1 = stage1_valid && stage1_word[127:126] != KIND_FRAME && request1.register_table == TABLE_FILTER && request1.index < 12'd1024;
  assign commit1 = filter_word1 && stage1_word[127:126] == KIND_WRITE && request1.field == FIELD_COMMIT;

  always_comb begin
    tag_merged = tag_read[request1.index[1]];
    if (request1.index[0]) begin
      tag_merged[127:64] = commit_key;
    end else begin
      tag_merged[63:0] = commit_key;
    end
  end

  always_comb begin
    tag_address = set0;
    tag_write_data = tag_merged;
    for (int m = 0; m < 2; m++) begin
      tag_enable[m] = word_valid && (word[127:126] == KIND_FRAME || filter_word0);
      tag_write[m] = 1'b0;
    end
    if (walk_active) begin
      tag_address = walk_address;
      tag_write_data = '0;
      for (int m = 0; m < 2; m++) begin
        tag_enable[m] = 1'b1;
        tag_write[m] = 1'b1;
      end
    end else if (commit1) begin
      tag_address = stage1_set;
      for (int m = 0; m < 2; m++) begin
        tag_enable[m] = request1.index[1] == 1'(m);
        tag_write[m] = request1.index[1] == 1'(m);
      end
    end
  end

  rxq_sram_256x128 u_tag0 (
    .clk(clk),
    .enable(tag_enable[0]),
    .write(tag_write[0]),
    .address(tag_address),
    .write_data(tag_write_data),
    .read_data(tag_read[0])
  );

  rxq_sram_256x128 u_tag1 (
    .clk(clk),
    .enable(tag_enable[1]),
    .write(tag_write[1]),
    .address(tag_address),
    .write_data(tag_write_data),
    .read_data(tag_read[1])
  );

  // Compare the four ways
  always_comb begin
    keys[0] = filter_key_t'(tag_read[0][63:0]);
    keys[1] = filter_key_t'(tag_read[0][127:64]);
    keys[2] = filter_key_t'(tag_read[1][63:0]);
    keys[3] = filter_key_t'(tag_read[1][127:64]);
    for (int w = 0; w < 4; w++) begin
      way_match[w] = keys[w].valid && keys[w].mac == frame1.mac && keys[w].vlan_present == frame1.vlan_present && (!frame1.vlan_present || keys[w].vlan_id == frame1.vlan_id);
    end
  end

  always_comb begin
    way1 = 2'd0;
    if (way_match[0]) begin
      way1 = 2'd0;
    end else if (way_match[1]) begin
      way1 = 2'd1;
    end else if (way_match[2]) begin
      way1 = 2'd2;
    end else if (way_match[3]) begin
      way1 = 2'd3;
    end
  end

  assign hit1 = stage1_word[127:126] == KIND_FRAME && |way_match;

  // Return the key fields of a filter read
  assign read_key = keys[request1.index[1:0]];

  always_ff @(posedge clk) begin
    if (filter_word1) begin
      filter_key_value <= request1.field == FIELD_KEY_LOW ? read_key.mac[31:0] : {read_key.valid, 2'd0, read_key.vlan_present, read_key.vlan_id, read_key.mac[47:32]};
    end
  end

  // Register the way at edge 2
  always_ff @(posedge clk) begin
    stage2_kind <= stage1_word[127:126];
    stage2_payload <= word_payload(stage1_word[127:126], stage1_word[125:118], stage1_word[77:0]);
    stage2_hit <= hit1;
    stage2_way <= stage1_word[127:126] == KIND_FRAME ? way1 : request1.index[1:0];
    stage2_set <= stage1_set;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // Read the function and pool of the hit way at edge 3
  assign request2 = config_payload_t'(stage2_payload);
  assign filter_word2 = stage2_valid && stage2_kind != KIND_FRAME && request2.register_table == TABLE_FILTER && request2.index < 12'd1024;

  always_ff @(posedge clk) begin
    stage3_kind <= stage2_kind;
    stage3_payload <= stage2_payload;
    stage3_hit <= stage2_hit;
    stage3_way <= stage2_way;
    stage3_set <= stage2_set;
  end

  // Write the function and pool two cycles after the tag
  assign request3 = config_payload_t'(stage3_payload);
  assign commit3 = stage3_valid && stage3_kind == KIND_WRITE && request3.register_table == TABLE_FILTER && request3.index < 12'd1024 && request3.field == FIELD_COMMIT;

  always_comb begin
    action_merged = action_read;
    case (stage3_way)
      2'd0: action_merged[7:0] = commit_action;
      2'd1: action_merged[15:8] = commit_action;
      2'd2: action_merged[23:16] = commit_action;
      default: action_merged[31:24] = commit_action;
    endcase
  end

  always_comb begin
    action_enable = stage2_valid && ((stage2_kind == KIND_FRAME && stage2_hit) || filter_word2);
    action_write = 1'b0;
    action_address = stage2_set;
    action_write_data = action_merged;
    if (walk_active) begin
      action_enable = 1'b1;
      action_write = 1'b1;
      action_address = walk_address;
      action_write_data = '0;
    end else if (commit3) begin
      action_enable = 1'b1;
      action_write = 1'b1;
      action_address = stage3_set;
    end
  end

  rxq_sram_256x32 u_function_pool (
    .clk(clk),
    .enable(action_enable),
    .write(action_write),
    .address(action_address),
    .write_data(action_write_data),
    .read_data(action_read)
  );

  // Select the way and form the queue at edge 4
  always_comb begin
    case (stage3_way)
      2'd0: way_action = filter_action_t'(action_read[7:0]);
      2'd1: way_action = filter_action_t'(action_read[15:8]);
      2'd2: way_action = filter_action_t'(action_read[23:16]);
      default: way_action = filter_action_t'(action_read[31:24]);
    endcase
  end

  assign filter_action_value = way_action;
  assign frame3 = frame_payload_t'(stage3_payload);
  assign frame_word3 = stage3_valid && stage3_kind == KIND_FRAME;

  always_comb begin
    function3 = way_action.function_number;
    pool3 = way_action.pool;
    miss_discard3 = 1'b0;
    if (!stage3_hit) begin
      function3 = miss_function;
      pool3 = miss_pool;
      miss_discard3 = !miss_action;
    end
  end

  assign count_filter_miss = frame_word3 && !stage3_hit;
  assign queue3 = stage3_kind == KIND_FRAME ? {function3, frame3.rss_hash[1:0] & pool_mask(pool3)} : request3.index[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
      stage4_queued <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
      stage4_queued <= frame_word3 && !miss_discard3;
    end
    stage4_kind <= stage3_kind;
    stage4_payload <= stage3_payload;
    stage4_hit <= stage3_hit;
    stage4_queue <= queue3;
    if (stage3_kind == KIND_FRAME) begin
      stage4_function <= function3;
      stage4_miss_discard <= miss_discard3;
    end else begin
      stage4_function <= '0;
      stage4_miss_discard <= 1'b0;
    end
  end

  // Register the queue decoded in two halves
  // The per-queue state updates take their queue select from these flops,
  // one AND gate per queue, so the 256-way fanout never hangs on the
  // binary queue number.
  always_ff @(posedge clk) begin
    stage4_queue_high <= 16'd1 << queue3[7:4];
    stage4_queue_low <= 16'd1 << queue3[3:0];
  end

endmodule
