# Global route probe

source flow/settings.tcl
set stage_input $flow_build/8_placed.odb
source flow/load.tcl

# Route once without repair to judge a placement. Nets of over 1,000 pins are
# left out, because the ideal clock nets of a placed design hold the router
# for hours.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 0 -allow_congestion -skip_large_fanout_nets 1000 \
    -congestion_report_file $flow_build/reports/route_probe_congestion.rpt -verbose
