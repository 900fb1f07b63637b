export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export CHANNEL_FLOW = $(PROJECT_DIR)/flow/stripe_channel
export COMMON_FLOW = $(PROJECT_DIR)/flow/common

export DESIGN_NAME = stripe_channel
export DESIGN_NICKNAME = stripe_channel
export PLATFORM = asap7

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/common/rce_pkg.sv \
                       $(PROJECT_DIR)/rtl/common/rce_clock_gate.sv \
                       $(PROJECT_DIR)/rtl/common/rce_sram_64x256.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/channel/*.sv))
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/stripe_channel/func.sdc
export SDC_FILE = $(CONSTRAINTS_SDC)

# libraries and corners
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ADDER_MAP_FILE =
export POST_SYNTH_TCL = $(COMMON_FLOW)/scan_swap.tcl

# floorplan, macros, taps, power grid and pins
export PRE_FLOORPLAN_TCL = $(CHANNEL_FLOW)/outline.tcl
export MACRO_PLACEMENT_TCL = $(CHANNEL_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(CHANNEL_FLOW)/pdn.tcl
export POST_PDN_TCL = $(CHANNEL_FLOW)/pins.tcl
export MAX_ROUTING_LAYER = M6

# placement
# All logic stands in the strip between the SRAM columns, which it fills to about 63%.
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/check_place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/report_place.tcl
