# Broken macro row case

# Read the database with its power grid
read_db $::env(FLOW_BUILD)/4_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slide the second tag macro west until it covers half of the first, away
# from the vias that join its supply pins to the grid. The distance follows
# the floorplan, so the macros overlap whatever the channel between them.
set tags {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {tag\D*([01])} [$inst getName]]} {
        lappend tags $inst
    }
}
foreach inst $tags {
    if {[regexp {tag\D*0} [$inst getName]]} { set first $inst } else { set moved $inst }
}
if {![info exists first] || ![info exists moved]} { error "layout_broken: tag macros not found" }
set first_box [$first getBBox]
lassign [$moved getLocation] x y
set target [expr {[$first_box xMin] + [$first_box getDX] / 2}]
$moved setPlacementStatus PLACED
$moved setLocation $target $y
$moved setPlacementStatus FIRM
puts [format "layout_broken: moved %s %.1f um west, onto %s" [$moved getName] [expr {($x - $target) / double($dbu)}] [$first getName]]

# Take away the VDD vias that land on it
set box [$moved getBBox]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
            odb::dbSBox_destroy $wire
            incr removed
        }
    }
}
puts "layout_broken: removed $removed VDD vias over it"

write_db $::env(FLOW_BUILD)/tests/layout_broken.odb
