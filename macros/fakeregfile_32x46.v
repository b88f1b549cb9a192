// Simulation model of fakeregfile_32x46

module fakeregfile_32x46 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [4:0]  waddr_in,
  input  wire [45:0] wdata_in,
  input  wire [45:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [4:0]  raddr_in,
  output reg  [45:0] rdata_out
);

  reg [45:0] memory [0:31];
  reg stale;

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read the port
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      stale <= 1'b0;
    end else begin
      // The output is undefined after a cycle with ren_in low. Invert the last
      // word once and hold it, so a reader that relies on held data sees every
      // bit wrong.
      if (!stale) begin
        rdata_out <= ~rdata_out;
      end
      stale <= 1'b1;
    end
  end

endmodule
