# Global route probe of a database with and without the rail stacks thinned
#
# Routes the database in PROBE_DB as the global route stage does first (same
# layer adjustments, five extra iterations, no repair), after keeping one in
# PROBE_STAGGER of each rail's stacks when it is above 1, and writes the
# congestion report to PROBE_OUT.rpt. Used for the run record "Stack
# stagger":
#   FLOW_BUILD=build/flow PLATFORM_DIR=$PWD/build/platform/asap7_7m \
#   PROBE_DB=build/flow/9_cts.odb PROBE_STAGGER=2 PROBE_OUT=build/probe_2 \
#   openroad -exit -no_init -no_splash -threads 1 scripts/stagger_probe.tcl

source flow/settings.tcl
set stage_input $::env(PROBE_DB)
source flow/load.tcl
if {$::env(PROBE_STAGGER) > 1} {
    source flow/pdn_stagger.tcl
    stagger_rail_stacks $strap_pitch 0.27 $::env(PROBE_STAGGER)
}
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 5 -allow_congestion -skip_large_fanout_nets 1000 \
    -congestion_report_file $::env(PROBE_OUT).rpt -verbose
