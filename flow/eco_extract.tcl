# ECO: extract the swapped database and report its timing

source flow/settings.tcl
set ::clock_tree_built 1
set stage_input $flow_build/12_eco.odb
source flow/load.tcl
source flow/reports.tcl
source flow/extract.tcl

extract_routed $flow_build/12_eco.spef
report_stage_timing eco

# Pins over the slew limit with the extracted result, at the slow and fast
# corners (signoff's electrical check judges them)
foreach corner {slow fast} {
    set listing $flow_build/reports/eco_slew_extracted_$corner.txt
    sta::redirect_file_begin $listing
    report_check_types -max_slew -corner $corner -violators
    sta::redirect_file_end
    set handle [open $listing]
    set over [regexp -all -line {\(VIOLATED\)} [read $handle]]
    close $handle
    puts "eco: $over pins over the slew limit at the $corner corner after extraction ($listing)"
}
