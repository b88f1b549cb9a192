// Reset synchronizer

module rxq_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic first;
  logic second;

  // Sample and settle the pin
  always_ff @(posedge clk) begin
    first <= ~rst_n_async;
    second <= first;
  end

  assign rst = second;

endmodule
