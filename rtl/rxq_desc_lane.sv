// Descriptor lane

module rxq_desc_lane
  import rxq_pkg::*;
#(
  parameter int SLOTS = FETCH_SLOTS_DEFAULT
) (
  input  logic clk,
  input  logic scan_en,

  input  descriptor_t      fetch_data,
  input  logic [SLOTS-1:0] slot_write,

  input  logic             fill_write,
  input  logic [SLOTS-1:0] fill_select,
  input  logic [7:0]       fill_queue,
  input  logic [12:0]      fill_line_index,

  input  logic              read_enable,
  input  logic [7:0]        read_queue,
  output descriptor_entry_t read_data
);

  descriptor_t fetch_capture;
  descriptor_t       fill_share [SLOTS];
  descriptor_t       fill_data;
  descriptor_entry_t write_entry;

  // Capture the response slice
  always_ff @(posedge clk) begin
    fetch_capture <= fetch_data;
  end

  // Hold one line slice per slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        gated_clk;
    descriptor_t line_buffer;

    rxq_clock_gate u_gate (
      .clk(clk),
      .enable(slot_write[s]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      line_buffer <= fetch_capture;
    end

    assign fill_share[s] = line_buffer & {72{fill_select[s]}};
  end

  // Select the filling slot
  always_comb begin
    fill_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      fill_data = fill_data | fill_share[s];
    end
  end

  // Keep the line index beside the descriptor
  // Bits 127:72 of a posted descriptor are ignored, so the macro word carries
  // the ring line of the cached line there and the read needs no state flops.
  always_comb begin
    write_entry = '0;
    write_entry.line_index = fill_line_index;
    write_entry.descriptor = fill_data;
  end

  rxq_sram_256x128 u_descriptors (
    .clk(clk),
    .enable(fill_write || read_enable),
    .write(fill_write),
    .address(fill_write ? fill_queue : read_queue),
    .write_data(write_entry),
    .read_data(read_data)
  );

endmodule
