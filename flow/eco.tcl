# ECO on the routed database: choose Vt swaps
#
# The ECO swaps cells between LVT and SLVT alone. The two libraries' LEF
# macros differ only in their Vt layers, so a swap keeps every routed wire
# and needs no new route, and the ECO works on any route, however many
# violations it holds. It runs in three steps:
#   flow/eco.tcl          picks the swaps with the routed parasitics and
#                         writes them to reports/eco_vt_swaps.txt
#   flow/eco_swaps.py     applies them to a fresh copy of the routed
#                         database, checks that no wire is lost, and writes
#                         12_eco.odb
#   flow/eco_extract.tcl  extracts the result and reports its timing
# This session's database is never written. Its resizer needs the global
# router's routes in memory (without them a swap crashed the router's
# callback, signal 11 in GlobalRouter::addDirtyNet), and with them each
# swapped cell's nets lose their detailed wires: the route of Margin, twenty
# iterations and the Vt ECO lost 266 nets that way and failed LVS with as
# many opens.
#
# An earlier second round resized cells and routed their nets again. Its
# detailed route restarted three times on DRT-1231 and was still in its
# first iteration over the whole die after an hour (One stack in 3, routed),
# so it was removed.

source flow/settings.tcl
set ::clock_tree_built 1

# Stage and input. The ECO stage works on the detailed route, and the
# post-route ECO on the routed ECO's result, with the same rounds.
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
switch $eco_stage {
    eco { set input_stage route; set input_name 11_route }
    eco_post { set input_stage eco_route; set input_name 12_eco_route }
    default { error "$eco_stage: unknown ECO_STAGE $eco_stage" }
}
set stage_input $flow_build/$input_name.odb
source flow/load.tcl
source flow/reports.tcl

set swaps_file $flow_build/reports/${eco_stage}_vt_swaps.txt
proc write_swaps {path swaps} {
    set handle [open $path w]
    puts $handle "# instance master (Vt swaps chosen by flow/eco.tcl)"
    foreach {name master} $swaps { puts $handle "$name $master" }
    close $handle
}

# On request the routed database stays as it is
if {$eco_stage eq "eco" && [info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP) eq "1"} {
    puts "$eco_stage: skipped (ECO_SKIP=1); the database stays as routed"
    write_swaps $swaps_file {}
    exit
}

set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $flow_build/$input_name.spef
}
report_stage_timing $input_stage

set setup [worst_slack max slow]
set hold [expr {min([worst_slack min fast], [worst_slack min slow])}]
puts "$eco_stage: routed worst setup slack $setup ps, worst hold slack $hold ps"

proc cell_footprints {block} {
    set result {}
    foreach inst [$block getInsts] {
        dict set result [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $result
}
proc base_master {name} { regsub {_ASAP7_75t_\w+$} $name "" }

set before [cell_footprints $block]
global_route -start_incremental
if {$setup ne "none" && $setup < 0} {
    repair_timing -setup -sequence vt_swap -repair_tns 100 -skip_last_gasp \
        -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down
} else {
    puts "$eco_stage: no setup miss to repair"
}

# The resizer's Vt move leaves registers alone. Where an endpoint still
# fails, swap the register that launches its worst path to SLVT, for a
# shorter clock-to-output, and keep the swap only if setup gets better and
# hold stays met at both corners. On the twenty-iteration route the Vt
# round left -0.7 ps on one endpoint, launched by an LVT scan flop; this
# swap read +0.5 ps, with hold unchanged (Margin, twenty iterations and the
# Vt ECO).
set db [ord::get_db]
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set start_cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$start_cell eq ""} continue
    set inst [$block findInst [get_full_name $start_cell]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
    set was [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $was {_ASAP7_75t_SL} fast_name]} continue
    set fast [$db findMaster $fast_name]
    if {$fast eq "NULL"} continue
    set setup_was [worst_slack max slow]
    set hold_was [expr {min([worst_slack min fast], [worst_slack min slow])}]
    $inst swapMaster $fast
    set setup_now [worst_slack max slow]
    set hold_now [expr {min([worst_slack min fast], [worst_slack min slow])}]
    if {$setup_now > $setup_was && $hold_now >= 0} {
        puts "$eco_stage: launch register [$inst getName] to $fast_name: setup $setup_was -> $setup_now ps, hold $hold_was -> $hold_now ps"
    } else {
        $inst swapMaster [$db findMaster $was]
        puts "$eco_stage: launch register [$inst getName] kept as $was (setup $setup_now ps, hold $hold_now ps with SLVT)"
    }
}

