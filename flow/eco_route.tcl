# Routed ECO: slew and hold buffers

source flow/settings.tcl
set ::clock_tree_built 1
set stage_input $flow_build/12_eco.odb
source flow/load.tcl
source flow/reports.tcl
source flow/extract.tcl

set block [ord::get_db_block]
set reports $flow_build/reports
file mkdir $reports
set start [clock seconds]

# Rounds. A round that leaves router violations on the touched nets lists
# the other signal nets in and beside those violations and exits with
# status 3. The make stage then runs this script again on the ECO's
# database, and that round unroutes the listed nets as well, so that the
# router may move them. The last round stops with an error instead.
set round [expr {[info exists ::env(ECO_ROUTE_ROUND)] ? $::env(ECO_ROUTE_ROUND) : 1}]
set last_round 3
set neighbour_list $reports/eco_route_neighbour_nets.txt
set neighbours {}
if {$round == 1} {
    file delete -force $neighbour_list
} else {
    if {![file exists $neighbour_list]} {
        error "eco_route: round $round has no list of nets from round [expr {$round - 1}]"
    }
    set handle [open $neighbour_list]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend neighbours $line
    }
    close $handle
}
puts "eco_route: round $round of at most $last_round, [llength $neighbours] nets beside earlier violations to reroute"

# Give elapsed minutes
proc minutes {} {
    return [format "%.1f min" [expr {([clock seconds] - $::start) / 60.0}]]
}

# List pins over slew limit
proc slew_violators {corner label} {
    set listing $::flow_build/reports/eco_route_${label}_slew_$corner.txt
    sta::redirect_file_begin $listing
    report_check_types -max_slew -corner $corner -violators
    sta::redirect_file_end
    set pins {}
    set handle [open $listing]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin limit slew]} {
            dict set pins $pin [list $limit $slew]
        } elseif {[string match *VIOLATED* $line]} {
            error "eco_route: unparsed slew check line: $line"
        }
    }
    close $handle
    puts "eco_route: $label: [dict size $pins] pins over the slew limit at the $corner corner"
    return $pins
}

# Report slew, hold and setup
proc report_figures {label} {
    set figures {}
    foreach corner {slow fast} {
        dict set figures $corner [slew_violators $corner $label]
    }
    dict set figures hold_fast [worst_slack min fast]
    dict set figures hold_slow [worst_slack min slow]
    dict set figures setup [worst_slack max slow]
    puts "eco_route: $label: worst hold slack [dict get $figures hold_fast] ps at the fast corner,\
        [dict get $figures hold_slow] ps at the slow corner"
    puts "eco_route: $label: worst setup slack [dict get $figures setup] ps at the slow corner"
    return $figures
}

# Sign each routed net's wire
proc wire_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        dict set signatures [$net getName] [list [$wire length] [$wire count]]
    }
    return $signatures
}

# Locate a pin
proc pin_location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list $x $y]
}

# Give a net's database name
proc db_net_name {net} {
    return [[sta::sta_to_db_net $net] getName]
}

# Read the router's violation report: a record for each violation, with
# its type, sources, layer and box in microns. A line of another form is
# an error.
proc read_violations {report} {
    if {![file exists $report]} {
        error "eco_route: no violation report $report"
    }
    set records {}
    set record {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
            if {$record ne {}} {
                lappend records $record
            }
            set record [dict create type [string trim $type] sources {} layer {} box {}]
        } elseif {$record ne {} && [regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            dict set record sources [string trim $sources]
        } elseif {$record ne {} && [regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                       $line -> x0 y0 x1 y1 layer]} {
            dict set record layer $layer
            dict set record box [list $x0 $y0 $x1 $y1]
        } else {
            close $handle
            error "eco_route: unparsed line in $report: $line"
        }
    }
    close $handle
    if {$record ne {}} {
        lappend records $record
    }
    foreach record $records {
        if {[dict get $record layer] eq ""} {
            error "eco_route: a violation in $report has no box: $record"
        }
    }
    return $records
}

