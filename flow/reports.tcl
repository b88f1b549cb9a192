# Stage timing reports

# Worst slack at one corner, of one path group or of all
proc worst_slack {delay corner {group ""}} {
    set options [list -path_delay $delay -corner $corner -group_path_count 1]
    if {$group ne ""} { lappend options -path_group [list $group] }
    set worst ""
    foreach path [find_timing_paths {*}$options] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "none" : [format "%.1f" $worst]}]
}

# Group failing core_clk endpoints by start and end register, without bit
# indices, and report the worst path of each group in full
# Find a path's start or end, which is a port where the path enters or
# leaves the block
proc path_point {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] > 0} {
        return $pins
    }
    return [get_ports $name]
}

proc report_failing_groups {stage} {
    set reports $::flow_build/reports
    report_checks -path_delay max -corner slow -path_group core_clk -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0 -format summary > $reports/${stage}_setup_core_clk_failing.txt
    set handle [open $reports/${stage}_setup_core_clk_failing.txt]
    set failing 0
    while {[gets $handle line] >= 0} {
        if {[llength $line] != 5 || ![string is double [lindex $line 4]]} continue
        lassign $line start - end - slack
        set key {}
        foreach name [list $start $end] {
            regsub -all {\[[0-9]+\]} $name {[*]} name
            regsub {\$_[A-Z0-9_]+(/|$)} $name {\1} name
            lappend key $name
        }
        if {![info exists group_worst($key)]} {
            set group_worst($key) [list $slack $start $end]
            set group_count($key) 0
        }
        incr group_count($key)
        incr failing
    }
    close $handle
    set rows {}
    foreach key [array names group_worst] {
        lappend rows [list [lindex $group_worst($key) 0] $group_count($key) $key]
    }
    set rows [lsort -real -index 0 $rows]
    set groups [open $reports/${stage}_setup_groups.txt w]
    puts $groups "$failing core_clk endpoints fail setup at the slow corner, in [llength $rows] groups"
    puts $groups [format "%9s %9s  %s" "worst ps" endpoints "start -> end"]
    foreach row $rows {
        puts $groups [format "%9.1f %9d  %s -> %s" [lindex $row 0] [lindex $row 1] {*}[lindex $row 2]]
    }
    close $groups
    file delete $reports/${stage}_setup_group_paths.txt
    foreach row [lrange $rows 0 11] {
        lassign $group_worst([lindex $row 2]) slack start end
        report_checks -path_delay max -corner slow -from [path_point $start] -to [path_point $end] \
            -fields {fanout cap slew} -digits 1 >> $reports/${stage}_setup_group_paths.txt
    }
    return $failing
}

# Report setup at the slow corner and hold at the fast one, with the worst
# paths, the failing groups and a summary of cells and utilization
proc report_stage_timing {stage} {
    set reports $::flow_build/reports
    file mkdir $reports
    foreach clock {core_clk pcie_clk} {
        report_checks -path_delay max -corner slow -path_group $clock -group_path_count 200 -endpoint_path_count 1 \
            -format end > $reports/${stage}_setup_${clock}_endpoints.txt
        report_checks -path_delay max -corner slow -path_group $clock -group_path_count 10 -endpoint_path_count 1 \
            -fields {slew cap fanout input_pins} -digits 1 > $reports/${stage}_setup_${clock}_paths.txt
    }
    report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -digits 1 \
        > $reports/${stage}_hold_paths.txt
    set failing [report_failing_groups $stage]

    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set area 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        if {[$master isBlock]} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    set summary [open $reports/${stage}_summary.txt w]
    foreach handle [list stdout $summary] {
        puts $handle [format "$stage: %d standard cells, SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]
        puts $handle [format "$stage: utilization %.1f%% (cells, taps and macros over the core)" \
            [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]
        foreach clock {core_clk pcie_clk} {
            puts $handle "$stage: $clock worst setup slack [worst_slack max slow $clock] ps at the slow corner"
        }
        puts $handle "$stage: crossings and resets worst slack [worst_slack max slow {path delay}] ps"
        puts $handle [format "$stage: setup TNS %.1f ps at the slow corner, %d core_clk endpoints failing" \
            [sta::total_negative_slack -corner slow -max] $failing]
        puts $handle "$stage: worst hold slack [worst_slack min fast] ps at the fast corner"
        puts $handle "$stage: worst hold slack [worst_slack min slow] ps at the slow corner"
    }
    close $summary
}