# Slew round. The routed wires of a few long nets run their far pins a few
# picoseconds over Liberty's 320 ps limit at the slow corner, where global
# route had read them within it (Margin, twenty iterations and the Vt ECO: 12
# data pins at most 15 ps over). An SLVT driver has the same footprint and a
# stronger output, so each such net's driver is swapped to SLVT, and the swap
# is kept only if the pin's slew falls and hold stays met at both corners.
# Pins that stay over the limit are listed; the stage does not fail on them,
# since signoff's electrical check judges them.
proc slew_violators {corner} {
    set listing [file join $::flow_build reports ${::eco_stage}_slew_check_$corner.txt]
    sta::redirect_file_begin $listing
    report_check_types -max_slew -corner $corner -violators
    sta::redirect_file_end
    set pins {}
    set handle [open $listing]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
            dict set pins $pin [list $limit $slew]
        } elseif {[regexp {VIOLATED} $line]} {
            error "$::eco_stage: unparsed slew check line: $line"
        }
    }
    close $handle
    return $pins
}
proc pin_slew {pin} {
    set sta_pin [get_pins $pin]
    return [expr {max([get_property $sta_pin slew_max_rise], [get_property $sta_pin slew_max_fall])}]
}
set slew_swaps 0
set slew_kept_over {}
set violators [slew_violators slow]
puts "$eco_stage: [dict size $violators] pins over the slew limit at the slow corner before the slew round"
dict for {pin figures} $violators {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} { lappend slew_kept_over "$pin (port)"; continue }
    set net [get_nets -of_objects $sta_pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { lappend slew_kept_over "$pin (no single driver)"; continue }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL"} { lappend slew_kept_over "$pin (driver is a port)"; continue }
    set was [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $was {_ASAP7_75t_SL} fast_name] || [set fast [$db findMaster $fast_name]] eq "NULL"} {
        lappend slew_kept_over "$pin (driver $was)"
        continue
    }
    set slew_was [pin_slew $pin]
    set hold_was [expr {min([worst_slack min fast], [worst_slack min slow])}]
    $inst swapMaster $fast
    set slew_now [pin_slew $pin]
    set hold_now [expr {min([worst_slack min fast], [worst_slack min slow])}]
    if {$slew_now < $slew_was && ($hold_now >= 0 || $hold_now >= $hold_was)} {
        incr slew_swaps
        puts "$eco_stage: slew driver [$inst getName] to $fast_name: $pin slew $slew_was -> $slew_now ps, hold $hold_was -> $hold_now ps"
    } else {
        $inst swapMaster [$db findMaster $was]
        lappend slew_kept_over "$pin (SLVT driver read $slew_now ps, hold $hold_now ps)"
    }
}
set violators [slew_violators slow]
puts "$eco_stage: slew round swapped $slew_swaps drivers; [dict size $violators] pins over the limit at the slow corner after it"
foreach line $slew_kept_over { puts "$eco_stage: slew not repaired by a swap: $line" }

# Clock slew round. The clock pins over the 60 ps limit at TT, which a
# session of the typical corner lists beforehand (scripts/clock_slew.tcl),
# get an SLVT leaf driver, kept only if the pin's slew falls at the slow
# corner, hold stays met at both corners and setup gets no worse below
# zero. The leaf's flops then clock a few picoseconds earlier.
set clock_swaps 0
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
    set handle [open $::env(ECO_CLOCK_SLEW)]
    set listed [split [string trim [read $handle]] "\n"]
    close $handle
    foreach line $listed {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        if {![regexp {^(\S+)\s+([0-9.]+)\s+(\S+)\s+(\S+)\s+([0-9]+)$} $line -> pin slew leaf master pins]} {
            error "$eco_stage: unparsed clock slew line: $line"
        }
        set net [$block findNet $leaf]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
            puts "$eco_stage: clock slew at $pin ($slew ps at TT) left alone, leaf net $leaf has no driver"
            continue
        }
        set inst [$driver getInst]
        set was [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_L$} $was {_ASAP7_75t_SL} fast_name] || [set fast [$db findMaster $fast_name]] eq "NULL"} {
            puts "$eco_stage: clock slew at $pin ($slew ps at TT) left alone, leaf driver [$inst getName] is $was"
            continue
        }
        set slew_was [pin_slew $pin]
        set setup_was [worst_slack max slow]
        set hold_was [expr {min([worst_slack min fast], [worst_slack min slow])}]
        $inst swapMaster $fast
        set slew_now [pin_slew $pin]
        set setup_now [worst_slack max slow]
        set hold_now [expr {min([worst_slack min fast], [worst_slack min slow])}]
        if {$slew_now < $slew_was && $hold_now >= 0 && ($setup_now >= min(0.0, $setup_was))} {
            incr clock_swaps
            puts "$eco_stage: clock leaf driver [$inst getName] to $fast_name for $pin ($slew ps at TT):\
                slew at SS $slew_was -> $slew_now ps, setup $setup_was -> $setup_now ps, hold $hold_was -> $hold_now ps"
        } else {
            $inst swapMaster [$db findMaster $was]
            puts "$eco_stage: clock leaf driver [$inst getName] kept as $was for $pin (SLVT read slew $slew_now ps,\
                setup $setup_now ps, hold $hold_now ps)"
        }
    }
    puts "$eco_stage: clock slew round swapped $clock_swaps leaf drivers of [llength $listed] listed pins"
}

# Every edit must be an in-place swap to another Vt of the same cell
set swaps {}
set after [cell_footprints $block]
if {[dict size $after] != [dict size $before]} { error "$eco_stage: the Vt round added or removed cells" }
dict for {name now} $after {
    if {![dict exists $before $name]} { error "$eco_stage: the Vt round added cell $name" }
    set was [dict get $before $name]
    if {$was eq $now} continue
    if {[lrange $was 0 1] ne [lrange $now 0 1] || [base_master [lindex $was 2]] ne [base_master [lindex $now 2]]} {
        error "$eco_stage: the Vt round moved or resized $name ($was -> $now)"
    }
    lappend swaps $name [lindex $now 2]
}
write_swaps $swaps_file $swaps
puts "$eco_stage: Vt round chose [expr {[llength $swaps] / 2}] swaps in place"
