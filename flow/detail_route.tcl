# Detailed route

source flow/settings.tcl
set ::clock_tree_built 1
set stage_input $flow_build/10_global_route.odb
source flow/load.tcl

if {![grt::have_routes]} { error "detail_route: the database holds no global routes" }

# At most five search-and-repair iterations. On the corrected-grid route the
# router went from 98,838 violations after the first iteration to 183 after
# the fifth and 1 from the fourteenth on; on the one-stack-in-two grid of
# this RTL each of the first three took 25 to 29 minutes at twelve threads
# (Corrected grid, routed; Stack stagger). Five keep the route, the ECO, the
# views and a whole sign-off run within one working session, and the ECO
# routes again every net that the router left a violation on. The violations
# that remain stand in the DRC report and the run record. A report after
# every iteration shows which kinds of violation stay and where, while the
# router still runs.
detailed_route \
    -droute_end_iter 5 \
    -output_drc $flow_build/reports/drt_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose 1

check_antennas -report_file $flow_build/reports/drt_antennas.txt
write_db $flow_build/11_route.odb

# Extract after writing the database, since extraction drops the router's patches
source flow/extract.tcl
extract_routed $flow_build/11_route.spef
