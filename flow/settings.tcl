# kingklip_rxq flow settings

set design kingklip_rxq
set flow_build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)

# Libraries
set vt_flavours {LVT SLVT}
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_32x46}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Floorplan
set target_utilization 0.52
# Core outline fixed at RTL freeze (the RTL of commit 5367451): die 480.60 x
# 123.39 um, core 476.28 x 119.07 um, 51.9% utilization then. The floorplan
# keeps this outline, and the target utilization only sizes a core when the
# outline is empty. Later reasoned RTL changes raise the utilization instead
# of the die; the floorplan stops above the maximum.
set core_outline {476.28 119.07}
set max_utilization 0.55
set aspect_ratio 4.0
set core_margin 2.16
set macro_halo 2.0
set band_min_height 14.0

# M7 straps, which carry the rails' via stacks: width and pitch of each
# supply's straps, VDD and VSS half a pitch apart. A channel that holds rows
# beside a macro must be wide enough for a strap of each supply to cross its
# rails, or those rails are cut off from the grid.
set strap_width 0.544
set strap_pitch 6.40

# A rail keeps its via stack to the M7 straps at one in this many straps of
# its supply (flow/pdn_stagger.tcl). On one clock tree database, keeping one
# in 1, 2, 3 and 4 left 813, 134, 71 and 51 overflowed gcells after the
# global route's first pass (Stack stagger); the rails' own drop midway
# between stacks grows from 0.4 mV to 1.5, 3.4 and 6.0 mV.
set rail_stack_every 3

# Macro row, west to east. A macro entry gives its role, master, a regular
# expression that picks its instance among that master's, and its pin side; a
# pin side of east means the macro is mirrored so that its pin edge faces east.
# A channel entry gives the share of the free width that goes to logic there;
# a channel with a share holds rows, and is at least two halos plus one strap
# pitch and one strap width wide.
set macro_row {
    {channel pcie_write          0.2}
    {macro   doorbell            fakeregfile_32x46 {.}               west}
    {channel doorbell_ring       0}
    {macro   ring_pointers       fakeram_256x64    {pointer}         east}
    {channel ring_manager        0.3}
    {macro   tag0                fakeram_256x128   {tag\D*0}         east}
    {channel classifier          0.8}
    {macro   tag1                fakeram_256x128   {tag\D*1}         west}
    {channel function_pool       0.2}
    {macro   function_pool       fakeram7_256x32   {.}               west}
    {channel descriptor_control  5.95}
    {macro   descriptor0         fakeram_256x128   {lane\W*0\W}      east}
    {channel lanes01             0.6}
    {macro   descriptor1         fakeram_256x128   {lane\W*1\W}      west}
    {channel lanes12             0}
    {macro   descriptor2         fakeram_256x128   {lane\W*2\W}      east}
    {channel lanes23             0.6}
    {macro   descriptor3         fakeram_256x128   {lane\W*3\W}      west}
    {channel writeback           0.9}
    {macro   completion          fakeram_256x128   {writeback|completion} west}
    {channel east_edge           0}
}

# Ring configuration stands on the ring pointer macro: role, master, pattern, pin side, base
set macro_stacked {
    {ring_config fakeram_256x64 {config} east ring_pointers}
}
# Gap between a stacked macro and its base. The upper macro's lowest pin
# (rd_out[0]) sits 48 nm above its edge, and abutted that left it 48 nm from
# the lower macro's M4 blockage, a wide shape that needs 72 nm (M4 spacing
# table); the router left that one M4 spacing violation in both routed runs
# (First route, Corrected grid, routed). Two M4 pitches clear it with margin.
set macro_stack_gap 0.096

# Scan
set core_chains 15
set pcie_chains 1
set chain_balance 0.05
