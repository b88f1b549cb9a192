// Simulation model of fakeram_256x64

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:255];
  reg stale;

  // Access the array
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
      stale <= 1'b0;
    end else begin
      // The output is undefined after a cycle with ce_in low. Invert the last
      // word once and hold it, so a reader that relies on held data sees every
      // bit wrong.
      if (!stale) begin
        rd_out <= ~rd_out;
      end
      stale <= 1'b1;
    end
  end

endmodule