# Give a violation's net and instance names, without their kind
proc violation_names {record} {
    set names {}
    foreach source [split [dict get $record sources] " "] {
        if {$source eq ""} continue
        regsub {^[a-z]+:} $source {} name
        lappend names $name
    }
    return $names
}

# Keep the violations on given nets and instances
proc violations_on {records names} {
    set kept {}
    foreach record $records {
        foreach name [violation_names $record] {
            if {[dict exists $names $name]} {
                lappend kept $record
                break
            }
        }
    }
    return $kept
}

# Print violations, one a line
proc print_violations {label records} {
    foreach record $records {
        lassign [dict get $record box] x0 y0 x1 y1
        puts "eco_route: $label: [dict get $record type] on [dict get $record layer]\
            at ($x0, $y0) - ($x1, $y1) um, sources [dict get $record sources]"
    }
}

# Collect nearby wire shapes
proc routing_shapes {block regions layers skip} {
    set shapes {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set name [$net getName]
        set type [$net getSigType]
        if {[dict exists $skip $name]} continue
        if {$type eq "SIGNAL" && [$net getTermCount] > $::large_net_pins} {
            set type LARGE
        }
        if {[$net isSpecial]} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    if {![overlaps_any $bounds $regions]} continue
                    if {[$box isVia]} {
                        set via [$box getTechVia]
                        if {$via eq "NULL"} {
                            set via [$box getBlockVia]
                        }
                        set layer via_[[$via getBottomLayer] getName]
                    } else {
                        set layer [[$box getTechLayer] getName]
                    }
                    lappend shapes [list $layer {*}$bounds $name $type]
                }
            }
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        # Skip nets far away
        set terms [$net getTermBBox]
        set reach [list [expr {[$terms xMin] - 5000}] [expr {[$terms yMin] - 5000}] \
            [expr {[$terms xMax] + 5000}] [expr {[$terms yMax] + 5000}]]
        if {![overlaps_any $reach $regions]} continue
        $decoder begin $wire
        set previous ""
        while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
                || $op == $::odb::dbWireDecoder_SHORT} {
                set previous ""
                continue
            }
            if {$op != $::odb::dbWireDecoder_POINT && $op != $::odb::dbWireDecoder_POINT_EXT} continue
            lassign [$decoder getPoint] x y
            if {$previous eq ""} {
                set previous [list $x $y]
            }
            lassign $previous previous_x previous_y
            set previous [list $x $y]
            set layer [[$decoder getLayer] getName]
            if {[lsearch -exact $layers $layer] < 0} continue
            set bounds [list [expr {min($x, $previous_x)}] [expr {min($y, $previous_y)}] \
                [expr {max($x, $previous_x)}] [expr {max($y, $previous_y)}]]
            if {[overlaps_any $bounds $regions]} {
                lappend shapes [list $layer {*}$bounds $name $type]
            }
        }
    }
    return $shapes
}

# List the other routed signal nets in the given violations and those with
# a wire within 300 nm of one, leaving out clock and power nets and the
# given nets
proc neighbour_nets {block records ours} {
    set units [$block getDbUnitsPerMicron]
    set reach [expr {round(0.3 * $units)}]
    set names {}
    set regions {}
    foreach record $records {
        foreach name [violation_names $record] {
            if {[dict exists $ours $name]} continue
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"
                || [$net getSigType] in {CLOCK POWER GROUND}} continue
            dict set names $name 1
        }
        lassign [dict get $record box] x0 y0 x1 y1
        lappend regions [list [expr {round($x0 * $units) - $reach}] [expr {round($y0 * $units) - $reach}] \
            [expr {round($x1 * $units) + $reach}] [expr {round($y1 * $units) + $reach}]]
    }
    foreach shape [routing_shapes $block $regions {M1 M2 M3 M4 M5 M6 M7} $ours] {
        lassign $shape layer x0 y0 x1 y1 name type
        if {$type in {CLOCK POWER GROUND}} continue
        dict set names $name 1
    }
    return [lsort [dict keys $names]]
}

