# Routed ECO, round 1: choose the slew and hold buffers, insert and place
# them on the ECO's database, and unroute the nets that they touch and the
# nets that take their pin tracks. Sourced by flow/eco_route.tcl, whose
# procedures and settings it uses; it leaves before, new_cells,
# touched_nets and wires_before for the route.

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

# Choose macro clock moves. A macro whose read data miss setup while its
# inputs have room is clocked one tree level earlier: its clock buffer takes
# the input net of the buffer that drives it now. The read data gain that
# buffer's delay and the inputs lose it, so a move is made only where the
# worse of the two sides gets better and hold at the read data stays met.
# The macro's clock pin sits at the end of the flops' tree, and on the
# layout of Clean checkout route the ring pointer macro's read data missed
# by 27.9 ps with 33.1 ps to spare at its address.
set clock_move_hold_margin 10.0
set clock_moves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_macro_* [$inst getName]]} continue
    set leaf_net [[$inst findITerm Y] getNet]
    set macro ""
    foreach iterm [$leaf_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro [$iterm getInst]
        }
    }
    if {$macro eq ""} continue
    set out_setup ""
    set out_hold ""
    set in_setup ""
    foreach pin [get_pins -of_objects [get_cells [$macro getName]]] {
        if {[get_property $pin is_clock]} continue
        set setup [get_property $pin slack_max]
        if {![string is double -strict $setup]} continue
        if {[get_property $pin direction] eq "output"} {
            set hold [get_property $pin slack_min]
            if {$out_setup eq "" || $setup < $out_setup} { set out_setup $setup }
            if {[string is double -strict $hold] && ($out_hold eq "" || $hold < $out_hold)} { set out_hold $hold }
        } elseif {$in_setup eq "" || $setup < $in_setup} {
            set in_setup $setup
        }
    }
    if {$out_setup eq "" || $in_setup eq "" || $out_setup >= 0} continue
    set parent_net [[$inst findITerm A] getNet]
    set parent_driver [$parent_net getFirstOutput]
    if {$parent_driver eq "NULL" || ![string match BUF* [[[$parent_driver getInst] getMaster] getName]]} continue
    set parent [$parent_driver getInst]
    set grand_net [[$parent findITerm A] getNet]
    set gain [expr {[get_property [get_pins [$inst getName]/A] arrival_max_rise] \
        - [get_property [get_pins [$parent getName]/A] arrival_max_rise]}]
    set worst_before [expr {min($out_setup, $in_setup)}]
    set worst_after [expr {min($out_setup + $gain, $in_setup - $gain)}]
    set verdict "left alone"
    if {$worst_after > $worst_before && ($out_hold eq "" || $out_hold - $gain >= $clock_move_hold_margin)} {
        set verdict "moved"
        lappend clock_moves [list [$inst getName] [$parent_net getName] [$grand_net getName]]
    }
    puts [format "eco_route: clock of %s %s: read data setup %.1f ps, input setup %.1f ps, read data hold %s ps,\
        %.1f ps earlier from %s" [$macro getName] $verdict $out_setup $in_setup $out_hold $gain [$grand_net getName]]
}
puts "eco_route: [llength $clock_moves] macro clocks to move a level up"

# Choose clock leaf upsizes. Each clock pin over the 60 ps limit at TT,
# which a session of the typical corner lists beforehand
# (scripts/clock_slew.tcl), gets a leaf driver of the next size up, placed
# anew near its old site, and its input and leaf nets are routed again. An
# SLVT driver of the same size cuts the output transition by about a tenth
# only (BUFx8 at 46 fF and TT: 51.3 ps LVT, 46.5 ps SLVT, 36.8 ps BUFx12f).
set clock_sizes {BUFx8 BUFx12f BUFx16f BUFx24}
set clock_upsizes {}
if {[info exists ::env(ECO_ROUTE_CLOCK_SLEW)]} {
    set handle [open $::env(ECO_ROUTE_CLOCK_SLEW)]
    set listed [split [string trim [read $handle]] "\n"]
    close $handle
    foreach line $listed {
        if {[string trim $line] eq ""} continue
        if {![regexp {^(\S+)\s+([0-9.]+)\s+(\S+)\s+(\S+)\s+([0-9]+)$} $line -> pin slew leaf master pins]} {
            error "eco_route: unparsed clock slew line: $line"
        }
        set net [$block findNet $leaf]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL"} {
            puts "eco_route: clock slew at $pin ($slew ps at TT) left alone, leaf net $leaf has no driver"
            continue
        }
        set inst [$driver getInst]
        set size [lsearch -exact $clock_sizes [regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] ""]]
        if {$size < 0 || $size == [llength $clock_sizes] - 1
            || ![regexp {_ASAP7_75t_S?L$} [[$inst getMaster] getName] flavour]} {
            puts "eco_route: clock slew at $pin ($slew ps at TT) left alone, leaf driver [[$inst getMaster] getName]"
            continue
        }
        set bigger [[ord::get_db] findMaster [lindex $clock_sizes [expr {$size + 1}]]$flavour]
        if {![dict exists $clock_upsizes [$inst getName]]} {
            dict set clock_upsizes [$inst getName] [list $bigger $pin $slew]
        }
    }
}
puts "eco_route: [dict size $clock_upsizes] clock leaf drivers to upsize"

# Pass a clean input through
if {[dict size $slew_nets] == 0 && [dict size $hold_repairs] == 0 && [llength $clock_moves] == 0
    && [dict size $clock_upsizes] == 0} {
    file copy -force $flow_build/12_eco.odb $flow_build/12_eco_route.odb
    file copy -force $flow_build/12_eco.spef $flow_build/12_eco_route.spef
    set handle [open $reports/eco_route_changed_nets.txt w]
    puts $handle "# signal and clock nets that the routed ECO's rounds changed or routed again: none"
    close $handle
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

# Move the macro clocks
foreach move $clock_moves {
    lassign $move buffer_name parent_name grand_name
    set pin [[$block findInst $buffer_name] findITerm A]
    $pin disconnect
    $pin connect [$block findNet $grand_name]
    lappend touched_nets $parent_name $grand_name
    puts "eco_route: $buffer_name/A moved from $parent_name to $grand_name"
}

# Upsize the clock leaf drivers
dict for {name upsize} $clock_upsizes {
    lassign $upsize bigger pin slew
    set inst [$block findInst $name]
    set was [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend touched_nets [[$iterm getNet] getName]
        }
    }
    $inst swapMaster $bigger
    lappend new_cells $name
    puts "eco_route: clock leaf driver $name from $was to [$bigger getName] for $pin ($slew ps at TT)"
}
set touched_nets [lsort -unique $touched_nets]
puts "eco_route: [llength $new_cells] buffers inserted or upsized, [llength $clock_moves] macro clocks moved,\
    [llength $touched_nets] nets touched ([minutes])"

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
set barred_sites {}
if {[file exists $reports/eco_route_barred_sites.txt]} {
    foreach entry [read_names $reports/eco_route_barred_sites.txt] {
        lassign $entry cell x y
        dict set barred_sites "$cell $x $y" 1
    }
}
puts "eco_route: [dict size $barred_sites] sites barred by earlier starts of round 1"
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
                if {[dict exists $barred_sites "$cell $x $y"]} continue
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
    if {[dict exists $places_before $name] && ![dict exists $new_cell_names $name]
        && [dict get $places_before $name] ne [$inst getLocation]} {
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

# Remove the wires of the nets that take the new buffers' pin tracks, so
# that the router can route them again. It keeps every other wire fixed.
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

