# Broken macro row case

# Read the database with its power grid
read_db $::env(FLOW_BUILD)/4_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slide the second tag macro 20 um west, onto the first, away from the vias
# that join its supply pins to the grid
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {tag\D*1} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - 20 * $dbu}] $y
        $inst setPlacementStatus FIRM
        puts "layout_broken: moved [$inst getName] 20 um west"
        set moved $inst
    }
}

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
