# Port delays by interface

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set pcie_outside [at_mean_arrival pcie_clk]

# South edge: parser and response streams
set south_inputs [get_ports {meta_valid meta_data[*] rsp_ready}]
set south_outputs [get_ports {meta_ready rsp_valid rsp_data[*]}]
set_input_delay {*}$core_outside -max $budget_south $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max $budget_south $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# North edge: host DMA engine
set north_inputs [get_ports {host_fetch_req_credit host_fetch_rsp_* host_cmd_credit host_ack_* host_wb_credit}]
set north_outputs [get_ports {host_fetch_req_valid host_fetch_req_addr[*] host_fetch_req_tag[*] host_cmd_valid host_cmd_data[*] host_wb_valid host_wb_addr[*] host_wb_mask[*] host_wb_data[*]}]
set_input_delay {*}$core_outside -max $budget_north $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max $budget_north $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# West edge: doorbells on pcie_clk
set west_inputs [get_ports {db_valid db_data[*]}]
set west_outputs [get_ports db_ready]
set_input_delay {*}$pcie_outside -max $budget_west $west_inputs
set_input_delay {*}$pcie_outside -min 0 $west_inputs
set_output_delay {*}$pcie_outside -max $budget_west $west_outputs
set_output_delay {*}$pcie_outside -min 0 $west_outputs

# East edge: scan. Chains 0 to 14 shift on core_clk and chain 15 on pcie_clk.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max $budget_east $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $budget_east $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$pcie_outside -max $budget_east [get_ports {scan_in[15]}]
set_input_delay {*}$pcie_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pcie_outside -max $budget_east [get_ports {scan_out[15]}]
set_output_delay {*}$pcie_outside -min 0 [get_ports {scan_out[15]}]