# Test a box against regions
proc overlaps_any {box regions} {
    lassign $box x0 y0 x1 y1
    foreach region $regions {
        lassign $region left bottom right top
        if {$x1 >= $left && $x0 <= $right && $y1 >= $bottom && $y0 <= $top} {
            return 1
        }
    }
    return 0
}

# Compare two site scores, lowest first
proc better {score best} {
    foreach value $score other $best {
        if {$value < $other} {
            return 1
        }
        if {$value > $other} {
            return 0
        }
    }
    return 0
}

# Judge a buffer's site: refuse power via stacks and clock, large or
# critical wires near it. A pin needs two M2 tracks over it that no other
# wire takes within 150 nm of it, for its via and the stub beside it; where
# a pin has fewer, the nets that take them are listed, for the router to
# route again. Give the fewest free tracks of the pins too.
proc site_blockers {cell pins shapes} {
    set margins {M1 {150 30} M2 {150 30} M3 {50 30} power {300 100}}
    set wires {}
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1 net type
        if {$type eq "POWER" || $type eq "GROUND"} {
            if {$layer ni {M3 via_M2 via_M3}} continue
            set margin [dict get $margins power]
        } else {
            set margin [dict get $margins $layer]
        }
        lassign $margin margin_x margin_y
        set window [list [expr {[lindex $cell 0] - $margin_x}] [expr {[lindex $cell 1] - $margin_y}] \
            [expr {[lindex $cell 2] + $margin_x}] [expr {[lindex $cell 3] + $margin_y}]]
        if {![overlaps_any [list $x0 $y0 $x1 $y1] [list $window]]} continue
        switch $type {
            POWER - GROUND { return [list "power shape of $net on $layer"] }
            CLOCK { return [list "clock wire of $net on $layer"] }
            LARGE { return [list "wire of the large net $net on $layer"] }
        }
        if {[net_is_critical $net]} {
            return [list "wire of the timing-critical net $net on $layer"]
        }
        if {$layer ne "M3"} {
            lappend wires $shape
        }
    }
    set nets {}
    set fewest_free ""
    foreach pin $pins {
        lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
        set free 0
        set takers {}
        foreach track $::m2_tracks {
            if {$track < $pin_y0 || $track > $pin_y1} continue
            set taker ""
            foreach wire $wires {
                lassign $wire layer x0 y0 x1 y1 net
                if {$layer eq "M2" && $y0 - 20 <= $track && $track <= $y1 + 20
                    && $x0 - 150 <= $pin_x1 && $x1 + 150 >= $pin_x0} {
                    set taker $net
                    break
                }
            }
            if {$taker eq ""} {
                incr free
            } else {
                lappend takers $taker
            }
        }
        # List other nets' vias on the pin
        foreach wire $wires {
            lassign $wire layer x0 y0 x1 y1 net
            if {$layer eq "M1" && [overlaps_any [list $x0 $y0 $x1 $y1] \
                    [list [list [expr {$pin_x0 - 40}] [expr {$pin_y0 - 40}] [expr {$pin_x1 + 40}] [expr {$pin_y1 + 40}]]]]} {
                lappend nets $net
            }
        }
        if {$free < 2} {
            lappend nets {*}$takers
        }
        if {$fewest_free eq "" || $free < $fewest_free} {
            set fewest_free $free
        }
    }
    return [list clear [lsort -unique $nets] $fewest_free]
}

