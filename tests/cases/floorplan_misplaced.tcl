# Misplaced floorplan case

# Read the placed design
read_db $::env(FLOW_BUILD)/8_placed.odb
set block [ord::get_db_block]

# Turn the first tag macro's pins to the west
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {tag\D*0} [$inst getName]]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation [$box xMin] [$box yMin]
    }
}

# Lift the ring configuration macro 5 um off the ring pointer macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {config} [$inst getName]]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [$box xMin] [expr {[$box yMin] + 5000}]
    }
}

# Move scan_en to the north edge
set pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set die [$block getDieArea]
$pin setPlacementStatus PLACED
foreach box [$pin getBoxes] { odb::dbBox_destroy $box }
set x [expr {[$die xMin] + 5000}]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] [expr {$x - 12}] [expr {[$die yMax] - 192}] [expr {$x + 12}] [$die yMax]

write_db $::env(FLOW_BUILD)/tests/floorplan_misplaced.odb
