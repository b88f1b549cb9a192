// Host memory model

`timescale 1ns / 1ps

module rxq_host_memory
  import rxq_tb_pkg::*;
();

  logic [511:0] lines [logic [57:0]];

  function automatic logic [511:0] read_line(logic [57:0] line_address);
    if (lines.exists(line_address))
      return lines[line_address];
    return POISON_LINE;
  endfunction

  // Write the lanes selected by a mask
  function automatic void write_lanes(logic [57:0] line_address, logic [3:0] mask, logic [511:0] data);
    logic [511:0] line;
    line = read_line(line_address);
    for (int lane = 0; lane < 4; lane++)
      if (mask[lane])
        line[lane*128 +: 128] = data[lane*128 +: 128];
    lines[line_address] = line;
  endfunction

  function automatic void write_descriptor(logic [63:0] base, int ring_index, descriptor_t descriptor);
    logic [57:0] line_address;
    logic [511:0] data;
    line_address = base[63:6] + 58'(ring_index / 4);
    data = '0;
    data[(ring_index % 4)*128 +: 128] = descriptor;
    write_lanes(line_address, 4'b0001 << (ring_index % 4), data);
  endfunction

endmodule
