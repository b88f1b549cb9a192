# Synthesized cell count

set design kingklip_rxq
set platform $::env(PLATFORM_DIR)
set netlist $::env(FLOW_BUILD)/1_synth.v
source $platform/liberty_suppressions.tcl

# Read the slow corner and the netlist
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_32x46} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
}
read_verilog $netlist
link_design $design

# Classify every instance by its master
array set count {total 0 macro 0 buffer 0 tie 0 inverter 0 register 0 clock_gate 0 slvt 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    incr count(total)
    if {[$master isBlock]} {
        incr count(macro)
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {![info exists kind($name)]} {
        set lib_cell [sta::find_liberty_cell $name]
        if {[string match TIE* $name]} {
            set kind($name) tie
        } elseif {[string match ICG* $name]} {
            set kind($name) clock_gate
        } elseif {$lib_cell ne "NULL" && [$lib_cell is_buffer]} {
            set kind($name) buffer
        } elseif {$lib_cell ne "NULL" && [$lib_cell is_inverter]} {
            set kind($name) inverter
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
            set kind($name) register
        } else {
            set kind($name) logic
        }
    }
    if {$kind($name) ne "logic"} { incr count($kind($name)) }
    if {[string match *_SL $name]} { incr count(slvt) }
}
set cells [expr {$count(total) - $count(macro)}]
set logic [expr {$cells - $count(buffer) - $count(tie)}]

puts "synth cells: standard cells          $cells"
puts "synth cells: logic (no buffers, ties) $logic"
puts "synth cells: buffers                 $count(buffer)"
puts "synth cells: ties                    $count(tie)"
puts "synth cells: inverters               $count(inverter)"
puts "synth cells: registers               $count(register)"
puts "synth cells: clock gates             $count(clock_gate)"
puts "synth cells: macros                  $count(macro)"
puts [format "synth cells: SLVT share            %.1f%%" [expr {100.0 * $count(slvt) / max(1, $cells)}]]
puts [format "synth cells: cell area             %.1f um2" $cell_area]
puts [format "synth cells: macro area            %.1f um2" $macro_area]
