# Unmatched constraint case

# Name a port that the block does not have
set_false_path -hold -from [get_ports host_fetch_rsp_parity]
