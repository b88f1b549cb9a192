# Clock net cut case

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Move every pin on the pcie_clk port's net to a new net, which nothing drives
set port_net [[$block findBTerm pcie_clk] getNet]
set floating [odb::dbNet_create $block pcie_clk_cut]
set moved 0
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $floating
    incr moved
}
if {$moved == 0} {
    error "clock_net_cut: the pcie_clk net has no pins to move"
}
puts "clock_net_cut: $moved pins moved off the pcie_clk net"

write_db $::env(CHECK_CUT_ODB)
