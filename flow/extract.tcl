# Routed parasitics

# Extract the routed wires once and read the result at both corners, since
# the stack's extraction rules carry one process corner
proc extract_routed {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
