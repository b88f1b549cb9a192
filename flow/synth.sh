#!/bin/sh
# Synthesis through ORFS
set -e
build="$FLOW_BUILD"
work="$(realpath -m "$build/orfs")"
results="$work/results/asap7/kingklip_rxq/base"

# Start from an empty work folder, so ORFS's own date checks never skip a step
rm -rf "$work"
mkdir -p "$build/reports"

# Run Yosys through ORFS up to the netlist
env -u MAKEFLAGS -u MFLAGS make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$(realpath flow/config.mk)" WORK_HOME="$work" PLATFORM_DIR="$PLATFORM_DIR" \
    PROJECT_DIR="$(pwd)" RTL_FILES="$RTL_FILES" NUM_CORES="$NUM_CORES" DONT_USE_CELLS="$DONT_USE_CELLS" \
    "$results/1_2_yosys.v"
cp "$results/1_2_yosys.v" "$build/1_synth.v"

# Count cells
openroad -exit -no_init -no_splash flow/cell_count.tcl | tee "$build/reports/synth_cells.txt"
