# Repair and detailed placement

source flow/settings.tcl
set stage_input $flow_build/7_scan_stitch.odb
source flow/load.tcl
source flow/reports.tcl

# Repair slew, capacitance, fanout and long wires at both corners
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $flow_build/8_placed.odb

# Report setup at the slow corner and hold at the fast one, with ideal clocks
estimate_parasitics -placement
report_stage_timing place