# Place a master's signal pins at a site
proc pin_boxes {master x y orient} {
    set height [$master getHeight]
    set boxes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        switch $orient {
            R0 { lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                     [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] }
            MX { lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + $height - [$box yMax]}] \
                     [expr {$x + [$box xMax]}] [expr {$y + $height - [$box yMin]}]] }
            default { error "eco_route: rows of orientation $orient are not handled" }
        }
    }
    return $boxes
}

# Flag nets with little slack
proc net_is_critical {name} {
    if {![dict exists $::critical_nets $name]} {
        set critical 0
        set net [get_nets -quiet $name]
        if {$net ne ""} {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
                if {[get_property $pin slack_max] < $::keep_setup_slack
                    || [get_property $pin slack_min] < $::keep_hold_slack} {
                    set critical 1
                }
            }
        }
        dict set ::critical_nets $name $critical
    }
    return [dict get $::critical_nets $name]
}

# List free sites nearby
proc free_sites {block occupied x y reach_x reach_y width} {
    set sites {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        if {abs($row_y - $y) > $reach_y || [$box xMax] < $x - $reach_x || [$box xMin] > $x + $reach_x} continue
        set pitch [$row getSpacing]
        set low [expr {max([$box xMin], $x - $reach_x)}]
        set high [expr {min([$box xMax], $x + $reach_x + $width)}]
        set taken {}
        if {[dict exists $occupied $row_y]} {
            foreach span [dict get $occupied $row_y] {
                if {[lindex $span 1] > $low && [lindex $span 0] < $high} {
                    lappend taken $span
                }
            }
        }
        set site_x [expr {[$box xMin] + (($low - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
        for {} {$site_x + $width <= $high} {incr site_x $pitch} {
            set free 1
            foreach span $taken {
                if {[lindex $span 0] < $site_x + $width && [lindex $span 1] > $site_x} {
                    set free 0
                    break
                }
            }
            if {$free} {
                lappend sites [list $site_x $row_y [$row getOrient]]
            }
        }
    }
    return $sites
}

# Read parasitics at both corners
foreach corner {slow fast} {
    read_spef -corner $corner $flow_build/12_eco.spef
}

# Report the input
puts "eco_route: figures before the ECO ([minutes])"
set before [report_figures before]

# Choose slew repairs
set slew_nets {}
foreach corner {slow fast} {
    dict for {pin figures} [dict get $before $corner] {
        set sta_pin [get_pins -quiet $pin]
        if {$sta_pin eq ""} {
            puts "eco_route: slew miss at port $pin left alone"
            continue
        }
        set net [get_nets -of_objects $sta_pin]
        set net_name [db_net_name $net]
        if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
            puts "eco_route: slew miss at $pin on clock net $net_name left alone"
            continue
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} {
            puts "eco_route: slew miss at $pin on $net_name, which has no single driver, left alone"
            continue
        }
        # Take all loads of an overloaded driver
        set loads {}
        if {[dict exists $slew_nets $net_name]} {
            set loads [dict get $slew_nets $net_name loads]
        }
        if {[get_full_name $drivers] eq $pin} {
            set loads [get_pins -of_objects $net -filter "direction==input"]
        } elseif {[lsearch -exact [lmap load $loads {get_full_name $load}] $pin] < 0} {
            lappend loads $sta_pin
        }
        dict set slew_nets $net_name [dict create driver $drivers loads $loads]
    }
}
puts "eco_route: [dict size $slew_nets] nets to buffer for slew"

# Collect hold misses: every endpoint under a 1 ps margin, so that a
# rounding difference in the sign-off's own timing cannot leave one just
# below zero. A 3 ps margin took 51 endpoints on the layout of 4e23aac, most
# of them macro data inputs, and left no free site near the macros.
set hold_margin 1.0
set hold_endpoints {}
foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                      -group_path_count 10000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set pin [get_full_name [get_property $path endpoint]]
        if {$slack >= $hold_margin} continue
        if {![dict exists $hold_endpoints $pin] || $slack < [dict get $hold_endpoints $pin]} {
            dict set hold_endpoints $pin $slack
        }
    }
}

# Choose hold repairs. An LVT BUFx2 with a short output wire adds some 10 ps
# at the fast corner and up to 30 ps at the slow one; the count assumes 8 ps
# each, and an endpoint is delayed only where setup has room for 30 ps each.
set hold_buffer_delay 8.0
set hold_buffer_setup_cost 30.0
set hold_repairs {}
dict for {pin slack} $hold_endpoints {
    set sta_pin [get_pins -quiet $pin]
    set count [expr {int(ceil(($hold_margin - $slack) / $hold_buffer_delay))}]
    set setup [expr {$sta_pin eq "" ? 0.0 : [get_property $sta_pin slack_max]}]
    if {$setup < $count * $hold_buffer_setup_cost} {
        puts [format "eco_route: hold miss at %s (%.1f ps) left alone, setup slack %.1f ps" $pin $slack $setup]
        continue
    }
    dict set hold_repairs $pin $count
    puts [format "eco_route: hold miss at %s: %.1f ps, setup slack %.1f ps, buffers to add %d" $pin $slack $setup $count]
}
puts "eco_route: [dict size $hold_repairs] endpoints to delay for hold"

# Pass a clean input through
if {[dict size $slew_nets] == 0 && [dict size $hold_repairs] == 0} {
    file copy -force $flow_build/12_eco.odb $flow_build/12_eco_route.odb
    file copy -force $flow_build/12_eco.spef $flow_build/12_eco_route.spef
    puts "eco_route: nothing to repair; 12_eco_route.odb and 12_eco_route.spef are copies of the ECO's ([minutes])"
    exit
}

# Record wires and places
set wires_before [wire_signatures $block]
set places_before {}
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [$inst getLocation]
}
puts "eco_route: [dict size $wires_before] routed nets before the ECO"

