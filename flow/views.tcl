# Hand-off views, one corner a session

source flow/settings.tcl
set view_corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $view_corner]
set views $flow_build/views
file mkdir $views

source $platform/liberty_suppressions.tcl
foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    }
}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $flow_build/final.odb

# Leave the ports' driving cells out, since a timing model counts the clock
# port's driver into every arc
set ::views_without_drivers 1
set ::clock_tree_built 1
read_sdc constraints/kingklip_rxq_func.sdc
set_propagated_clock [all_clocks]
read_spef $flow_build/final.spef

write_timing_model -library_name kingklip_rxq_$view_corner $views/kingklip_rxq_$view_corner.lib

# Write the corner-free views once, with the slow session
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/kingklip_rxq.lef
    write_sdc -no_timestamp $views/kingklip_rxq.sdc
    file copy -force $flow_build/final.v $views/kingklip_rxq.v
    file copy -force $flow_build/final.spef $views/kingklip_rxq.spef
    file copy -force $flow_build/final.gds $views/kingklip_rxq.gds
}
