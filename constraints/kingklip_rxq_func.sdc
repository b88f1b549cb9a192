# kingklip_rxq functional mode

set constraints [file dirname [info script]]

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name pcie_clk -period 2000 [get_ports pcie_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks pcie_clk]
set_clock_uncertainty -hold 8 [get_clocks pcie_clk]

# Hold scan_en low in functional operation. This selects D at every scan flop
# and holds every clock gate's test enable low.
set_case_analysis 0 [get_ports scan_en]

source $constraints/kingklip_rxq_electrical.tcl

# Port budgets in ps
set budget_south 530
set budget_north 470
set budget_west 1000
set budget_east 530
source $constraints/kingklip_rxq_ports.tcl

source $constraints/kingklip_rxq_crossings.tcl
