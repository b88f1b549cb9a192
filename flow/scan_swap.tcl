# Scan flop swap

source flow/settings.tcl
set stage_input $flow_build/4_pdn.odb
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: scan_en drives no net"
}

# Replace each DFFHQN by the SDFH of the same drive and flavour. The flow's
# scan_replace crashes on ASAP7, so the swap is made here in the database.
# Both cells store the inverse of D and drive only QN, so the function is kept.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} $name -> drive flavour]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} { lappend kept "[$inst getName] ($name)" }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $kept]} {
    error "scan_swap: registers without a scan twin: [join $kept {, }]"
}
puts "scan_swap: $swapped flops swapped to SDFH"

# Reconnect supplies of the new cells
global_connect

write_db $flow_build/5_scan_swap.odb
