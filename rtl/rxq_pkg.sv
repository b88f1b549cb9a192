// Receive queue package

package rxq_pkg;

  // Sizes
  localparam int FETCH_SLOTS_DEFAULT = 16;
  localparam int QUEUES = 256;
  localparam int FUNCTIONS = 64;
  localparam int COMPLETION_ENTRIES = 256;
  localparam int RESPONSE_SLOTS = 8;
  localparam int DRAIN_SLOTS = 4;
  localparam int RELEASE_WINDOW = 4;

  // Word kinds
  localparam logic [1:0] KIND_FRAME = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // Register tables
  localparam logic [3:0] TABLE_GLOBAL = 4'd0;
  localparam logic [3:0] TABLE_FILTER = 4'd1;
  localparam logic [3:0] TABLE_QUEUE = 4'd2;
  localparam logic [3:0] TABLE_FUNCTION = 4'd3;

  // Global fields
  localparam logic [7:0] FIELD_ID = 8'd0;
  localparam logic [7:0] FIELD_MISS_CONTROL = 8'd1;
  localparam logic [7:0] FIELD_DEMAND_WINDOW = 8'd2;
  localparam logic [7:0] FIELD_IDLE_PERIODS = 8'd3;
  localparam logic [7:0] FIELD_MERGE_LIMIT = 8'd4;
  localparam logic [7:0] FIELD_FRAMES = 8'd8;
  localparam logic [7:0] FIELD_FILTER_MISSES = 8'd9;
  localparam logic [7:0] FIELD_NO_DESCRIPTOR = 8'd10;
  localparam logic [7:0] FIELD_QUEUE_OFF = 8'd11;
  localparam logic [7:0] FIELD_OVER_SHARE = 8'd12;
  localparam logic [7:0] FIELD_BAD_DOORBELLS = 8'd13;
  localparam logic [7:0] FIELD_STRAY_ACKS = 8'd14;
  localparam logic [7:0] FIELD_BAD_WORDS = 8'd15;

  // Filter fields
  localparam logic [7:0] FIELD_KEY_LOW = 8'd0;
  localparam logic [7:0] FIELD_KEY_HIGH = 8'd1;
  localparam logic [7:0] FIELD_ACTION = 8'd2;
  localparam logic [7:0] FIELD_COMMIT = 8'd3;

  // Queue fields
  localparam logic [7:0] FIELD_CONTROL = 8'd0;
  localparam logic [7:0] FIELD_BASE_LOW = 8'd1;
  localparam logic [7:0] FIELD_BASE_HIGH = 8'd2;
  localparam logic [7:0] FIELD_SIZE = 8'd3;
  localparam logic [7:0] FIELD_TAIL = 8'd4;
  localparam logic [7:0] FIELD_FETCH = 8'd5;
  localparam logic [7:0] FIELD_HEAD = 8'd6;
  localparam logic [7:0] FIELD_STATUS = 8'd7;

  // Function fields
  localparam logic [7:0] FIELD_WEIGHT = 8'd0;

  // Response status
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;
  localparam logic [1:0] STATUS_BUSY = 2'd3;

  // Discard reasons
  localparam logic [2:0] REASON_NONE = 3'd0;
  localparam logic [2:0] REASON_NO_DESCRIPTOR = 3'd1;
  localparam logic [2:0] REASON_QUEUE_OFF = 3'd2;
  localparam logic [2:0] REASON_FILTER_MISS = 3'd3;
  localparam logic [2:0] REASON_OVER_SHARE = 3'd4;

  // Reset values
  localparam logic [31:0] BLOCK_ID = 32'h6b72_0001;
  localparam logic [3:0] IDLE_PERIODS_RESET = 4'd8;
  localparam logic [7:0] MERGE_LIMIT_RESET = 8'd16;
  localparam logic [3:0] WEIGHT_RESET = 4'd4;

  // Fetch slot states
  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_OUTSTANDING = 2'd1;
  localparam logic [1:0] SLOT_STAGED = 2'd2;
  localparam logic [1:0] SLOT_DROPPING = 2'd3;

  // Metadata word, kind 0
  typedef struct packed {
    logic [1:0]  kind;
    logic [47:0] mac;
    logic        vlan_present;
    logic [11:0] vlan_id;
    logic [13:0] length;
    logic [31:0] rss_hash;
    logic [18:0] handle;
  } frame_word_t;

  // Metadata word, kind 1 or 2
  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  tag;
    logic [61:0] reserved;
    logic [3:0]  register_table;
    logic [11:0] index;
    logic [7:0]  field;
    logic [31:0] data;
  } config_word_t;

  // Pipeline payload of a frame, the low 78 bits of its word
  typedef struct packed {
    logic        vlan_present;
    logic [11:0] vlan_id;
    logic [13:0] length;
    logic [31:0] rss_hash;
    logic [18:0] handle;
  } frame_payload_t;

  // Pipeline payload of a configuration word
  typedef struct packed {
    logic [7:0]  tag;
    logic [13:0] reserved;
    logic [3:0]  register_table;
    logic [11:0] index;
    logic [7:0]  field;
    logic [31:0] data;
  } config_payload_t;

  // Response word
  typedef struct packed {
    logic [7:0]  tag;
    logic [1:0]  kind;
    logic [1:0]  status;
    logic [11:0] index;
    logic [7:0]  field;
    logic [31:0] data;
  } response_t;

  // Doorbell
  typedef struct packed {
    logic [5:0]  function_number;
    logic [7:0]  queue_number;
    logic [15:0] value_high;
    logic [15:0] tail;
  } doorbell_t;

  // Receive descriptor, the bits that are kept
  typedef struct packed {
    logic [7:0]  flags;
    logic [63:0] buffer_address;
  } descriptor_t;

  // Descriptor macro word
  typedef struct packed {
    logic [42:0] reserved;
    logic [12:0] line_index;
    descriptor_t descriptor;
  } descriptor_entry_t;

  // DMA command
  typedef struct packed {
    logic        opcode;
    logic [2:0]  reason;
    logic [7:0]  wb_tag;
    logic [5:0]  function_number;
    logic [7:0]  queue_number;
    logic [15:0] ring_index;
    logic [13:0] length;
    logic [18:0] handle;
    logic        vlan_present;
    logic [11:0] vlan_id;
    logic [7:0]  flags;
    logic [63:0] buffer_address;
  } command_t;

  // Completed descriptor, low 104 bits
  typedef struct packed {
    logic [10:0] reserved;
    logic [7:0]  flags;
    logic [5:0]  function_number;
    logic        filter_hit;
    logic        vlan_present;
    logic [11:0] vlan_id;
    logic [13:0] length;
    logic [18:0] handle;
    logic [31:0] rss_hash;
  } completion_body_t;

  // Completed descriptor
  typedef struct packed {
    logic             done;
    logic [22:0]      reserved;
    completion_body_t body;
  } completion_t;

  // Completion macro word
  typedef struct packed {
    logic [7:0]       queue_number;
    logic [15:0]      ring_index;
    completion_body_t body;
  } completion_entry_t;

  // Filter key, one half of a tag macro word
  typedef struct packed {
    logic [1:0]  reserved;
    logic        valid;
    logic        vlan_present;
    logic [11:0] vlan_id;
    logic [47:0] mac;
  } filter_key_t;

  // Filter action, one byte of a function-pool macro word
  typedef struct packed {
    logic [1:0] pool;
    logic [5:0] function_number;
  } filter_action_t;

  // Ring configuration macro word
  typedef struct packed {
    logic [1:0]  reserved;
    logic [3:0]  size;
    logic [57:0] base_line;
  } ring_config_t;

  // Ring pointer macro word
  typedef struct packed {
    logic [6:0]  reserved;
    logic [8:0]  fence;
    logic [15:0] head;
    logic [15:0] fetch;
    logic [15:0] tail;
  } ring_pointers_t;

  // Hash a frame to its filter set
  function automatic logic [7:0] filter_set(input logic [47:0] mac, input logic vlan_present, input logic [11:0] vlan_id);
    logic [7:0] set;
    set = mac[47:40] ^ mac[39:32] ^ mac[31:24] ^ mac[23:16] ^ mac[15:8] ^ mac[7:0];
    if (vlan_present) begin
      set = set ^ vlan_id[7:0] ^ {4'd0, vlan_id[11:8]};
    end
    return set;
  endfunction

  // Decode a queue number
  function automatic logic [QUEUES-1:0] queue_decode(input logic [7:0] queue);
    logic [15:0]       high;
    logic [15:0]       low;
    logic [QUEUES-1:0] hit;
    high = 16'd1 << queue[7:4];
    low = 16'd1 << queue[3:0];
    for (int q = 0; q < QUEUES; q++) begin
      hit[q] = high[q / 16] && low[q % 16];
    end
    return hit;
  endfunction

  // Read one queue's bit through the decoded queue number
  // Each select line then drives 16 gates instead of half the tree.
  function automatic logic queue_bit(input logic [QUEUES-1:0] bits, input logic [7:0] queue);
    logic [15:0] high;
    logic [15:0] low;
    logic [15:0] group_hit;
    high = 16'd1 << queue[7:4];
    low = 16'd1 << queue[3:0];
    for (int g = 0; g < 16; g++) begin
      logic any;
      any = 1'b0;
      for (int i = 0; i < 16; i++) begin
        any = any | (bits[16*g+i] && low[i]);
      end
      group_hit[g] = high[g] && any;
    end
    return |group_hit;
  endfunction

  // Decode a function number
  function automatic logic [FUNCTIONS-1:0] function_decode(input logic [5:0] function_number);
    logic [7:0]           high;
    logic [7:0]           low;
    logic [FUNCTIONS-1:0] hit;
    high = 8'd1 << function_number[5:3];
    low = 8'd1 << function_number[2:0];
    for (int f = 0; f < FUNCTIONS; f++) begin
      hit[f] = high[f / 8] && low[f % 8];
    end
    return hit;
  endfunction

  // Mark every bit above a set bit
  // The prefix runs over groups of eight bits and then within each group,
  // so a mapper that turns it into chains leaves two short chains.
  function automatic logic [63:0] above_set(input logic [63:0] bits);
    logic [7:0]  group_any;
    logic [7:0]  group_above;
    logic [63:0] above;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
    end
    group_above[0] = 1'b0;
    for (int g = 1; g < 8; g++) begin
      group_above[g] = group_above[g-1] | group_any[g-1];
    end
    for (int g = 0; g < 8; g++) begin
      logic seen;
      seen = 1'b0;
      for (int i = 0; i < 8; i++) begin
        above[8*g+i] = group_above[g] | seen;
        seen = seen | bits[8*g+i];
      end
    end
    return above;
  endfunction

  // Mark every bit that has only ones below it
  function automatic logic [63:0] below_ones(input logic [63:0] bits);
    return ~above_set(~bits);
  endfunction

  // Isolate the lowest set bit
  function automatic logic [63:0] lowest_bit(input logic [63:0] bits);
    return bits & ~above_set(bits);
  endfunction

  // Encode a one-hot word
  function automatic logic [5:0] encode_onehot(input logic [63:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < 64; i++) begin
      if (onehot[i]) begin
        index = index | 6'(i);
      end
    end
    return index;
  endfunction

  // Add a ring line number to a base line address
  // The upper bits take a precomputed increment, so the carry runs through
  // the low fourteen bits only.
  function automatic logic [57:0] line_address(input logic [57:0] base_line, input logic [13:0] line);
    logic [14:0] low;
    logic [43:0] high;
    low = {1'b0, base_line[13:0]} + {1'b0, line};
    high = low[14] ? base_line[57:14] ^ 44'(below_ones({20'd0, base_line[57:14]})) : base_line[57:14];
    return {high, low[13:0]};
  endfunction

  // Count the set bits by a tree of adders
  function automatic logic [6:0] count_ones(input logic [63:0] bits);
    logic [31:0][1:0] pairs;
    logic [15:0][2:0] quads;
    logic [7:0][3:0]  octets;
    logic [3:0][4:0]  sixteens;
    logic [1:0][5:0]  halves;
    for (int i = 0; i < 32; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 16; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      sixteens[i] = {1'b0, octets[2*i]} + {1'b0, octets[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = {1'b0, sixteens[2*i]} + {1'b0, sixteens[2*i+1]};
    end
    return {1'b0, halves[0]} + {1'b0, halves[1]};
  endfunction

  // Mask the RSS bits by pool
  function automatic logic [1:0] pool_mask(input logic [1:0] pool);
    return {pool[1], pool[1] | pool[0]};
  endfunction

  // Carry a word down the pipeline
  // A configuration word keeps its tag in bits 77:70, which are reserved in
  // that word, so frames and configuration words share one payload register.
  function automatic logic [77:0] word_payload(input logic [1:0] kind, input logic [7:0] tag, input logic [77:0] low);
    if (kind == KIND_FRAME) begin
      return low;
    end
    return {tag, low[69:0]};
  endfunction

  // Check a register address
  function automatic logic address_valid(input logic write, input logic [3:0] register_table, input logic [11:0] index, input logic [7:0] field);
    logic valid;
    valid = 1'b0;
    case (register_table)
      TABLE_GLOBAL: begin
        if (index == 12'd0) begin
          case (field)
            FIELD_ID: valid = !write;
            FIELD_MISS_CONTROL, FIELD_DEMAND_WINDOW, FIELD_IDLE_PERIODS, FIELD_MERGE_LIMIT: valid = 1'b1;
            FIELD_FRAMES, FIELD_FILTER_MISSES, FIELD_NO_DESCRIPTOR, FIELD_QUEUE_OFF,
            FIELD_OVER_SHARE, FIELD_BAD_DOORBELLS, FIELD_STRAY_ACKS, FIELD_BAD_WORDS: valid = !write;
            default: valid = 1'b0;
          endcase
        end
      end
      TABLE_FILTER: begin
        if (index < 12'd1024) begin
          case (field)
            FIELD_KEY_LOW, FIELD_KEY_HIGH, FIELD_ACTION: valid = 1'b1;
            FIELD_COMMIT: valid = write;
            default: valid = 1'b0;
          endcase
        end
      end
      TABLE_QUEUE: begin
        if (index < 12'd256) begin
          case (field)
            FIELD_CONTROL, FIELD_BASE_LOW, FIELD_BASE_HIGH, FIELD_SIZE: valid = 1'b1;
            FIELD_TAIL, FIELD_FETCH, FIELD_HEAD, FIELD_STATUS: valid = !write;
            default: valid = 1'b0;
          endcase
        end
      end
      TABLE_FUNCTION: begin
        valid = index < 12'd64 && field == FIELD_WEIGHT;
      end
      default: valid = 1'b0;
    endcase
    return valid;
  endfunction

  // Match a queue register access
  function automatic logic queue_access(input logic [1:0] kind, input logic [3:0] register_table, input logic [11:0] index, input logic [7:0] field, input logic [7:0] wanted);
    return kind != KIND_FRAME && register_table == TABLE_QUEUE && index < 12'd256 && field == wanted;
  endfunction

endpackage
