FLOW_DIR       := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR    := $(abspath $(FLOW_DIR)/..)

# DESIGN
export PLATFORM      = asap7
export DESIGN_NAME   = rac
export DESIGN_NICKNAME = rac
RTL_DIR             ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE      = $(PROJECT_DIR)/constraints/rac_func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
MACRO_NAMES = fakeregfile_128x64 fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
# The fakeregfile and fakeram7 macros have no layout in the kit's GDS.
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# The first threshold voltage gives the flip-flops and the tie and tap cells.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 909
export ABC_AREA       = 0
# The stock full-adder map (FAx1, HAxp5) gives slow carry chains at this clock, so adders go through ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export SYNTH_HIERARCHICAL = 0
export NUM_CORES      = 4
export SKIP_REPORT_METRICS = 1
# Clock gates inferred from the registers' enables, ahead of the flip-flop mapping (flow/synth.tcl)
export SYNTH_SCRIPT  = $(FLOW_DIR)/synth.tcl
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 8
