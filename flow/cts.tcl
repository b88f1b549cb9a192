# Clock tree and repair

source flow/settings.tcl
set stage_input $flow_build/8_placed.odb
source flow/load.tcl
source flow/reports.tcl

set block [ord::get_db_block]

# Time clock wires on M5, which the tree uses, instead of the platform's
# average layer, which reads 51 ohm/um against M5's 19
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the clock nets. The tree builder would put
# them on a tree of their own that arrives well before the flops' tree, so
# they are hung on the flops' leaf nets once the tree stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net_name [[$iterm getNet] getName]
        if {$net_name ni {core_clk pcie_clk}} {
            error "cts: [$inst getName] [[$iterm getMTerm] getName] is on $net_name, not on a clock port's net"
        }
        lappend macro_clock_pins [list $iterm $net_name]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the clock nets"

# Build both trees
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets

# Give each macro clock pin a leaf buffer of its own beside the pin, driven
# from the net that drives the leaf buffer of the nearest flop of its clock
# that the tree reaches through buffers alone. Hung on that flop's leaf net
# directly, the pin's long wire slowed the whole leaf past the clock slew
# limit.
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc on_buffers_only {net clock} {
    while {1} {
        if {[$net getName] eq $clock} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
}
foreach clock {core_clk pcie_clk} {
    set leaves($clock) {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        set net [$iterm getNet]
        if {![info exists ungated([$net getName])]} {
            set ungated([$net getName]) [on_buffers_only $net $clock]
        }
        if {!$ungated([$net getName])} continue
        lappend leaves($clock) [list {*}[centre [[$iterm getInst] getBBox]] $net]
    }
    puts "cts: [llength $leaves($clock)] $clock flops on tree buffers"
}
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach entry $macro_clock_pins {
    lassign $entry iterm clock
    lassign [centre [$iterm getBBox]] x y
    set best ""
    foreach leaf $leaves($clock) {
        lassign $leaf leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set best_net $net
        }
    }
    if {$best eq ""} { error "cts: no $clock leaf for [[$iterm getInst] getName]" }

    # Place the new buffer just outside the macro, level with its clock pin
    set leaf_driver [[$best_net getFirstOutput] getInst]
    set parent_net [[$leaf_driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
    set leaf_net [odb::dbNet_create $block clknet_macro_$index]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    set macro_box [[$iterm getInst] getBBox]
    if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
        set buffer_x [expr {[$macro_box xMin] - [[$buffer getMaster] getWidth]}]
    } else {
        set buffer_x [$macro_box xMax]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s %s on %s, beside %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$leaf_net getName] [$leaf_driver getName]]
    incr index
}

# Split every leaf net whose flops spread over more than 30 um, across its
# longer side at the median, and drive the far half from a copy of the leaf
# buffer on the same parent net. The tree builder overruns its cluster
# diameter, and in the lanes' gated trees the router takes long detours, so
# wide leaves reached 120 ps of clock slew when routed.
proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] getType] ne "CORE"} { return {} }
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { return {} }
        lappend sinks [list {*}[centre [$iterm getBBox]] $iterm]
    }
    return $sinks
}
set dbu [$block getDbUnitsPerMicron]
set split_limit [expr {30 * $dbu}]
set splits 0
set queue {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lappend queue $net
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks [leaf_sinks $net]
    if {[llength $sinks] < 4} continue
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $split_limit} continue

    # Move the far half of the sinks to a new buffer at their centre
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set leaf_buffer [[$net getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_split_$splits]
    set new_net [odb::dbNet_create $block clknet_split_$splits]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $new_net
    set sum_x 0
    set sum_y 0
    foreach sink [lrange $sorted $half end] {
        lassign $sink x y iterm
        $iterm disconnect
        $iterm connect $new_net
        incr sum_x $x
        incr sum_y $y
    }
    set count [expr {[llength $sorted] - $half}]
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED

    # Move the old buffer to the centre of the sinks it keeps
    set sum_x 0
    set sum_y 0
    foreach sink [lrange $sorted 0 $half-1] {
        incr sum_x [lindex $sink 0]
        incr sum_y [lindex $sink 1]
    }
    $leaf_buffer setLocation [expr {$sum_x / $half}] [expr {$sum_y / $half}]
    incr splits
    lappend queue $net $new_net
}
puts "cts: $splits leaf nets split"

