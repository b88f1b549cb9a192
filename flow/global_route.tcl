# Global route and repair

source flow/settings.tcl
set ::clock_tree_built 1
set stage_input $flow_build/9_cts.odb
source flow/load.tcl
source flow/reports.tcl

# Keep tracks free for the detailed router, most on M2 and M3, where pin
# access and the rails' vias crowd them
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# Route, with up to 30 extra iterations (about 1.2 minutes each at six
# threads on this design). A route that keeps overflow after them is still
# written, so that detailed routing and the later stages run on it; the
# overflow stands in the log and the congestion report, and the run record
# gives it.
pin_access
global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $flow_build/reports/grt_congestion.rpt -verbose

# Repair with global-route parasitics at both corners, rerouting what moved
estimate_parasitics -global_routing
report_stage_timing grt_before_repair
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/reports/grt_congestion_repaired.rpt
check_placement -verbose

write_db $flow_build/10_global_route.odb

estimate_parasitics -global_routing
report_stage_timing grt
