# Macro, tap and supply checks

source flow/settings.tcl
set stage_input $flow_build/4_pdn.odb
if {[info exists ::env(CI_LAYOUT_ODB)]} { set stage_input $::env(CI_LAYOUT_ODB) }
source flow/load.tcl
set problems 0

# Check that macros and taps sit legally. Standard cells are not placed yet in
# this database, so they are taken out of this session before the check.
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed]} { odb::dbInst_destroy $inst }
}
if {[catch {check_placement -verbose} message]} {
    puts "ci_layout: FAIL: illegal macro or tap placement: $message"
    incr problems
} else {
    puts "ci_layout: macros and taps placed legally"
}

# Check that each supply net's grid is connected and reaches every macro and tap
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $flow_build/reports/ci_grid_$net.rpt} message]} {
        puts "ci_layout: FAIL: $net grid: $message"
        incr problems
    } else {
        puts "ci_layout: $net grid connected"
    }
}

if {$problems} {
    puts "ci_layout: FAIL ($problems)"
    exit 1
}
puts "ci_layout: PASS"
