# Fill

source flow/settings.tcl
set ::clock_tree_built 1
set stage_input $flow_build/12_eco_post.odb
source flow/load.tcl

# Fill every gap in every row. Decap cells would break spacing to the
# routed wires at this point, so the rows take plain fillers only, of both
# Vt flavours: the placer fills beside an SLVT cell with SLVT fill.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $flow_build/13_fill.odb
