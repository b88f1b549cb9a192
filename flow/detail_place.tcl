# Repair and detailed placement

source flow/settings.tcl
set stage_input $flow_build/7_scan_stitch.odb
source flow/load.tcl
source flow/reports.tcl

# Split loads into groups of at most size, halving along x and y in turn
proc partition {items size {axis 0}} {
    if {[llength $items] <= $size} { return [list $items] }
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    set other [expr {1 - $axis}]
    return [concat [partition [lrange $sorted 0 [expr {$half - 1}]] $size $other] \
        [partition [lrange $sorted $half end] $size $other]]
}

# Build a buffer tree on scan_en. Repair leaves a net under case analysis
# alone, and a fanout limit on the whole design costs the data paths
# 170 ps, so the tree is built here, level by level from the leaves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm scan_en] getNet]
set first [lindex [$port_net getITerms] 0]
set scan_enable [[[$first getInst] findITerm Y] getNet]
set level 0
while {[llength [$scan_enable getITerms]] > 25} {
    set items {}
    foreach pin [get_pins -of_objects [get_nets [$scan_enable getName]] -filter "direction == input"] {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        lappend items [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $pin]
    }
    incr level
    set groups [partition $items 24]
    set index 0
    foreach group $groups {
        set x 0.0
        set y 0.0
        set pins {}
        foreach item $group {
            set x [expr {$x + [lindex $item 0]}]
            set y [expr {$y + [lindex $item 1]}]
            lappend pins [lindex $item 2]
        }
        set count [llength $group]
        insert_buffer -net [get_nets [$scan_enable getName]] -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L \
            -location [list [expr {$x / $count}] [expr {$y / $count}]] \
            -buffer_name scan_en_buffer_${level}_$index -net_name scan_en_net_${level}_$index
        incr index
    }
    puts "detail_place: scan_en tree level $level, [llength $items] loads in [llength $groups] groups"
}

# Repair slew, capacitance, fanout and long wires at both corners
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $flow_build/8_placed.odb

# Report setup at the slow corner and hold at the fast one, with ideal clocks
estimate_parasitics -placement
report_stage_timing place
