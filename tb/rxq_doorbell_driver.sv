// Doorbell driver

`timescale 1ns / 1ps

module rxq_doorbell_driver
  import rxq_tb_pkg::*;
(
  input logic pcie_clk,
  output logic db_valid,
  input logic db_ready,
  output logic [45:0] db_data
);

  logic [45:0] waiting[$];
  logic taken = 1'b0;
  int ready_low_while_valid = 0;

  initial begin
    db_valid = 1'b0;
    db_data = '0;
  end

  // Watch the handshake
  always @(posedge pcie_clk) begin
    taken = db_valid && db_ready;
    if (db_valid && !db_ready)
      ready_low_while_valid++;
  end

  // Hold each doorbell until it is taken
  always @(negedge pcie_clk) begin
    if (taken) begin
      void'(waiting.pop_front());
      taken = 1'b0;
    end
    db_valid = waiting.size() > 0;
    if (db_valid)
      db_data = waiting[0];
  end

  function automatic void post(logic [45:0] doorbell);
    waiting.push_back(doorbell);
  endfunction

  function automatic void flush();
    waiting.delete();
    db_valid = 1'b0;
    taken = 1'b0;
  endfunction

  function automatic int backlog();
    return waiting.size();
  endfunction

endmodule
