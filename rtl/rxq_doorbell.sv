// Doorbell FIFO

module rxq_doorbell (
  input  logic        pcie_clk,
  input  logic        pcie_rst_n,
  input  logic        db_valid,
  output logic        db_ready,
  input  logic [45:0] db_data,

  input  logic        core_clk,
  input  logic        core_rst,
  output logic        db_out_valid,
  input  logic        db_out_ready,
  output logic [45:0] db_out_data,
  output logic        fifo_clear,
  output logic [8:0]  written_sequence,
  output logic [8:0]  taken_sequence
);

  localparam int DEPTH = 32;

  // Write side state
  logic        pcie_rst;
  logic        reset_request_pcie;
  logic        read_reset_pcie;
  logic [5:0]  read_gray_pcie;
  logic [5:0]  read_pointer_pcie;
  logic        write_flag;
  logic        write_running;
  logic        input_valid;
  logic        input_taken;
  logic [45:0] input_data;
  logic        write_enable;
  logic [5:0]  write_pointer;
  logic [5:0]  write_gray;
  logic [5:0]  used;
  logic [6:0]  committed;

  // Read side state
  logic        reset_request;
  logic        read_reset;
  logic        read_reset_next;
  logic        read_clear;
  logic        write_flag_core;
  logic [5:0]  write_gray_core;
  logic [5:0]  write_pointer_core;
  logic [5:0]  read_pointer;
  logic [5:0]  read_gray;
  logic        read_enable;
  logic        read_pending;
  logic        pop;
  logic [1:0]  held;
  logic        skid_valid;
  logic [45:0] skid_data;
  logic [45:0] read_data;
  logic [5:0]  held_count;

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] value);
    logic [5:0] result;
    result[5] = value[5];
    for (int i = 4; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Storage
  rxq_sram_32x46 u_fifo (
    .write_clk(pcie_clk),
    .write(write_enable),
    .write_address(write_pointer[4:0]),
    .write_data(input_data),
    .read_clk(core_clk),
    .read(read_enable),
    .read_address(read_pointer[4:0]),
    .read_data(read_data)
  );

  // Crossings into pcie_clk
  rxq_reset_sync u_pcie_reset (
    .clk(pcie_clk),
    .rst_n_async(pcie_rst_n),
    .rst(pcie_rst)
  );

  rxq_sync u_request_sync (
    .clk(pcie_clk),
    .d(reset_request),
    .q(reset_request_pcie)
  );

  rxq_sync u_read_reset_sync (
    .clk(pcie_clk),
    .d(read_reset),
    .q(read_reset_pcie)
  );

  rxq_sync #(.WIDTH(6)) u_read_pointer_sync (
    .clk(pcie_clk),
    .d(read_gray),
    .q(read_gray_pcie)
  );

  // Crossings into core_clk
  rxq_sync u_flag_sync (
    .clk(core_clk),
    .d(write_flag),
    .q(write_flag_core)
  );

  rxq_sync #(.WIDTH(6)) u_write_pointer_sync (
    .clk(core_clk),
    .d(write_gray),
    .q(write_gray_core)
  );

  // Capture the doorbell port
  always_ff @(posedge pcie_clk) begin
    input_valid <= db_valid;
    input_data <= db_data;
  end

  // Track the write side reset
  // The flag is held until the read side is seen in reset, and the write
  // pointer is cleared only then. A read side that is still running could
  // otherwise see the pointer jump back and replay old entries.
  always_ff @(posedge pcie_clk) begin
    if (pcie_rst || reset_request_pcie) begin
      write_flag <= 1'b1;
    end else if (read_reset_pcie) begin
      write_flag <= 1'b0;
    end

    if (pcie_rst || reset_request_pcie || write_flag) begin
      write_running <= 1'b0;
    end else if (!read_reset_pcie) begin
      write_running <= 1'b1;
    end
  end

  // Write the accepted word
  assign write_enable = input_valid && input_taken && write_running;

  always_ff @(posedge pcie_clk) begin
    if (write_flag && read_reset_pcie) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 6'd1;
      write_gray <= to_gray(write_pointer + 6'd1);
    end
  end

  // Count words already committed
  // Ready must leave room for the word in the input register, the word that
  // may be taken at the coming edge and one more, because ready is decided
  // one cycle ahead without looking at db_valid.
  assign read_pointer_pcie = from_gray(read_gray_pcie);
  assign used = write_pointer - read_pointer_pcie;
  assign committed = {1'b0, used} + {6'd0, write_enable} + {6'd0, db_ready};

  always_ff @(posedge pcie_clk) begin
    if (pcie_rst || reset_request_pcie || !write_running) begin
      db_ready <= 1'b0;
      input_taken <= 1'b0;
    end else begin
      db_ready <= committed < 7'(DEPTH);
      input_taken <= db_ready;
    end
  end

  // Hold the request to the write side
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reset_request <= 1'b1;
    end else if (write_flag_core) begin
      reset_request <= 1'b0;
    end
  end

  // Hold the read side in reset
  // Leave reset only once the write pointer is seen at zero, because the
  // pointer bits can cross a cycle apart from the falling flag.
  assign read_reset_next = core_rst || reset_request || write_flag_core || (read_reset && write_gray_core != 6'd0);

  always_ff @(posedge core_clk) begin
    read_reset <= read_reset_next;
  end

  // Clear the output at the edge that enters reset, not one cycle later,
  // so no entry can be popped while the read side is in reset.
  assign read_clear = read_reset || read_reset_next;

  // Issue a read while there is room to hold it
  assign write_pointer_core = from_gray(write_gray_core);
  assign pop = db_out_valid && db_out_ready;
  assign held = 2'(db_out_valid && !pop) + 2'(skid_valid) + 2'(read_pending);
  assign read_enable = !read_clear && read_pointer != write_pointer_core && held < 2'd2;

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_pending <= 1'b0;
    end else begin
      if (read_enable) begin
        read_pointer <= read_pointer + 6'd1;
        read_gray <= to_gray(read_pointer + 6'd1);
      end
      read_pending <= read_enable;
    end
  end

  // Number the doorbells
  // A doorbell's sequence number counts the doorbells ahead of it since the
  // FIFO was last emptied. The written count is the taken count plus the
  // doorbells held, as far as the synchronized write pointer shows them.
  // The held count is taken modulo 64 before it is widened, because a
  // widening cast around the subtraction would widen its operands first.
  assign fifo_clear = read_clear;
  assign held_count = write_pointer_core - taken_sequence[5:0];
  assign written_sequence = taken_sequence + {3'd0, held_count};

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      taken_sequence <= '0;
    end else if (pop) begin
      taken_sequence <= taken_sequence + 9'd1;
    end
  end

  // Move read data to the output
  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      db_out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!db_out_valid || pop) begin
      if (skid_valid) begin
        db_out_valid <= 1'b1;
        skid_valid <= read_pending;
      end else begin
        db_out_valid <= read_pending;
      end
    end else if (read_pending) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!db_out_valid || pop) begin
      if (skid_valid) begin
        db_out_data <= skid_data;
      end else begin
        db_out_data <= read_data;
      end
    end

    if (read_pending) begin
      skid_data <= read_data;
    end
  end

endmodule