# Track the touched nets
global_route -start_incremental

# Buffer each slew net halfway between its driver and its loads. A wire's
# delay and slew grow with the square of its length, so halving the wire
# quarters them; a buffer next to the far loads would leave the whole wire
# on its own input.
set units_per_micron [$block getDbUnitsPerMicron]
set slew_buffer BUFx4_ASAP7_75t_L
set new_cells {}
set touched_nets {}
set fallback_targets {}
dict for {net_name repair} $slew_nets {
    lassign [pin_location [dict get $repair driver]] driver_x driver_y
    set loads [dict get $repair loads]
    set load_x 0.0
    set load_y 0.0
    foreach load $loads {
        lassign [pin_location $load] x y
        set load_x [expr {$load_x + $x / double([llength $loads])}]
        set load_y [expr {$load_y + $y / double([llength $loads])}]
    }
    set x [expr {($driver_x + $load_x) / 2.0 / $units_per_micron}]
    set y [expr {($driver_y + $load_y) / 2.0 / $units_per_micron}]
    set cell [get_full_name [insert_buffer -buffer_cell $slew_buffer -load_pins $loads \
        -location [list $x $y] -buffer_name eco_slew_buffer_ -net_name eco_slew_net_]]
    lappend new_cells $cell
    lappend touched_nets $net_name [db_net_name [get_nets -of_objects [get_pins $cell/Y]]]
    puts [format "eco_route: slew buffer %s on %s to %d loads at (%.2f, %.2f) um" \
        $cell $net_name [llength $loads] $x $y]
}

