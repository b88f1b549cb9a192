# kingklip_rxq scan shift mode

set constraints [file dirname [info script]]

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name pcie_clk -period 10000 [get_ports pcie_clk]
set_clock_uncertainty -setup 60 [get_clocks {core_clk pcie_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk pcie_clk}]

# Hold scan_en high while shifting. This selects SI at every scan flop and
# opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

source $constraints/kingklip_rxq_electrical.tcl

# Port budgets in ps
set budget_south 2000
set budget_north 2000
set budget_west 2000
set budget_east 2000
source $constraints/kingklip_rxq_ports.tcl

source $constraints/kingklip_rxq_crossings.tcl
