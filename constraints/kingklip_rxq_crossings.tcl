# Clock crossings and asynchronous resets

# Follow a data pin back through buffers and inverters to the cell that drives it
proc driving_cell {pin} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { return "" }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} { return "" }
        set cell [get_cells -of_objects $driver]
        if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} { return $cell }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return ""
}

# Find each synchronizer's first stage: a flop of one clock whose D input is
# driven by a register of the other clock
proc crossing_pins {from_clock to_clock} {
    foreach cell [all_registers -clock $from_clock -cells] {
        set sending([get_full_name $cell]) 1
    }
    set receivers {}
    foreach pin [all_registers -clock $to_clock -data_pins] {
        if {[get_property $pin lib_pin_name] ne "D"} continue
        set cell [driving_cell $pin]
        if {$cell ne "" && [info exists sending([get_full_name $cell])]} { lappend receivers $pin }
    }
    return $receivers
}

# The only paths between core_clk and pcie_clk are the doorbell FIFO's Gray
# pointers and the reset handshakes, each into a two-flop synchronizer. The
# clocks are asynchronous, so each crossing is bounded to one core_clk period
# to keep the pointer bits within one sample of each other, and its hold check
# is dropped because the clocks have no phase relation.
foreach {from_clock to_clock} {pcie_clk core_clk core_clk pcie_clk} {
    set first_stages [crossing_pins $from_clock $to_clock]
    set_max_delay 1176 -ignore_clock_latency -from [get_clocks $from_clock] -to $first_stages
    set_false_path -hold -from [get_clocks $from_clock] -to $first_stages
}

# core_rst_n and pcie_rst_n are asynchronous at the pin and enter two-flop
# synchronizers. They are timed from the edge of their own clock, their wires
# bounded to one core_clk period, and their hold checks dropped.
set_input_delay 0 {*}$core_outside [get_ports core_rst_n]
set_input_delay 0 {*}$pcie_outside [get_ports pcie_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n pcie_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n pcie_rst_n}]