# Buffer each hold endpoint
set hold_buffer BUFx2_ASAP7_75t_L
dict for {pin count} $hold_repairs {
    set sta_pin [get_pins $pin]
    lassign [pin_location $sta_pin] x y
    set location [list [expr {$x / double($units_per_micron)}] [expr {$y / double($units_per_micron)}]]
    for {set i 0} {$i < $count} {incr i} {
        set net [get_nets -of_objects $sta_pin]
        lappend touched_nets [db_net_name $net]
        set driver_location [pin_location [get_pins -of_objects $net -filter "direction==output"]]
        set cell [get_full_name [insert_buffer -buffer_cell $hold_buffer -load_pins $sta_pin \
            -location $location -buffer_name eco_hold_buffer_ -net_name eco_hold_net_]]
        lappend new_cells $cell
        lappend touched_nets [db_net_name [get_nets -of_objects $sta_pin]]
        dict set fallback_targets $cell [list $driver_location]
        puts "eco_route: hold buffer $cell before $pin"
    }
}
set touched_nets [lsort -unique $touched_nets]
puts "eco_route: [llength $new_cells] buffers inserted, [llength $touched_nets] nets touched ([minutes])"

# Collect shapes near the buffers
set search_margin 17000
set regions {}
set cell_targets {}
foreach cell $new_cells {
    set targets [list [[$block findInst $cell] getLocation]]
    if {[dict exists $fallback_targets $cell]} {
        lappend targets {*}[dict get $fallback_targets $cell]
    }
    dict set cell_targets $cell $targets
    foreach target $targets {
        lassign $target x y
        lappend regions [list [expr {$x - $search_margin}] [expr {$y - $search_margin}] \
            [expr {$x + $search_margin}] [expr {$y + $search_margin}]]
    }
}
set skip {}
foreach name $touched_nets {
    dict set skip $name 1
}
set large_net_pins 16
set m2_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M2]] getGridY]
set keep_setup_slack 20.0
set keep_hold_slack 10.0
set critical_nets {}
set shapes [routing_shapes $block $regions {M1 M2 M3} $skip]
puts "eco_route: [llength $shapes] wire and power shapes around the new buffers ([minutes])"

# Record cells near the buffers
set new_cell_names {}
foreach cell $new_cells {
    dict set new_cell_names $cell 1
}
set occupied {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cell_names [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![overlaps_any [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $regions]} continue
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Move each new buffer to a free site near its target that is clear of
# power via stacks and of clock, large and timing-critical nets: the site
# with the fewest wires to reroute, then the most free M2 tracks over its
# pins, then the nearest.
set ripped {}
foreach cell $new_cells {
    set inst [$block findInst $cell]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    # Widen the search until a site needs no wire rerouted, near the target
    # first and then, for a hold buffer, near the driver. The last, taller
    # windows serve the rows beside the macro pins, which the first buffers
    # fill.
    foreach target [dict get $cell_targets $cell] {
        lassign $target target_x target_y
        foreach {site_reach row_reach} {3000 2 6000 2 9000 2 9000 6 15000 10} {
            set window [list [expr {$target_x - $site_reach - 1000}] \
                [expr {$target_y - ($row_reach + 2) * $height}] \
                [expr {$target_x + $site_reach + $width + 1000}] \
                [expr {$target_y + ($row_reach + 3) * $height}]]
            set nearby {}
            foreach shape $shapes {
                if {[overlaps_any [lrange $shape 1 4] [list $window]]} {
                    lappend nearby $shape
                }
            }
            foreach site [free_sites $block $occupied $target_x $target_y $site_reach \
                              [expr {$row_reach * $height}] $width] {
                lassign $site x y orient
                set pins [pin_boxes [$inst getMaster] $x $y $orient]
                lassign [site_blockers [list $x $y [expr {$x + $width}] [expr {$y + $height}]] $pins $nearby] \
                    verdict nets free
                if {$verdict ne "clear"} continue
                set score [list [llength $nets] [expr {-$free}] [expr {abs($x - $target_x) + abs($y - $target_y)}]]
                if {$best eq "" || [better $score [lrange $best 0 2]]} {
                    set best [list {*}$score $x $y $orient $nets]
                }
            }
            if {$best ne "" && [lindex $best 0] == 0} break
        }
        if {$best ne "" && [lindex $best 0] == 0} break
    }
    if {$best eq ""} {
        error "eco_route: no free site for $cell clear of power via stacks and of clock, large and critical nets"
    }
    lassign $best count free distance x y orient nets
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    lappend ripped {*}$nets
    puts [format "eco_route: %s to (%.2f, %.2f) um, %.2f um from its target, %d free M2 tracks a pin, %d nets to reroute" \
        $cell [expr {$x / double($units_per_micron)}] [expr {$y / double($units_per_micron)}] \
        [expr {$distance / double($units_per_micron)}] [expr {-$free}] $count]
}
set ripped [lsort -unique $ripped]
puts "eco_route: [llength $ripped] nets taking the new buffers' pin tracks"
foreach name $neighbours {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [dict exists $skip $name]} {
        error "eco_route: listed net $name is not a routed net of its own"
    }
}
set ripped [lsort -unique [concat $ripped $neighbours]]

# Legalize the new buffers only. Every other cell is held firm, since a
# cell that moves loses the wires of its nets, which would then have to be
# routed again.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $new_cell_names [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count moved cells
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name] && [dict get $places_before $name] ne [$inst getLocation]} {
        incr moved
        puts "eco_route: cell $name moved from [dict get $places_before $name] to [$inst getLocation]"
    }
}
foreach cell $new_cells {
    lassign [[$block findInst $cell] getLocation] x y
    puts [format "eco_route: %s placed at (%.2f, %.2f) um" $cell \
        [expr {$x / double($units_per_micron)}] [expr {$y / double($units_per_micron)}]]
}
puts "eco_route: $moved routed cells moved by the legalizer"
if {$moved > 0} {
    error "eco_route: the legalizer moved $moved routed cells"
}

