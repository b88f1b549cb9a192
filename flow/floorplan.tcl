# Floorplan

source flow/settings.tcl
set stage_input $flow_build/1_synth.v
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Sum cell and macro area, with each flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} [$master getName] -> drive flavour]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Take the outline fixed at RTL freeze, or size the core at the target
# utilization and aspect ratio when none is fixed, on the row grid
if {[llength $core_outline] == 2} {
    lassign $core_outline core_width core_height
    if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
        abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
        error "floorplan: core outline $core_width x $core_height um is off the site and row grid"
    }
} else {
    set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
    set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
    set core_width [expr {ceil($core_height * $aspect_ratio / $site_width) * $site_width}]
}
if {($cell_area + $macro_area) / ($core_width * $core_height) > $max_utilization} {
    error [format "floorplan: utilization %.1f%% in a core of %.2f x %.2f um is above the %.0f%% maximum" \
        [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $core_width $core_height \
        [expr {100 * $max_utilization}]]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Find each macro by master and name
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: $master /$pattern/ matches [llength $found] instances"
    }
    return [lindex $found 0]
}

set macro_width 0.0
set placed {}
foreach entry $macro_row {
    lassign $entry kind role
    if {$kind eq "macro"} {
        set inst [find_macro [lindex $entry 2] [lindex $entry 3]]
        set macro_inst($role) $inst
        set macro_width [expr {$macro_width + [[$inst getMaster] getWidth] / double($dbu)}]
        lappend placed [$inst getName]
    }
}
foreach entry $macro_stacked {
    lassign $entry role master pattern
    set macro_inst($role) [find_macro $master $pattern]
    lappend placed [$macro_inst($role) getName]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
        error "floorplan: macro [$inst getName] has no place in the row"
    }
}

# Check that the band above the row leaves room for tapped rows, with a
# stacked macro on top of its base
set row_top [expr {$core_height - $band_min_height - $macro_halo}]
foreach entry $macro_stacked {
    lassign $entry role master pattern side base
    set stacked_height($base) [expr {([[$macro_inst($role) getMaster] getHeight] + [[$macro_inst($base) getMaster] getHeight]) / double($dbu) + $macro_stack_gap}]
}
foreach role [array names macro_inst] {
    set height [expr {[[$macro_inst($role) getMaster] getHeight] / double($dbu)}]
    if {[info exists stacked_height($role)]} { set height $stacked_height($role) }
    if {$height > $row_top} {
        error "floorplan: $role is $height um tall, the band above it would be under $band_min_height um"
    }
}

# Share the free width among the channels. A channel without a share is two
# halos and one site wide and holds no rows. A channel with a share holds
# rows, so it is at least two halos, one strap pitch and one strap width wide,
# which puts a VDD and a VSS strap across its rails; a channel whose share
# would be narrower gets that width, and the others share the rest.
set minimum_channel [expr {ceil(2 * $macro_halo / $site_width + 1) * $site_width}]
set row_channel [expr {ceil((2 * $macro_halo + $strap_pitch + $strap_width) / $site_width) * $site_width}]
set minimum_count 0
foreach entry $macro_row {
    if {[lindex $entry 0] eq "channel" && [lindex $entry 2] == 0} { incr minimum_count }
}
set free_width [expr {$core_width - $macro_width - $minimum_count * $minimum_channel}]
if {$free_width <= 0} {
    error "floorplan: the macro row is wider than the core"
}
set narrow {}
while 1 {
    set shared_width [expr {$free_width - [llength $narrow] * $row_channel}]
    set shared_weight 0.0
    foreach entry $macro_row {
        lassign $entry kind role weight
        if {$kind eq "channel" && $weight > 0 && $role ni $narrow} {
            set shared_weight [expr {$shared_weight + $weight}]
        }
    }
    set added 0
    foreach entry $macro_row {
        lassign $entry kind role weight
        if {$kind eq "channel" && $weight > 0 && $role ni $narrow && $shared_width * $weight / $shared_weight < $row_channel} {
            lappend narrow $role
            set added 1
        }
    }
    if {!$added} break
}
if {$shared_width <= 0} {
    error "floorplan: the channels with rows need more than the free width"
}

