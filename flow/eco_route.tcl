# Routed ECO: slew and hold buffers

source flow/settings.tcl
set ::clock_tree_built 1
set reports $flow_build/reports
file mkdir $reports

# Rounds. Round 1 inserts the buffers on the ECO's database and routes the
# nets that they touch. A round that leaves router violations on the nets
# that it touched writes its routed database, lists the signal nets in and
# within 300 nm of those violations, and exits with status 3. The make stage
# then runs this script again: the next round reads that database, unroutes
# the listed nets only, and routes them again, so that every other wire,
# the earlier rounds' included, stays as it is. The last round stops with an
# error instead.
set round [expr {[info exists ::env(ECO_ROUTE_ROUND)] ? $::env(ECO_ROUTE_ROUND) : 1}]
set last_round 4
set reroute_list $reports/eco_route_reroute_nets.txt
set touched_list $reports/eco_route_touched.txt
set before_file $reports/eco_route_before.txt

# Name a round's routed database
proc round_db {round} {
    return $::flow_build/eco_route_round$round.odb
}

# Read a list of names, one a line, leaving out comments
proc read_names {path} {
    if {![file exists $path]} {
        error "eco_route: round $::round has no list $path from round [expr {$::round - 1}]"
    }
    set names {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend names $line
    }
    close $handle
    return $names
}

if {$round == 1} {
    foreach stale [concat [list $reroute_list $touched_list $before_file $reports/eco_route_changed_nets.txt] \
                       [glob -nocomplain $flow_build/eco_route_round*.odb]] {
        file delete -force $stale
    }
    set stage_input $flow_build/12_eco.odb
} else {
    set stage_input [round_db [expr {$round - 1}]]
    if {![file exists $stage_input]} {
        error "eco_route: round $round has no routed database $stage_input"
    }
}
source flow/load.tcl
source flow/reports.tcl
source flow/extract.tcl

set block [ord::get_db_block]
set start [clock seconds]
puts "eco_route: round $round of at most $last_round, on $stage_input"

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

# Collect nearby wire shapes. A signal net with more pins than this counts
# as a large net.
set large_net_pins 16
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

# List the routed signal nets in the given violations and those with a
# wire within 300 nm of one, leaving out clock and power nets and the given
# nets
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

if {$round == 1} {
    source flow/eco_route_insert.tcl
} else {
    # Read the earlier rounds' figures, buffers and touched nets, and the
    # nets to route again
    set handle [open $before_file]
    set before [string trim [read $handle]]
    close $handle
    if {[catch {dict size $before}] || ![dict exists $before setup]} {
        error "eco_route: $before_file holds no figures"
    }
    set new_cells {}
    set touched_nets {}
    foreach name [read_names $touched_list] {
        if {[$block findInst $name] ne "NULL"} {
            lappend new_cells $name
        } elseif {[$block findNet $name] ne "NULL"} {
            lappend touched_nets $name
        } else {
            error "eco_route: $name of $touched_list is neither a cell nor a net"
        }
    }
    set reroute [read_names $reroute_list]
    if {[llength $reroute] == 0} {
        error "eco_route: $reroute_list lists no net"
    }
    set wires_before [wire_signatures $block]
    foreach name $reroute {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
            error "eco_route: listed net $name is not a routed signal net"
        }
        odb::dbWire_destroy [$net getWire]
        puts "eco_route: unrouted $name"
    }
    set touched_nets [lsort -unique [concat $touched_nets $reroute]]
    puts "eco_route: [llength $new_cells] buffers of round 1, [llength $reroute] nets unrouted\
        in and beside the violations of round [expr {$round - 1}], [llength $touched_nets] nets touched in all"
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
# Place again the new cells beside a violation. Round 1 starts afresh on
# the ECO's database with the sites of those cells barred, so that no net
# beside them is routed again whole, up to three times; only then do later
# rounds route the neighbours again. On the layout of Clean checkout route
# the slew buffer of net25171 left the same two shorts at its output pin in
# each round 1, and the neighbours that round 2 routed again ran 5 pins
# over the slew limit.
set barred_list $reports/eco_route_barred_sites.txt
set max_restarts 3
if {$on_touched > 0 && $round == 1} {
    set barred [expr {[file exists $barred_list] ? [read_names $barred_list] : {}}]
    set restarts [llength [lsort -unique [lmap entry $barred {lindex $entry 3}]]]
    set new_cell_names {}
    foreach cell $new_cells {
        dict set new_cell_names $cell 1
    }
    set blamed {}
    foreach record $left {
        foreach name [violation_names $record] {
            if {[dict exists $new_cell_names $name]} {
                dict set blamed $name 1
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set cell [[$iterm getInst] getName]
                if {[dict exists $new_cell_names $cell]} {
                    dict set blamed $cell 1
                }
            }
        }
    }
    if {[dict size $blamed] > 0 && $restarts < $max_restarts} {
        set handle [open $barred_list a]
        foreach cell [dict keys $blamed] {
            lassign [[$block findInst $cell] getLocation] x y
            puts $handle "$cell $x $y [expr {$restarts + 1}]"
            puts "eco_route: site ($x, $y) of $cell barred for round 1 afresh"
        }
        close $handle
        puts "eco_route: round 1 leaves $on_touched violations beside [dict size $blamed] new cells;\
            round 1 starts again on the ECO's database with their sites barred ([minutes])"
        exit 4
    }
}

if {$on_touched > 0} {
    if {$round < $last_round} {
        set reroute [neighbour_nets $block $left {}]
        if {[llength $reroute] > 0} {
            write_db [round_db $round]
            set handle [open $reroute_list w]
            puts $handle "# signal nets in and within 300 nm of the violations that round $round left on the touched nets"
            foreach name $reroute {
                puts $handle $name
            }
            close $handle
            set handle [open $touched_list w]
            puts $handle "# buffers and nets that rounds 1 to $round touched"
            foreach name [lsort [dict keys $ours]] {
                puts $handle $name
            }
            close $handle
            if {$round == 1} {
                set handle [open $before_file w]
                puts $handle $before
                close $handle
            }
            puts "eco_route: round $round leaves $on_touched violations on the touched nets;\
                round [expr {$round + 1}] routes again [llength $reroute] nets in and beside them\
                on this round's route, [round_db $round] ([minutes])"
            foreach name $reroute {
                puts "eco_route: to reroute next round: $name"
            }
            exit 3
        }
        puts "eco_route: no routed signal net lies in or beside the violations left"
    }
    error "eco_route: $on_touched violations on the touched nets after round $round, see $reports/eco_route_drc.rpt"
}

write_db $flow_build/12_eco_route.odb

# List the nets that the rounds changed, for the post-route ECO's judgement
set changed_nets $touched_nets
foreach cell $new_cells {
    foreach iterm [[$block findInst $cell] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend changed_nets [[$iterm getNet] getName]
        }
    }
}
set handle [open $reports/eco_route_changed_nets.txt w]
puts $handle "# signal and clock nets that the routed ECO's rounds changed or routed again"
foreach name [lsort -unique $changed_nets] {
    puts $handle $name
}
close $handle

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