# Route the touched nets globally. This drops their detailed wires.
global_route -end_incremental
set unwired 0
dict for {name signature} $wires_before {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        incr unwired
    }
}
puts "eco_route: $unwired nets left without detailed wires by the global route ([minutes])"

# Remove the wires of the nets that take the new buffers' pin tracks and of
# the nets listed by an earlier round, so that the router can route them
# again. It keeps every other wire fixed.
foreach name $ripped {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        error "eco_route: net $name to reroute has no wire"
    }
    odb::dbWire_destroy $wire
}
set touched_nets [lsort -unique [concat $touched_nets $ripped]]
puts "eco_route: [llength $ripped] untouched nets unrouted for the router to route again"
foreach name $ripped {
    puts "eco_route: unrouted $name"
}

# Route the touched nets in detail, step by step, in the router's
# incremental mode: every existing wire stays as it is, and only the
# touched nets are routed. The first pass follows the global route on
# tiles of 7 gcells shifted by three gcells from the die's corner, off the
# tile edges of the first route's whole-die passes, since a new wire split
# on a tile edge can leave a pin whose access points all lie in the next
# tile (DRT-1231); a negative shift makes the router's first pass crash.
# The repair passes use shifts that the first route's whole-die passes did
# not, while the count on the touched nets falls. The router's repair mode
# is not used: on a routed database as read back its checker finds several
# hundred violations that sign-off's DRC passes, and repairing those would
# reroute nets across the whole die.
set route_cost 64
set marker_cost 64
set fixed_cost 160
set repair_shifts {-3 -6 3}
set_debug_level DRT report 1
detailed_route -single_step_dr -output_drc $reports/eco_route_drc.rpt -verbose 1
drt::step_dr 7 3 8 $route_cost $marker_cost $fixed_cost 0.95 3 1
set ours {}
foreach name [concat $touched_nets $new_cells] {
    dict set ours $name 1
}
set on_touched [llength [violations_on [read_violations $reports/eco_route_drc.rpt-0.rpt] $ours]]
puts "eco_route: first pass leaves [drt::detailed_route_num_drvs] violations on the die,\
    $on_touched on the touched nets and new buffers ([minutes])"

