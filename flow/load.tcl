# Libraries, views and design

# Suppress the platform's known Liberty warnings
source $platform/liberty_suppressions.tcl

# Read Liberty at the slow and fast corners, macros at both
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
    foreach vt $vt_flavours {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
        }
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# Read the netlist with its views, or a saved database
if {[file extension $stage_input] eq ".v"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours {
        read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $stage_input
    link_design $design
} else {
    read_db $stage_input
}

# Read the functional constraints and wire parasitics
read_sdc constraints/kingklip_rxq_func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Route signals on M2 to M7, clocks from M4, once the tracks exist
if {[file extension $stage_input] ne ".v"} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}
