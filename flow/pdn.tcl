# Power grid

source flow/settings.tcl
set stage_input $flow_build/3_taps.odb
source flow/load.tcl

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2 and straps on M7. The M7 straps are the block's supply
# pins, since the chip grid lands on M7.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] -pitch $strap_pitch -offset 1.60

# Drop the rails straight to M7 by via stacks, so M3 to M5 carry only vias.
# V6 cuts stand 78 nm apart, since pdngen's default 34 nm breaks the deck's
# 45 nm cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 2

# Add the M6 straps in a grid of their own. Within the rails' grid, pdngen
# would route the rails' stacks through M6 straps, which run parallel to the
# rails and never cross them. Each strap lies midway between two rails, so no
# stack's M6 landing touches it: at an offset of 0.055 the VDD straps lay on
# VSS rails' landings and shorted the supplies. The rails' stacks land on M6
# with 54 nm tall pads, which leave 216 nm between two rails; a 160 nm strap
# stood 28 nm from them, under the deck's 32 nm (M6.S.1, 2,006 markers in
# the corrected-grid route), and M6 allows no width between 32 and 160 nm.
# So the straps take the minimum width, 92 nm clear of the landings, at half
# the pitch. The rails reach M7 by their own stacks, so the M6 straps only
# tie the M7 straps together across the rows.
define_pdn_grid -name mesh
add_pdn_stripe -grid mesh -layer M6 -width 0.032 -spacing 1.588 -pitch 3.24 -offset 0.135
add_pdn_stripe -grid mesh -layer M7 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] -pitch $strap_pitch -offset 1.60
add_pdn_connect -grid mesh -layers {M6 M7} -cut_pitch {0.078 0.078}

# Reach each macro's M4 supply pins from the M7 straps above it
define_pdn_grid -name macros -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch {0.078 0.078}

pdngen

# Keep a rail's stack at every n-th strap of its supply only
source flow/pdn_stagger.tcl
stagger_rail_stacks $strap_pitch 0.27 $rail_stack_every

# Measure the share of M6 and M7 track length that the straps and their
# spacing take over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set report [open $flow_build/reports/pdn.txt w]
foreach layer_name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set spacing [$layer getSpacing]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set taken 0.0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$vertical} {
                    set across [expr {[$box getDX] + 2 * $spacing}]
                    set along [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
                } else {
                    set across [expr {[$box getDY] + 2 * $spacing}]
                    set along [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
                }
                if {$along > 0 && ($vertical ? [$box getDY] : [$box getDX]) > 10 * $dbu} {
                    set taken [expr {$taken + double($across) * $along}]
                }
            }
        }
    }
    set share [expr {100.0 * $taken / ([$core dx] * double([$core dy]))}]
    puts $report [format "grid share of %s tracks: %.1f%%" $layer_name $share]
    puts [format "pdn: grid share of %s tracks %.1f%%" $layer_name $share]
}
close $report

write_db $flow_build/4_pdn.odb
