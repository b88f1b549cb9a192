# Scan stitch by placement

source flow/settings.tcl
set stage_input $flow_build/6_global_place.odb
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the scan flops by clock
foreach clock {core_clk pcie_clk} {
    set flops($clock) {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops($clock) $inst
            set clock_of($inst) $clock
        }
    }
}
set scan_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_count
        if {![info exists clock_of($inst)]} { error "scan_stitch: [$inst getName] is clocked by neither core_clk nor pcie_clk" }
    }
}
puts "scan_stitch: [llength $flops(core_clk)] flops on core_clk, [llength $flops(pcie_clk)] on pcie_clk"

# Trace a net back through buffers and inverters to its driving instance or port
proc driver_of {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? [lindex $ports 0] : ""}]
        }
        set inst [$driver getInst]
        set lib_cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        if {$lib_cell eq "NULL" || !([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
            return $inst
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
}

# Mark each synchronizer's first stage: its D comes from the other clock's
# flops or from an asynchronous reset port
set first_stages {}
foreach clock {core_clk pcie_clk} {
    foreach inst $flops($clock) {
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL"} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        if {[$driver getObjectType] eq "dbBTerm"} {
            if {[$driver getName] in {core_rst_n pcie_rst_n}} { lappend first_stages $inst }
        } elseif {[info exists clock_of($driver)] && $clock_of($driver) ne $clock} {
            lappend first_stages $inst
        }
    }
}
puts "scan_stitch: [llength $first_stages] synchronizer first stages"

# Centre of an instance in microns
proc centre {inst} {
    set box [$inst getBBox]
    global dbu
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Split one clock's flops into horizontal strips of equal count. Each chain
# runs west along the lower half of its strip and back east along the upper
# half, so that both its ends lie near the scan pins on the east edge.
proc order_chains {insts count} {
    set by_y {}
    foreach inst $insts { lappend by_y [list {*}[centre $inst] $inst] }
    set by_y [lsort -real -index 1 [lsort -real -index 0 $by_y]]
    set total [llength $by_y]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set size [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
        set strip [lrange $by_y $start [expr {$start + $size - 1}]]
        set half [expr {$size / 2}]
        set outbound [lsort -real -decreasing -index 0 [lrange $strip 0 [expr {$half - 1}]]]
        set inbound [lsort -real -increasing -index 0 [lrange $strip $half end]]
        set order {}
        foreach item [concat $outbound $inbound] { lappend order [lindex $item 2] }
        lappend chains $order
        incr start $size
    }
    return $chains
}
set chains [order_chains $flops(core_clk) $core_chains]
lappend chains {*}[order_chains $flops(pcie_clk) $pcie_chains]

# Net on an output pin, made if the pin drives nothing
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Place a new cell beside a port's pin
proc place_beside_port {inst bterm} {
    global dbu
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {[$core xMax] - [[$inst getMaster] getWidth] - round(3.0 * $dbu)}]
    set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - 540))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Remove a net that nothing reads, with the tie or buffer that drives it
proc remove_if_unloaded {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    if {[llength [$net getBTerms]]} return
    set inputs {}
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        set name [[$driver getMaster] getName]
        set lib_cell [sta::find_liberty_cell $name]
        if {![string match TIE* $name] && !($lib_cell ne "NULL" && [$lib_cell is_buffer])} {
            error "scan_stitch: [$net getName] is driven by [$driver getName], not by a tie"
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs { remove_if_unloaded $input }
}

set report [open $flow_build/reports/scan_chains.txt w]
set listing [open $flow_build/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s  %-10s %-26s %s" chain clock length output first last]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    set clock [expr {$chain < $core_chains ? "core_clk" : "pcie_clk"}]
    if {[llength $order] < 2} { error "scan_stitch: chain $chain has [llength $order] flops" }

    # Keep synchronizer first stages off the chain's end
    if {[lindex $order end] in $first_stages} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            if {[lindex $order $index] ni $first_stages} break
        }
        if {$index < 0} { error "scan_stitch: chain $chain holds only synchronizer first stages" }
        set moved [lindex $order $index]
        set order [concat [lreplace $order $index $index] [list $moved]]
    }

    # Buffer scan_in into the first flop
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $in_net
    }
    if {[llength [$in_net getITerms]]} { error "scan_stitch: scan_in\[$chain\] already drives [llength [$in_net getITerms]] pins" }
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
    [$in_buffer findITerm Y] connect $previous
    place_beside_port $in_buffer $scan_in

    # Chain each QN into the next SI
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        puts $listing "$chain [$inst getName]"
    }

    # Free scan_out from its tied driver
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        remove_if_unloaded $old_net
    }
    set out_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
    $scan_out connect $out_net

    # Drive scan_out from the last flop. Each SDFH inverts on the way through
    # (QN), so a chain of odd length ends in an inverter to keep scan_out equal
    # to scan_in delayed by the chain length.
    set inverting [expr {[llength $order] % 2}]
    set end_master [expr {$inverting ? $inverter_master : $buffer_master}]
    set end_cell [odb::dbInst_create $block $end_master "scan_out_driver_$chain"]
    [$end_cell findITerm A] connect $previous
    [$end_cell findITerm Y] connect $out_net
    place_beside_port $end_cell $scan_out

    puts $report [format "%-6d %-9s %6d  %-10s %-26s %s" $chain $clock [llength $order] \
        [expr {$inverting ? "inverter" : "buffer"}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Check balance of the core_clk chains
set lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} { lappend lengths [llength [lindex $chains $chain]] }
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts $report [format "core_clk chains %d to %d flops, spread %.2f%%" $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
close $report
close $listing
if {($longest - $shortest) > $chain_balance * $longest} { error "scan_stitch: chains out of balance" }

global_connect
puts "scan_stitch: [llength $chains] chains stitched through $scan_count flops"

write_db $flow_build/7_scan_stitch.odb