# Place the row from west to east, flush with the core's south edge
set x $core_margin
set y $core_margin
set report [open $flow_build/reports/floorplan.txt w]
foreach entry $macro_row {
    lassign $entry kind role
    if {$kind eq "channel"} {
        set weight [lindex $entry 2]
        if {$weight == 0} {
            set width $minimum_channel
        } elseif {$role in $narrow} {
            set width $row_channel
        } else {
            set width [expr {floor($shared_width * $weight / $shared_weight / $site_width) * $site_width}]
        }
        set region($role) [list $x [expr {$x + $width}]]
        puts $report [format "channel %-20s x %8.3f to %8.3f  width %7.3f" $role $x [expr {$x + $width}] $width]
        set x [expr {$x + $width}]
        continue
    }
    set inst $macro_inst($role)
    set side [lindex $entry 4]
    set orient [expr {$side eq "east" ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    set region($role) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    puts $report [format "macro   %-20s x %8.3f to %8.3f  %s, pins face %s, %s" $role {*}$region($role) $orient $side [$inst getName]]
    set x [expr {[$box xMax] / double($dbu)}]
}
foreach entry $macro_stacked {
    lassign $entry role master pattern side base
    set inst $macro_inst($role)
    set orient [expr {$side eq "east" ? "MY" : "R0"}]
    set below [$macro_inst($base) getBBox]
    set stack_y [expr {[$below yMax] / double($dbu) + $macro_stack_gap}]
    place_macro -macro_name [$inst getName] -location [list [expr {[$below xMin] / double($dbu)}] $stack_y] -orientation $orient
    set region($role) $region($base)
    puts $report [format "macro   %-20s x %8.3f to %8.3f  %s, pins face %s, on %s, %s" $role {*}$region($role) $orient $side $base [$inst getName]]
}
set east_end [expr {$core_margin + $core_width}]
if {$x > $east_end + 1e-6} {
    error "floorplan: the row ends at $x, past the core edge at $east_end"
}

# Check each macro's final place and orientation
foreach role [array names macro_inst] {
    set inst $macro_inst($role)
    set box [$inst getBBox]
    if {[$box xMax] > [expr {round($east_end * $dbu)}] || [$box yMin] < [expr {round($core_margin * $dbu)}]} {
        error "floorplan: $role lies outside the core"
    }
}

# Place a group of pins in order along part of one edge
proc place_pin_range {pins side from to} {
    global die_width die_height
    set count [llength $pins]
    if {$count == 0} { error "floorplan: no pins for the $side edge from $from to $to" }
    set step [expr {($to - $from) / $count}]
    set layer [expr {$side in {north south} ? "M5" : "M4"}]
    set size [expr {$side in {north south} ? {0.024 0.192} : {0.192 0.024}}]
    set index 0
    foreach pin $pins {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $side {
            north { set location [list $along $die_height] }
            south { set location [list $along 0] }
            west { set location [list 0 $along] }
            east { set location [list $die_width $along] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# List a port's bits from low to high, or the port itself
proc bits {name {low ""} {high ""}} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            lappend found [list -1 $port]
        } elseif {[regexp {^(.*)\[(\d+)\]$} $port -> base bit] && $base eq $name} {
            if {$low eq "" || ($bit >= $low && $bit <= $high)} { lappend found [list $bit $port] }
        }
    }
    if {![llength $found]} { error "floorplan: no port $name $low $high" }
    set names {}
    foreach item [lsort -integer -index 0 $found] { lappend names [lindex $item 1] }
    return $names
}

# South edge: parser and response streams below the classifier, clock and reset at the middle
place_pin_range [concat [bits meta_valid] [bits meta_ready] [bits meta_data] [bits rsp_valid] [bits rsp_ready] [bits rsp_data]] \
    south {*}$region(classifier)
set middle [expr {$die_width / 2}]
place_pin_range [concat [bits core_rst_n] [bits core_clk]] south [expr {$middle - 0.5}] [expr {$middle + 0.5}]

# North edge: fetch requests over the ring manager
place_pin_range [concat [bits host_fetch_req_valid] [bits host_fetch_req_addr] [bits host_fetch_req_tag] [bits host_fetch_req_credit]] \
    north [lindex $region(ring_pointers) 0] [lindex $region(ring_manager) 1]

# North edge: each quarter of the fetch response line over its lane's macro
for {set lane 0} {$lane < 4} {incr lane} {
    place_pin_range [bits host_fetch_rsp_data [expr {128 * $lane}] [expr {128 * $lane + 127}]] north {*}$region(descriptor$lane)
}

# North edge: fetch response tag and commands over the descriptor control
place_pin_range [concat [bits host_fetch_rsp_valid] [bits host_fetch_rsp_tag] [bits host_cmd_valid] [bits host_cmd_data] [bits host_cmd_credit]] \
    north {*}$region(descriptor_control)

# North edge: acknowledgements and write-back lines over the write-back engine
place_pin_range [concat [bits host_ack_valid] [bits host_ack_tag] [bits host_wb_valid] [bits host_wb_addr] [bits host_wb_mask] \
    [bits host_wb_data] [bits host_wb_credit]] north [lindex $region(writeback) 0] $east_end

# West edge: doorbells beside the doorbell FIFO, clock and reset in the middle of the group
set doorbell_pins [concat [bits db_valid] [bits db_ready] [bits db_data 0 22] [bits pcie_clk] [bits pcie_rst_n] [bits db_data 23 45]]
place_pin_range $doorbell_pins west [expr {$core_margin + 1}] [expr {$core_margin + 1 + 0.36 * [llength $doorbell_pins]}]

# East edge: scan pins, each chain's pair together from south to north
set scan_pins [bits scan_en]
for {set chain 0} {$chain < 16} {incr chain} { lappend scan_pins {*}[bits scan_in $chain $chain] {*}[bits scan_out $chain $chain] }
place_pin_range $scan_pins east [expr {$core_margin + 1}] [expr {$core_margin + $core_height - 1}]

# Check that every port has a pin
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no pin"
    }
}

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts $report [format "core %.3f x %.3f um, aspect %.3f, utilization %.1f%% (cells at scan size and macros)" \
    $core_width $core_height [expr {$core_width / $core_height}] [expr {100 * $utilization}]]
close $report
puts [format "floorplan: utilization %.1f%%, band above the row %.2f um" [expr {100 * $utilization}] \
    [expr {$core_height - 84.0}]]

# Give each tied input its own tie cell. Synthesis ties every constant input
# to one cell, and one TIELOx1 net held 296 macro inputs across the die at a
# slew of 6 ns.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

write_db $flow_build/2_floorplan.odb