# Repair the touched nets while the count falls
set pass 0
set previous [expr {$on_touched + 1}]
foreach shift $repair_shifts {
    if {$on_touched == 0 || $on_touched >= $previous} break
    set previous $on_touched
    incr pass
    drt::step_dr 7 $shift 8 $route_cost $marker_cost $fixed_cost 0.95 3 0
    set on_touched [llength [violations_on [read_violations $reports/eco_route_drc.rpt-$pass.rpt] $ours]]
    puts "eco_route: repair pass $pass leaves [drt::detailed_route_num_drvs] violations on the die,\
        $on_touched on the touched nets and new buffers ([minutes])"
}
drt::step_end
set left [violations_on [read_violations $reports/eco_route_drc.rpt] $ours]
set on_touched [llength $left]
print_violations "left on the touched nets" $left
puts "eco_route: the router's checker finds [drt::detailed_route_num_drvs] violations after the route,\
    $on_touched on the touched nets and new buffers ([minutes])"

# Compare wires with those before
set wires_after [wire_signatures $block]
set lost {}
set rewired {}
dict for {name signature} $wires_before {
    if {![dict exists $wires_after $name]} {
        lappend lost $name
    } elseif {[dict get $wires_after $name] ne $signature && [lsearch -exact $touched_nets $name] < 0} {
        lappend rewired $name
    }
}
set unrouted {}
foreach name $touched_nets {
    if {![dict exists $wires_after $name]} {
        lappend unrouted $name
    }
}
set handle [open $reports/eco_route_rewired_nets.txt w]
puts $handle "# untouched nets whose wire encoding the ECO route changed"
foreach name $rewired {
    puts $handle $name
}
close $handle
puts "eco_route: [dict size $wires_after] routed nets after the route; [llength $lost] lost their wires,\
    [llength $unrouted] touched nets unrouted, [llength $rewired] untouched nets with their wires encoded anew"
if {[llength $lost] > 0} {
    error "eco_route: [llength $lost] nets lost their wires, first [lrange $lost 0 4]"
}
if {[llength $unrouted] > 0} {
    error "eco_route: touched nets left unrouted: $unrouted"
}
if {$on_touched > 0} {
    if {$round < $last_round} {
        set added {}
        foreach name [neighbour_nets $block $left $ours] {
            if {[lsearch -exact $neighbours $name] < 0} {
                lappend added $name
            }
        }
        if {[llength $added] > 0} {
            set handle [open $neighbour_list w]
            puts $handle "# nets in and beside the violations that rounds 1 to $round left on the touched nets"
            foreach name [lsort -unique [concat $neighbours $added]] {
                puts $handle $name
            }
            close $handle
            puts "eco_route: round $round leaves $on_touched violations on the touched nets;\
                round [expr {$round + 1}] also reroutes [llength $added] nets in and beside them ([minutes])"
            foreach name $added {
                puts "eco_route: to reroute next round: $name"
            }
            exit 3
        }
        puts "eco_route: no other routed signal net lies in or beside the violations left"
    }
    error "eco_route: $on_touched violations on the touched nets after round $round, see $reports/eco_route_drc.rpt"
}

write_db $flow_build/12_eco_route.odb

# Extract after writing the database, since extraction drops the router's patches.
extract_routed $flow_build/12_eco_route.spef
report_stage_timing eco_route

# Report the result
puts "eco_route: figures after the ECO ([minutes])"
set after [report_figures after]
foreach corner {slow fast} {
    puts "eco_route: pins over the slew limit at the $corner corner:\
        [dict size [dict get $before $corner]] -> [dict size [dict get $after $corner]]"
}
foreach {key what} {
    hold_fast "hold at the fast corner"
    hold_slow "hold at the slow corner"
    setup "setup at the slow corner"
} {
    puts "eco_route: worst $what: [dict get $before $key] -> [dict get $after $key] ps"
}
puts "eco_route: done ([minutes])"
