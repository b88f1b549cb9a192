# Clock tree skew and insertion delay

set odb_file $::env(CHECK_ODB)
set spef_file $::env(CHECK_SPEF)
set report_file $::env(CHECK_REPORT)
set platform $::env(PLATFORM_DIR)
set clocks {core_clk pcie_clk}
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_32x46}
set errors {}

proc say {message} {
    puts "clock-tree: $message"
    flush stdout
}

proc finish {errors} {
    foreach error $errors { say "error: $error" }
    if {[llength $errors]} {
        say "FAIL, [llength $errors] error(s)"
        exit 1
    }
    say "PASS, both clocks reach every sink through a built tree; figures in $::report_file"
    exit 0
}

if {![file exists $odb_file]} {
    say "FAIL, no database $odb_file"
    exit 1
}

# Read the slow corner's Liberty, the database and the functional constraints
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}
say "reading $odb_file"
read_db $odb_file
read_sdc constraints/kingklip_rxq_func.sdc
set block [ord::get_db_block]

# Walk each tree from its port through buffers, inverters and clock gates.
# A sink is a macro pin or a standard cell's clock pin that the walk reaches.
set passes_by_master [dict create]
foreach clock_name $clocks {
    set sinks($clock_name,register) {}
    set sinks($clock_name,macro) {}
    set buffers($clock_name) 0
    set other($clock_name) 0
    if {[llength [get_clocks -quiet $clock_name]] == 0} {
        lappend errors "$clock_name is not defined"
        continue
    }
    set port [$block findBTerm $clock_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend errors "$clock_name: the port drives no net"
        continue
    }
    set port_net [$port getNet]
    set direct 0
    set nets [list $port_net]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![dict exists $passes_by_master $master]} {
                set cell [sta::find_liberty_cell $master]
                dict set passes_by_master $master [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
            }
            if {[dict get $passes_by_master $master] || [string match ICG* $master]} {
                if {![string match ICG* $master]} { incr buffers($clock_name) }
                foreach output [$inst getITerms] {
                    if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                lappend sinks($clock_name,macro) $iterm
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend sinks($clock_name,register) $iterm
            } else {
                incr other($clock_name)
                continue
            }
            if {$net eq $port_net} { incr direct }
        }
    }
    set count [expr {[llength $sinks($clock_name,register)] + [llength $sinks($clock_name,macro)]}]
    say "$clock_name: [llength $sinks($clock_name,register)] register and [llength $sinks($clock_name,macro)] macro clock pins,\
        $buffers($clock_name) buffers and inverters, $other($clock_name) other loads"
    if {$count == 0} {
        lappend errors "$clock_name reaches no register or macro clock pin"
    } elseif {$direct > 0} {
        lappend errors "$clock_name: the port's net drives $direct sinks directly, so the tree is missing"
    }
    if {$other($clock_name) > 0} {
        lappend errors "$clock_name reaches $other($clock_name) pins that are neither clock pins nor tree cells"
    }
}

# Start the report
set report [open $report_file w]
puts $report "Clock tree of [$block getName] in $odb_file"
puts $report ""
puts $report [format "%-9s %9s %7s %8s" clock registers macros buffers]
foreach clock_name $clocks {
    puts $report [format "%-9s %9d %7d %8d" $clock_name [llength $sinks($clock_name,register)] \
        [llength $sinks($clock_name,macro)] $buffers($clock_name)]
}

# Time only a built tree. Without one, the port's net alone takes minutes to
# delay and the figures would mean nothing.
if {[llength $errors]} {
    puts $report "\nLatency was not computed: [join $errors {; }]."
    close $report
    say "latency not computed, report written to $report_file"
    finish $errors
}

# Read the parasitics
if {$spef_file ne "" && [file exists $spef_file]} {
    say "reading parasitics from $spef_file"
    read_spef $spef_file
    set parasitics "extracted ($spef_file)"
} else {
    say "no SPEF ([expr {$spef_file eq "" ? "none given" : "$spef_file is missing"}]), so wire parasitics are estimated from placement"
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

puts $report "\nLatency at the slow corner (SS), parasitics $parasitics."
puts $report "Each figure is the rising clock arrival at a sink's clock pin, in ps.\n"
puts $report [format "%-9s %-9s %6s %9s %9s %9s" clock sinks count min max skew]
foreach clock_name $clocks {

    # Take the timer's own sinks and hold them to the walk's count
    set pins(register) {}
    set pins(macro) {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        lappend pins([expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]) $pin
    }
    set timed_macros {}
    foreach pin $pins(macro) { lappend timed_macros [get_full_name $pin] }
    foreach iterm $sinks($clock_name,macro) {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$name ni $timed_macros} { lappend pins(macro) [get_pins $name] }
    }
    foreach kind {register macro} {
        if {[llength $pins($kind)] != [llength $sinks($clock_name,$kind)]} {
            lappend errors "$clock_name: the timer finds [llength $pins($kind)] $kind clock pins, the walk [llength $sinks($clock_name,$kind)]"
        }
    }

    # Latency at each kind of sink
    set all_low {}
    set all_high {}
    foreach kind {register macro} {
        set low {}
        set high {}
        foreach pin $pins($kind) {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
                lappend errors "$clock_name: no clock arrival at [get_full_name $pin]"
                continue
            }
            lappend low $early
            lappend high $late
        }
        if {[llength $low] == 0} continue
        set minimum [tcl::mathfunc::min {*}$low]
        set maximum [tcl::mathfunc::max {*}$high]
        lappend all_low $minimum
        lappend all_high $maximum
        puts $report [format "%-9s %-9s %6d %9.1f %9.1f %9.1f" $clock_name $kind [llength $low] $minimum $maximum [expr {$maximum - $minimum}]]
        say [format "%s: %d %s pins, insertion %.1f to %.1f ps, skew %.1f ps" $clock_name [llength $low] $kind $minimum $maximum [expr {$maximum - $minimum}]]
    }
    if {[llength $all_low]} {
        set minimum [tcl::mathfunc::min {*}$all_low]
        set maximum [tcl::mathfunc::max {*}$all_high]
        puts $report [format "%-9s %-9s %6d %9.1f %9.1f %9.1f" $clock_name all \
            [expr {[llength $pins(register)] + [llength $pins(macro)]}] $minimum $maximum [expr {$maximum - $minimum}]]
        say [format "%s: all sinks, insertion %.1f to %.1f ps, skew %.1f ps" $clock_name $minimum $maximum [expr {$maximum - $minimum}]]
    }
}
puts $report ""
close $report

# Append OpenSTA's own latency report
foreach clock_name $clocks {
    report_clock_latency -clock $clock_name -digits 1 >> $report_file
}
say "report written to $report_file"
finish $errors
