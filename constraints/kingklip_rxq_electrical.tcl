# Drivers, loads and derates

# Drive and load every port. Timing views are written without the drivers,
# since a timing model would count the clock port's driver into every arc.
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Apply on-chip variation to cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros ship one typical Liberty view and none at SS or FF, so their
# delays take 10% instead of 5% to cover the corners.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_32x46} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
