# Final database, netlist and timing

source flow/settings.tcl
set ::clock_tree_built 1
set stage_input $flow_build/13_fill.odb
source flow/load.tcl
source flow/reports.tcl
source flow/extract.tcl

write_db $flow_build/final.odb
write_def $flow_build/final.def

# Leave taps, fill and decap out of the netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
    }
}
write_verilog $flow_build/final.v -remove_cells $physical_only

# Report final timing with extracted parasitics at both corners
extract_routed $flow_build/final.spef
report_stage_timing final
report_clock_skew -setup -digits 1 > $flow_build/reports/final_skew.txt
report_clock_skew -hold -digits 1 >> $flow_build/reports/final_skew.txt
