// Reset X testbench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

  logic core_clk = 1'b0;
  logic pcie_clk = 1'b0;

  always #0.588 core_clk = ~core_clk;
  always #1.0 pcie_clk = ~pcie_clk;

  // Quiet inputs at known values
  logic core_rst_n = 1'b0;
  logic pcie_rst_n = 1'b0;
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
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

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
  wire [15:0] scan_out;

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

  // Control outputs: every valid and ready. The block returns no credits
  // and has no interrupt or status flag, and the data outputs count only
  // while their valid is high.
  localparam int CONTROLS = 6;
  wire [CONTROLS-1:0] control = {db_ready, host_wb_valid, host_cmd_valid, host_fetch_req_valid, rsp_valid, meta_ready};
  string control_name [CONTROLS] = '{"meta_ready", "rsp_valid", "host_fetch_req_valid", "host_cmd_valid", "host_wb_valid", "db_ready"};

  int first_unknown [CONTROLS];
  logic [CONTROLS-1:0] seen_unknown = '0;
  logic [CONTROLS-1:0] seen_high = '0;
  int cycle = 0;
  bit checking = 1'b0;

  // Apply both resets with the clocks running, then release them
  initial begin
    $display("reset_x_tb: both resets asserted for %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge pcie_clk);
    pcie_rst_n = 1'b1;
    @(negedge core_clk);
    $display("reset_x_tb: both resets released, checking %0d core cycles", CHECK_CYCLES);
    checking = 1'b1;

    // Grant a few credits on each link, as the DMA engine may during the walk
    repeat (8) begin
      host_cmd_credit = 1'b1;
      host_fetch_req_credit = 1'b1;
      host_wb_credit = 1'b1;
      @(negedge core_clk);
      host_cmd_credit = 1'b0;
      host_fetch_req_credit = 1'b0;
      host_wb_credit = 1'b0;
      @(negedge core_clk);
    end
  end

  // Sample every control output once a core cycle
  always @(negedge core_clk) begin
    if (checking) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index]) && !seen_unknown[index]) begin
          seen_unknown[index] = 1'b1;
          first_unknown[index] = cycle;
        end
        if (control[index] === 1'b1) seen_high[index] = 1'b1;
      end
      cycle++;
      if (cycle == CHECK_CYCLES) begin
        for (int index = 0; index < CONTROLS; index++) begin
          if (seen_unknown[index]) begin
            $display("output %s: unknown at cycle %0d after the release", control_name[index], first_unknown[index]);
          end else if (seen_high[index]) begin
            $display("output %s: known in all %0d cycles, rose at least once", control_name[index], CHECK_CYCLES);
          end else begin
            $display("output %s: known in all %0d cycles, stayed low", control_name[index], CHECK_CYCLES);
          end
        end
        $display("reset_x_tb: done");
        $finish;
      end
    end
  end

endmodule
