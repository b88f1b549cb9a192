// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;

  // Shift mode: scan_en high, both clocks at 100 MHz
  logic core_clk = 1'b0;
  logic pcie_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #5 core_clk = ~core_clk;

  initial begin
    #2.5;
    forever #5 pcie_clk = ~pcie_clk;
  end

  // Functional inputs, driven at random to show that no D input leaks into the shift
  logic core_rst_n = 1'b1;
  logic pcie_rst_n = 1'b1;
  logic meta_valid = 1'b0;
  logic [127:0] meta_data = '0;
  logic rsp_ready = 1'b0;
  logic host_fetch_req_credit = 1'b0;
  logic host_fetch_rsp_valid = 1'b0;
  logic [5:0] host_fetch_rsp_tag = '0;
  logic [511:0] host_fetch_rsp_data = '0;
  logic host_cmd_credit = 1'b0;
  logic host_ack_valid = 1'b0;
  logic [7:0] host_ack_tag = '0;
  logic host_wb_credit = 1'b0;
  logic db_valid = 1'b0;
  logic [45:0] db_data = '0;

  wire meta_ready;
  wire rsp_valid;
  wire [63:0] rsp_data;
  wire host_fetch_req_valid;
  wire [57:0] host_fetch_req_addr;
  wire [5:0] host_fetch_req_tag;
  wire host_cmd_valid;
  wire [159:0] host_cmd_data;
  wire host_wb_valid;
  wire [57:0] host_wb_addr;
  wire [3:0] host_wb_mask;
  wire [511:0] host_wb_data;
  wire db_ready;

  kingklip_rxq dut (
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

  // Chain table from the netlist trace: index, length, inversion, clock (0 core, 1 pcie)
  int length [CHAINS];
  bit invert [CHAINS];
  int domain [CHAINS];
  int bits;
  int cycle [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic first_seen [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  bit [31:0] state [CHAINS];
  int finished;

  initial begin
    string table_path;
    int handle;
    int index;
    int chain_length;
    int chain_invert;
    int chain_domain;
    int count;
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("scan_shift_tb: no +chains table");
      $finish;
    end
    if (!$value$plusargs("bits=%d", bits)) bits = 64;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      state[chain] = 32'h2545f491 ^ (32'h9e3779b9 * (chain + 1));
    end
    handle = $fopen(table_path, "r");
    if (handle == 0) begin
      $display("scan_shift_tb: cannot open %s", table_path);
      $finish;
    end
    while ($fscanf(handle, "%d %d %d %d\n", index, chain_length, chain_invert, chain_domain) == 4) begin
      length[index] = chain_length;
      invert[index] = chain_invert[0];
      domain[index] = chain_domain;
      count++;
    end
    $fclose(handle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0 || length[chain] + bits > MAX_CYCLES) begin
        $display("scan_shift_tb: chain %0d has no usable length in %s", chain, table_path);
        $finish;
      end
    end
    $display("scan_shift_tb: %0d chains read, shifting", count);
  end

  // Next pattern bit of a chain (xorshift, seeded by chain)
  function automatic bit next_bit(int chain);
    bit [31:0] value;
    value = state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state[chain] = value;
    return value[0];
  endfunction

  // Compare what leaves each chain, then drive its next bit. Only the first
  // bits are random and the rest are zeros, so a short window of activity
  // travels down each chain and the simulation stays quick.
  task automatic shift(int clock);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (domain[chain] == clock && length[chain] >= 0 && cycle[chain] < length[chain] + bits) begin
        if (cycle[chain] >= length[chain]) begin
          if (scan_out[chain] !== (sent[chain][cycle[chain] - length[chain]] ^ invert[chain])) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = compared[chain];
              first_seen[chain] = scan_out[chain];
            end
            wrong[chain]++;
          end
          compared[chain]++;
        end
        sent[chain][cycle[chain]] = cycle[chain] < bits ? next_bit(chain) : 1'b0;
        scan_in[chain] = sent[chain][cycle[chain]];
        cycle[chain]++;
        if (cycle[chain] == length[chain] + bits) finished++;
      end
    end
  endtask

  int core_cycles;

  always @(negedge core_clk) begin
    shift(0);
    core_cycles++;
    if (core_cycles % 256 == 0) $display("scan_shift_tb: %0d core_clk cycles", core_cycles);
    meta_valid = $urandom;
    for (int word = 0; word < 4; word++) meta_data[word*32 +: 32] = $urandom;
    rsp_ready = $urandom;
    host_fetch_req_credit = $urandom;
    host_fetch_rsp_valid = $urandom;
    host_fetch_rsp_tag = $urandom;
    for (int word = 0; word < 16; word++) host_fetch_rsp_data[word*32 +: 32] = $urandom;
    host_cmd_credit = $urandom;
    host_ack_valid = $urandom;
    host_ack_tag = $urandom;
    host_wb_credit = $urandom;
    core_rst_n = $urandom;
  end

  always @(negedge pcie_clk) begin
    shift(1);
    db_valid = $urandom;
    db_data = {$urandom, $urandom};
    pcie_rst_n = $urandom;
  end

  // Report each chain once every chain has shifted its pattern out
  initial begin
    wait (finished == CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && compared[chain] == bits) begin
        $display("chain %0d: passed, %0d bits out of scan_out[%0d] after %0d shifts", chain, compared[chain], chain, length[chain]);
      end else begin
        $display("chain %0d: failed, %0d of %0d bits wrong at scan_out[%0d], first at bit %0d (seen %b, expected %b)",
                 chain, wrong[chain], compared[chain], chain, first_wrong[chain], first_seen[chain],
                 sent[chain][first_wrong[chain]] ^ invert[chain]);
      end
    end
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
