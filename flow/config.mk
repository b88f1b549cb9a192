# kingklip_rxq synthesis settings

export DESIGN_NAME = kingklip_rxq
export PLATFORM = asap7

# Sources
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/kingklip_rxq_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Macros
MACRO_MASTERS = fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Map at the slow corner, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Build adders from plain gates, which time better than the platform's FAx1 and HAxp5
export ADDER_MAP_FILE =

# Skip Yosys's FSM extraction, which ran for over 35 minutes on this RTL without
# finishing. State registers then keep their RTL encoding and names. The
# generic ABC pass stays on: without it (-noabc) the netlist had 68 ps less
# setup slack before placement for the same cell count.
export SYNTH_ARGS = -nofsm
