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

# Route, with up to 30 extra iterations; the router stops at the first with
# no overflow. Each takes about 1.5 minutes on this design. Five left 64
# overflowed gcells on the outline of the margin route, and 146 on the
# outline fixed at RTL freeze, all in the descriptor control's channel; on
# that outline's placed database the route probe's first pass left 1,173,
# and the same route with 40 allowed iterations ended with none after its
# third, in 3.5 minutes (Fixed outline). A route that keeps overflow is
# still written, so that the later stages run on it; the overflow stands in
# the log, the congestion report and the run record.
set congestion_iterations 30
pin_access
global_route -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $flow_build/reports/grt_congestion.rpt -verbose

# Repair with global-route parasitics at both corners, rerouting what moved
estimate_parasitics -global_routing
report_stage_timing grt_before_repair
# Repair slew against 70% of the limit: routed nets ran 0.32 to 0.47 ns at
# SS against 320 ps where global route had read them within it (Corrected
# grid, routed), and 71 pins still ran over it with 80% (One stack in 3,
# routed).
# Repair setup to 40 ps above the period: the routed and extracted database
# of One stack in 3 lost 80 to 97 ps against this stage's estimate on the
# paths that cross the descriptor control's channel (the classifier's queue
# number to the lanes' macro enables and the fill decision), where global
# route read them within 5 ps. The margin keeps part of that loss in hand
# for the detailed route; it is a repair target only, and no constraint
# changes.
set grt_setup_margin 40
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
global_route -start_incremental
detailed_placement
# The router takes its options afresh at each call, so the incremental
# route gets the same iteration limit and keeps its overflow too
global_route -end_incremental -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $flow_build/reports/grt_congestion_repaired.rpt

# Repair again on the rerouted nets, since legalizing the repaired cells and
# routing their nets again around the congested channel undoes much of the
# first round
estimate_parasitics -global_routing
report_stage_timing grt_first_round
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $flow_build/reports/grt_congestion_second_round.rpt
check_placement -verbose

write_db $flow_build/10_global_route.odb

estimate_parasitics -global_routing
report_stage_timing grt
