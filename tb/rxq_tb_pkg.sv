// Testbench package

`timescale 1ns / 1ps

package rxq_tb_pkg;

  // Word kinds
  localparam logic [1:0] KIND_FRAME = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // Register tables
  localparam int TABLE_GLOBAL = 0;
  localparam int TABLE_FILTER = 1;
  localparam int TABLE_QUEUE = 2;
  localparam int TABLE_FUNCTION = 3;

  // Global fields
  localparam int FIELD_ID = 0;
  localparam int FIELD_MISS_CONTROL = 1;
  localparam int FIELD_DEMAND_WINDOW = 2;
  localparam int FIELD_IDLE_PERIODS = 3;
  localparam int FIELD_MERGE_LIMIT = 4;
  localparam int FIELD_FRAMES = 8;
  localparam int FIELD_FILTER_MISSES = 9;
  localparam int FIELD_NO_DESCRIPTOR = 10;
  localparam int FIELD_QUEUE_OFF = 11;
  localparam int FIELD_OVER_SHARE = 12;
  localparam int FIELD_BAD_DOORBELLS = 13;
  localparam int FIELD_STRAY_ACKS = 14;
  localparam int FIELD_BAD_WORDS = 15;

  // Filter fields
  localparam int FIELD_KEY_LOW = 0;
  localparam int FIELD_KEY_HIGH = 1;
  localparam int FIELD_ACTION = 2;
  localparam int FIELD_COMMIT = 3;

  // Queue fields
  localparam int FIELD_CONTROL = 0;
  localparam int FIELD_BASE_LOW = 1;
  localparam int FIELD_BASE_HIGH = 2;
  localparam int FIELD_SIZE = 3;
  localparam int FIELD_TAIL = 4;
  localparam int FIELD_FETCH = 5;
  localparam int FIELD_HEAD = 6;
  localparam int FIELD_STATUS = 7;

  // Function fields
  localparam int FIELD_WEIGHT = 0;

  // Response status
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;
  localparam logic [1:0] STATUS_BUSY = 2'd3;

  // Discard reasons
  localparam int REASON_NO_DESCRIPTOR = 1;
  localparam int REASON_QUEUE_OFF = 2;
  localparam int REASON_FILTER_MISS = 3;
  localparam int REASON_OVER_SHARE = 4;

  // Block constants
  localparam logic [31:0] BLOCK_ID = 32'h6b72_0001;
  localparam int COMPLETION_ENTRIES = 256;
  localparam int SHARE_FREE_LIMIT = 64;
  localparam int RESPONSE_SLOTS = 8;
  localparam int WALK_CYCLES = 256;
  localparam int LATENCY_LIMIT = 9;
  localparam int CREDIT_LIMIT = 127;

  typedef struct packed {
    logic [1:0] kind;
    logic [47:0] mac;
    logic vlan_present;
    logic [11:0] vlan_id;
    logic [13:0] length;
    logic [31:0] rss_hash;
    logic [18:0] handle;
  } frame_word_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] tag;
    logic [61:0] reserved;
    logic [3:0] table_number;
    logic [11:0] index;
    logic [7:0] field;
    logic [31:0] data;
  } config_word_t;

  typedef struct packed {
    logic [7:0] tag;
    logic [1:0] kind;
    logic [1:0] status;
    logic [11:0] index;
    logic [7:0] field;
    logic [31:0] data;
  } response_t;

  typedef struct packed {
    logic [5:0] function_number;
    logic [7:0] queue;
    logic [15:0] value_high;
    logic [15:0] tail;
  } doorbell_t;

  typedef struct packed {
    logic [55:0] reserved;
    logic [7:0] flags;
    logic [63:0] buffer_address;
  } descriptor_t;

  typedef struct packed {
    logic opcode;
    logic [2:0] reason;
    logic [7:0] wb_tag;
    logic [5:0] function_number;
    logic [7:0] queue;
    logic [15:0] ring_index;
    logic [13:0] length;
    logic [18:0] handle;
    logic vlan_present;
    logic [11:0] vlan_id;
    logic [7:0] flags;
    logic [63:0] buffer_address;
  } command_t;

  typedef struct packed {
    logic done;
    logic [33:0] reserved;
    logic [7:0] flags;
    logic [5:0] function_number;
    logic filter_hit;
    logic vlan_present;
    logic [11:0] vlan_id;
    logic [13:0] length;
    logic [18:0] handle;
    logic [31:0] rss_hash;
  } completion_t;

  typedef struct packed {
    logic [47:0] mac;
    logic vlan_present;
    logic [11:0] vlan_id;
    logic [1:0] rss_low;
  } target_t;

  // Filter set of a frame
  function automatic logic [7:0] filter_set(logic [47:0] mac, logic vlan_present, logic [11:0] vlan_id);
    logic [7:0] set;
    set = mac[47:40] ^ mac[39:32] ^ mac[31:24] ^ mac[23:16] ^ mac[15:8] ^ mac[7:0];
    if (vlan_present)
      set = set ^ vlan_id[7:0] ^ {4'b0, vlan_id[11:8]};
    return set;
  endfunction

  // Pool to queue mask
  function automatic logic [1:0] pool_mask(logic [1:0] pool);
    case (pool)
      2'd0: return 2'b00;
      2'd1: return 2'b01;
      default: return 2'b11;
    endcase
  endfunction

  // Host ring base of a queue
  // Spread the upper address bits over the queues, so that every base bit toggles in fetch and
  // write-back addresses, and start each ring eight lines below a 1 MiB boundary, so that the
  // line address carries into the upper bits inside every ring of 16 lines or more.
  function automatic logic [63:0] ring_base(int queue, int generation);
    logic [31:0] spread;
    spread = (32'(queue & 255) * 32'h0001_0F1D + 32'(generation & 255) * 32'h0035_A7C3) & 32'h007F_FFFF;
    return (64'(spread) << 40) + 64'h0000_0040_0000_0000 + (64'(generation & 255) << 28) + (64'(queue & 255) << 20) +
           64'h0000_0000_000F_FE00;
  endfunction

  // Descriptor posted at a ring position
  // Derive the contents from the ring base and from the position counted since the queue was
  // enabled, so that a stale, repeated or skipped descriptor shows in the command.
  function automatic descriptor_t ring_descriptor(logic [63:0] base, int unsigned position);
    descriptor_t descriptor;
    descriptor.reserved = {base[35:20], position[23:0], 16'hA5C3};
    descriptor.flags = position[7:0] ^ base[27:20] ^ {base[31:28], 4'h9};
    descriptor.buffer_address = {8'h01, base[35:20], position[23:0], 16'h0800};
    return descriptor;
  endfunction

  // Unposted ring lane
  localparam logic [127:0] POISON_LANE = 128'hDEAD_0000_BAD0_BAD0_EE00_0000_BAD0_BAD0;
  localparam logic [511:0] POISON_LINE = {4{POISON_LANE}};

  // Word builders
  function automatic logic [127:0] frame_word(logic [47:0] mac, logic vlan_present, logic [11:0] vlan_id,
                                              logic [13:0] length, logic [31:0] rss_hash, logic [18:0] handle);
    frame_word_t word;
    word.kind = KIND_FRAME;
    word.mac = mac;
    word.vlan_present = vlan_present;
    word.vlan_id = vlan_id;
    word.length = length;
    word.rss_hash = rss_hash;
    word.handle = handle;
    return word;
  endfunction

  function automatic logic [127:0] config_word(logic [1:0] kind, logic [7:0] tag, int table_number,
                                               int index, int field, logic [31:0] data);
    config_word_t word;
    word.kind = kind;
    word.tag = tag;
    word.reserved = '0;
    word.table_number = 4'(table_number);
    word.index = 12'(index);
    word.field = 8'(field);
    word.data = data;
    return word;
  endfunction

  function automatic logic [45:0] doorbell_word(int function_number, int queue, logic [15:0] tail,
                                                logic [15:0] value_high);
    doorbell_t word;
    word.function_number = 6'(function_number);
    word.queue = 8'(queue);
    word.value_high = value_high;
    word.tail = tail;
    return word;
  endfunction

  // Filter register values
  function automatic logic [31:0] key_high_value(logic valid, logic [47:0] mac, logic vlan_present,
                                                 logic [11:0] vlan_id);
    return {valid, 2'b00, vlan_present, vlan_id, mac[47:32]};
  endfunction

  function automatic logic [31:0] action_value(int function_number, int pool);
    return {22'b0, 2'(pool), 2'b00, 6'(function_number)};
  endfunction

  // Pseudo-random step
  // Use a fixed xorshift sequence rather than $urandom, because netlist runs reseed $urandom
  // and every run must repeat exactly.
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = (state == 0) ? 32'h1234_5678 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

endpackage
