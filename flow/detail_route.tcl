# Detailed route

source flow/settings.tcl
set ::clock_tree_built 1
set stage_input $flow_build/10_global_route.odb
source flow/load.tcl

if {![grt::have_routes]} { error "detail_route: the database holds no global routes" }

# At most 30 search-and-repair iterations: on this design each later one
# takes many minutes, and the violations that remain stand in the DRC report
# and the run record. A report after every iteration shows which kinds of
# violation stay and where, while the router still runs.
detailed_route \
    -droute_end_iter 30 \
    -output_drc $flow_build/reports/drt_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose 1

check_antennas -report_file $flow_build/reports/drt_antennas.txt
write_db $flow_build/11_route.odb

# Extract after writing the database, since extraction drops the router's patches
source flow/extract.tcl
extract_routed $flow_build/11_route.spef
