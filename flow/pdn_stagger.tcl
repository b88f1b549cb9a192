# Thin out the rails' via stacks to the M7 straps
#
# pdngen drops a stack from the rail to the M7 strap at every crossing of a
# rail with a strap of its supply. Each stack lands on M4 with a pad 46 nm
# tall and on M6 with one 54 nm tall, which close 3 of the 11 M4 tracks and 2
# of the 8 M6 tracks in every 0.54 um of height at each strap. The straps of
# the two supplies stand 3.2 um apart, so every 3.2 um east-west routing
# crosses a column with about a quarter of M4 and M6 closed, and in the
# descriptor control channel 790 of 843 overflowed gcells of global route lay
# on those columns (Reclaim pipeline, routed).
#
# So each rail keeps a stack at every n-th strap of its supply only, and
# neighbouring rails of one supply step on by one strap, which leaves 1/n of
# the pads in every strap column. A rail segment keeps its first and last
# stacks, so that no rail end hangs further from a stack than before. Between
# two stacks a rail then runs n strap pitches. The rails' M1 and M2 in
# parallel give about 28 ohm/um (the platform's RC settings). Each VDD rail
# feeds 0.54 um of rows, which draw about 4.9 uA/um2 (report_power with an
# input activity of 0.2 on the clock tree database: 131 mW of standard cells
# at 0.63 V over 42,700 um2 of rows), so 2.6 uA per um of rail. The drop
# midway is 2.6 uA/um * 28 ohm/um * (n * 6.4 um)^2 / 8: 0.4 mV with every
# stack, 1.5 mV at n = 2, 3.4 mV at n = 3 and 6.0 mV at n = 4, against the
# 21 mV budget.

proc stagger_rail_stacks {strap_pitch row_height every} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set pitch [expr {round($strap_pitch * $dbu)}]
    set row [expr {round($row_height * $dbu)}]
    set removed 0
    set kept 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        # Rail segments on M2 and the stacks' parts, keyed by the centre of
        # each part, so that a stack's vias and pads gather under one key
        set rails {}
        array unset parts
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set cx [expr {([$box xMin] + [$box xMax]) / 2}]
                set cy [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set name [[$box getBlockVia] getName]
                    } else {
                        set name [$via getName]
                    }
                    # The M1 to M2 arrays run along the rails and stay
                    if {[string match -nocase via1_2* $name]} continue
                    lappend parts([list $cx $cy]) [list $box $name]
                } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getDX] > [$box getDY]} {
                    lappend rails [list [$box xMin] [$box xMax] $cy]
                } elseif {[[$box getTechLayer] getName] in {M3 M4 M5 M6} && [$box getDX] < 200 && [$box getDY] < 200} {
                    lappend parts([list $cx $cy]) [list $box pad]
                }
            }
        }
        # A stack is the group of parts at one point that holds a V2 via,
        # which only the rails' stacks have
        array unset stacks
        foreach key [array names parts] {
            set has_v2 0
            foreach part $parts($key) {
                if {[string match -nocase via23* [lindex $part 1]]} { set has_v2 1 }
            }
            if {!$has_v2} continue
            lassign $key cx cy
            set found 0
            foreach rail $rails {
                lassign $rail x0 x1 ry
                if {$ry == $cy && $cx >= $x0 && $cx <= $x1} {
                    lappend stacks([list $x0 $x1 $ry]) $key
                    set found 1
                    break
                }
            }
            if {!$found} { error "pdn_stagger: $net_name stack at ($cx, $cy) stands on no M2 rail" }
        }
        foreach rail [array names stacks] {
            set keys [lsort -integer -index 0 $stacks($rail)]
            if {[llength $keys] < 3} {
                incr kept [llength $keys]
                continue
            }
            set rail_index [expr {(([lindex $rail 2] - [$core yMin]) / $row) / 2}]
            set first [lindex $keys 0]
            set last [lindex $keys end]
            foreach key $keys {
                set strap_index [expr {round(double([lindex $key 0]) / $pitch)}]
                if {($strap_index + $rail_index) % $every == 0 || $key eq $first || $key eq $last} {
                    incr kept
                    continue
                }
                # Destroy the other parts before their own arrays change
                foreach part $parts($key) {
                    odb::dbSBox_destroy [lindex $part 0]
                }
                incr removed
            }
        }
    }
    puts "pdn_stagger: $kept rail stacks kept, $removed removed, one in $every straps"
    if {$removed == 0} { error "pdn_stagger: no stack removed, the grid was not read as expected" }
    return $removed
}
