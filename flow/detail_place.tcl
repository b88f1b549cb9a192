# Repair and detailed placement

source flow/settings.tcl
set stage_input $flow_build/7_scan_stitch.odb
source flow/load.tcl
source flow/reports.tcl

# Split loads into groups of at most size loads and at most max_span um
# across, halving along x and y in turn
proc partition {items size max_span {axis 0}} {
    if {[llength $items] <= 1 || ([llength $items] <= $size && [span $items] <= $max_span)} {
        return [list $items]
    }
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    set other [expr {1 - $axis}]
    return [concat [partition [lrange $sorted 0 [expr {$half - 1}]] $size $max_span $other] \
        [partition [lrange $sorted $half end] $size $max_span $other]]
}

# Build a buffer tree on scan_en. Repair leaves a net under case analysis
# alone, and a fanout limit on the whole design costs the data paths
# 170 ps, so the tree is built here, level by level from the leaves. Every
# net of the tree holds at most 24 loads within 50 um; where the loads of a
# level lie so far apart that those groups would not halve the level's
# loads, the level pairs them instead, and a group wider than 50 um gets a
# BUFx12f. A BUFx4
# driving four buffers across the die read 0.91 ns of slew at SS after
# routing (Corrected grid, routed), and with groups bounded by count alone a
# BUFx12f driving 16 buffers over a quarter of the die read 0.32 to 0.44 ns
# on 443 um of routed wire (Margin, twenty iterations and the Vt ECO).
# scan_en is a constant under case analysis in both modes, so the tree's
# depth costs no timing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm scan_en] getNet]
set first [lindex [$port_net getITerms] 0]
set scan_enable [[[$first getInst] findITerm Y] getNet]

proc load_items {net_name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set items {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        lappend items [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $pin]
    }
    return $items
}

proc span {items} {
    set xs [lsort -real [lmap item $items {lindex $item 0}]]
    set ys [lsort -real [lmap item $items {lindex $item 1}]]
    return [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
}

set tree_max_loads 24
set tree_max_span 50.0
set level 0
while {1} {
    set items [load_items [$scan_enable getName]]
    if {[llength $items] <= 1} { break }
    set groups [partition $items $tree_max_loads $tree_max_span]
    if {2 * [llength $groups] > [llength $items]} {
        set groups [partition $items 2 1e9]
    }
    incr level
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
        set cell BUFx4_ASAP7_75t_L
        if {[span $group] > $tree_max_span} { set cell BUFx12f_ASAP7_75t_L }
        insert_buffer -net [get_nets [$scan_enable getName]] -load_pins $pins -buffer_cell $cell \
            -location [list [expr {$x / $count}] [expr {$y / $count}]] \
            -buffer_name scan_en_buffer_${level}_$index -net_name scan_en_net_${level}_$index
        incr index
    }
    puts "detail_place: scan_en tree level $level, [llength $items] loads in [llength $groups] groups"
}

# The port's input buffer sits at the east edge: put repeaters on the way
# to the top of the tree, at most 100 um apart, and drive it with a BUFx12f
set driver [$first getInst]
set repeater 0
while {1} {
    set items [load_items [$scan_enable getName]]
    if {[llength $items] != 1} { error "detail_place: scan_en top net has [llength $items] loads" }
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lassign [lindex $items 0] load_x load_y pin
    set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    if {$distance <= 100.0} { break }
    set steps [expr {int(ceil($distance / 100.0))}]
    set x [expr {$load_x + ($driver_x - $load_x) / $steps}]
    set y [expr {$load_y + ($driver_y - $load_y) / $steps}]
    insert_buffer -net [get_nets [$scan_enable getName]] -load_pins [list $pin] -buffer_cell BUFx12f_ASAP7_75t_L \
        -location [list $x $y] -buffer_name scan_en_repeater_$repeater -net_name scan_en_net_repeater_$repeater
    puts "detail_place: scan_en repeater $repeater at ([format %.1f $x], [format %.1f $y]), [format %.1f $distance] um from the input buffer to the tree"
    incr repeater
}
replace_cell [$driver getName] BUFx12f_ASAP7_75t_L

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
