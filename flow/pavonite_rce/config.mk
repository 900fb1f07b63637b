export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW = $(PROJECT_DIR)/flow/pavonite_rce
export COMMON_FLOW = $(PROJECT_DIR)/flow/common

export DESIGN_NAME = pavonite_rce
export DESIGN_NICKNAME = pavonite_rce
export PLATFORM = asap7

# sources
# The partitions are black boxes here, timed by their abstract. The slang front end still parses
# the modules below a black box, so the channel's files are read too.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv $(PROJECT_DIR)/rtl/top/*.sv \
                                         $(PROJECT_DIR)/rtl/channel/*.sv))
export SYNTH_BLACKBOXES = stripe_channel
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/pavonite_rce/func.sdc
export SDC_FILE = $(CONSTRAINTS_SDC)

# libraries and corners
export CHANNEL_VIEWS ?= $(PROJECT_DIR)/build/stripe_channel/results/asap7/stripe_channel/base
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(CHANNEL_VIEWS)/stripe_channel.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(CHANNEL_VIEWS)/stripe_channel_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(CHANNEL_VIEWS)/stripe_channel_fast.lib

# synthesis
export ADDER_MAP_FILE =
export POST_SYNTH_TCL = $(TOP_FLOW)/synth.tcl

# floorplan, macros, taps, power grid and pins
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pins.tcl
export MAX_ROUTING_LAYER = M7

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# At the platform's 0.60 the south half of the spine packs to 70 to 90% after the tree and hold
# repair, and detailed routing starts with thousands of violations, most on M2. The spine has room
# for the cells at half that density.
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/report_place.tcl
export SKIP_REPORT_METRICS = 1
