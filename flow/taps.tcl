# Well taps

source flow/settings.tcl
set stage_input $flow_build/2_floorplan.odb
source flow/load.tcl

# Cut the rows a halo away from each macro, then tap every row segment at both
# ends and every 25 um, so that short rows beside the macros are tapped too
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

write_db $flow_build/3_taps.odb