# Order each scan chain by leaf net. The chain keeps its flops and its last,
# but flops that share a leaf net now follow each other, so
# that few shift paths cross between leaves whose arrivals differ by up to
# 45 ps at the fast corner. Each such crossing needs hold buffers.
set listing [open $flow_build/scan_chains.txt w]
proc next_scan_flop {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend ::repair_buffers $inst
            lappend found {*}[next_scan_flop [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}
set ::repair_buffers {}
for {set chain 0} {$chain < $core_chains + $pcie_chains} {incr chain} {
    set chain_in [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
    set net $chain_in
    set order {}
    while {1} {
        set next [next_scan_flop $net]
        if {[llength $next] > 1} { error "cts: [$net getName] reaches [llength $next] scan inputs" }
        if {![llength $next]} break
        lappend order $next
        set net [[$next findITerm QN] getNet]
    }
    if {[llength $order] < 2} { error "cts: scan chain $chain has [llength $order] flops" }
    set index 0
    foreach inst [lrange $order 0 end-1] {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        lappend members($leaf) [list $index $inst]
        incr index
    }
    # Visit the leaf groups nearest first, from the chain's scan input, and
    # the flops of each group nearest first. Ordered by their mean place in
    # the placed chain instead, consecutive groups often lay far apart: the
    # shift wires between groups grew the signals' horizontal wire length by
    # 52,700 um and brought 120,000 um of repair repeaters, and the global
    # route's first pass overflowed 26,490 gcells with the tree against 1,173
    # at placement (Fixed outline).
    set here [[$block findInst scan_in_buffer_$chain] getLocation]
    set left {}
    foreach leaf [lsort [array names members]] {
        set centre_x 0
        set centre_y 0
        foreach member $members($leaf) {
            lassign [[lindex $member 1] getLocation] x y
            incr centre_x $x
            incr centre_y $y
        }
        set count [llength $members($leaf)]
        dict set left $leaf [list [expr {$centre_x / $count}] [expr {$centre_y / $count}]]
    }
    set new_order {}
    while {[dict size $left]} {
        lassign $here here_x here_y
        set best ""
        set best_distance 0
        dict for {leaf centre} $left {
            set distance [expr {abs([lindex $centre 0] - $here_x) + abs([lindex $centre 1] - $here_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        dict unset left $best
        set flops {}
        foreach member $members($best) { lappend flops [lindex $member 1] }
        while {[llength $flops]} {
            lassign $here here_x here_y
            set best_index 0
            set best_distance -1
            set index 0
            foreach inst $flops {
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best_index $index
                    set best_distance $distance
                }
                incr index
            }
            set inst [lindex $flops $best_index]
            lappend new_order $inst
            set here [$inst getLocation]
            set flops [lreplace $flops $best_index $best_index]
        }
    }
    lappend new_order [lindex $order end]
    array unset members
    foreach inst $new_order { [$inst findITerm SI] disconnect }
    set previous $chain_in
    foreach inst $new_order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set crossings 0
    for {set i 1} {$i < [llength $new_order]} {incr i} {
        if {[[[[lindex $new_order $i] findITerm CLK] getNet] getName] ne [[[[lindex $new_order $i-1] findITerm CLK] getNet] getName]} {
            incr crossings
        }
    }
    set hops {}
    foreach sequence [list $order $new_order] {
        set length 0
        for {set i 1} {$i < [llength $sequence]} {incr i} {
            lassign [[lindex $sequence $i-1] getLocation] x0 y0
            lassign [[lindex $sequence $i] getLocation] x1 y1
            incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        lappend hops [expr {$length / double([$block getDbUnitsPerMicron])}]
    }
    puts [format "cts: scan chain %d of %d flops now crosses leaf nets %d times; flop to flop %.0f um, %.0f um before" \
        $chain [llength $new_order] $crossings [lindex $hops 1] [lindex $hops 0]]
    foreach inst $new_order { puts $listing "$chain [$inst getName]" }
}
close $listing

# Remove repair buffers that only drove scan inputs, which now hang on the
# flops' outputs directly
set removed 0
foreach inst [lreverse $::repair_buffers] {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    if {$output ne "NULL" && [llength [$output getBTerms]]} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
}
puts "cts: $removed buffers on scan paths removed"

# Legalize the tree buffers
detailed_placement

# Count port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/kingklip_rxq_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing cts_before_repair

# Repair setup and hold at both corners. Hold keeps 10 ps in hand, since the
# block's hold inside a top reads a few ps worse than alone.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $flow_build/9_cts.odb

estimate_parasitics -placement
report_stage_timing cts
report_clock_skew -setup -digits 1 > $flow_build/reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $flow_build/reports/cts_skew.txt
