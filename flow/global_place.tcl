# Global placement

source flow/settings.tcl
set stage_input $flow_build/5_scan_swap.odb
source flow/load.tcl

# Take out synthesis buffers inside the block, so that repair buffers the
# placed wires. Buffers on port nets stay, since the scan outputs hang on them.
set inner_buffers {}
foreach cell [get_cells -filter "ref_name =~ BUF*"] {
    set on_port 0
    foreach pin [get_pins -of_objects $cell] {
        if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} { set on_port 1 }
    }
    if {!$on_port} { lappend inner_buffers $cell }
}
if {[llength $inner_buffers]} {
    remove_buffers {*}$inner_buffers
}

# Buffer every switching port. buffer_ports skips scan_en, which case
# analysis holds, so it gets its own buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$scan_enable getName]] -buffer_name scan_en_buffer

# Place for timing at both corners and for routing. Without the routability
# mode, the channels between the macros overflowed M2 and M4 at global route.
# The routability mode reads the router's capacity, so it gets the same layer
# adjustments as global routing.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
global_placement -timing_driven -routability_driven -density 0.60

write_db $flow_build/6_global_place.odb

# Report setup with placement parasitics
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
