# ECO: extract the swapped database and report its timing

source flow/settings.tcl
set ::clock_tree_built 1
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
set stage_input $flow_build/12_$eco_stage.odb
source flow/load.tcl
source flow/reports.tcl
source flow/extract.tcl

extract_routed $flow_build/12_$eco_stage.spef
report_stage_timing $eco_stage

# Pins over the slew limit with the extracted result, at the slow and fast
# corners
set slew_pins {}
foreach corner {slow fast} {
    set listing $flow_build/reports/${eco_stage}_slew_extracted_$corner.txt
    sta::redirect_file_begin $listing
    report_check_types -max_slew -corner $corner -violators
    sta::redirect_file_end
    set handle [open $listing]
    set over 0
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
            incr over
            dict set slew_pins $pin [list $corner $slew $limit]
        } elseif {[string match *VIOLATED* $line]} {
            error "$eco_stage: unparsed slew check line: $line"
        }
    }
    close $handle
    puts "$eco_stage: $over pins over the slew limit at the $corner corner after extraction ($listing)"
}

# The ECO stage hands its misses on to the routed ECO
if {$eco_stage eq "eco"} {
    exit
}

# Judge the result. The routed ECO and this stage must leave no setup, hold
# or slew miss on a net that the routed ECO changed; such a miss stops the
# flow. Misses elsewhere stand in the log and go to sign-off.
set changed {}
set handle [open $flow_build/reports/eco_route_changed_nets.txt]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    dict set changed $line 1
}
close $handle
puts "$eco_stage: [dict size $changed] nets changed by the routed ECO"

proc on_changed_net {pin} {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} { return 0 }
    set net [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
    return [dict exists $::changed [$net getName]]
}

# List the clock nets from a cell's clock pin up to the root
proc clock_nets_of {pin} {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} { return {} }
    set nets {}
    set inst [[sta::sta_to_db_pin $sta_pin] getInst]
    while {1} {
        set clock_net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock_net [$iterm getNet]
                break
            }
        }
        if {$clock_net eq "" || [lsearch -exact $nets [$clock_net getName]] >= 0} break
        lappend nets [$clock_net getName]
        set driver [$clock_net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
    }
    return $nets
}

set made {}
set other {}
dict for {pin figures} $slew_pins {
    lassign $figures corner slew limit
    set line [format "slew %.1f ps against %.1f ps at %s, %s corner" $slew $limit $pin $corner]
    if {[on_changed_net $pin]} { lappend made $line } else { lappend other $line }
}
foreach {delay corner} {max slow min fast min slow} {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
                      -group_path_count 10000 -endpoint_path_count 1] {
        set through ""
        foreach point [get_property $path points] {
            set pin [get_full_name [get_property $point pin]]
            if {[on_changed_net $pin]} {
                set through $pin
                break
            }
        }
        set points [get_property $path points]
        foreach end [list [lindex $points 0] [lindex $points end]] {
            if {$through ne ""} break
            foreach name [clock_nets_of [get_full_name [get_property $end pin]]] {
                if {[dict exists $changed $name]} {
                    set through "clock net $name"
                    break
                }
            }
        }
        set line [format "%s %.1f ps at %s, %s corner" [expr {$delay eq "max" ? "setup" : "hold"}] \
            [get_property $path slack] [get_full_name [get_property $path endpoint]] $corner]
        if {$through ne ""} { lappend made "$line, through $through" } else { lappend other $line }
    }
}
foreach line $other { puts "$eco_stage: miss on nets that the ECO did not change: $line" }
foreach line $made { puts "$eco_stage: miss on a net that the routed ECO changed: $line" }
puts "$eco_stage: [llength $made] misses on changed nets, [llength $other] elsewhere"
if {[llength $made] > 0} {
    error "$eco_stage: [llength $made] setup, hold or slew misses lie on nets that the routed ECO changed"
}
