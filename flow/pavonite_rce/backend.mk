# clock tree to GDS, on top of the settings through placement
include $(dir $(DESIGN_CONFIG))config.mk

# clock tree
# The builder makes the tree of the top's own registers. cts_post.tcl then gives each partition
# and each SRAM a branch of its own from the clock port, timed against that tree. A partition's
# registers are clocked CHANNEL_CLOCK_LATENCY after its clock pin, the routed partition's own mean
# as its views give it. Without -balance_levels the builder's gated and free branches arrived
# 383 to 561 ps at SS (top_route_01), which took 1,161 delay buffers to even out.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12f_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER = M5
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CHANNEL_CLOCK_LATENCY ?= $(shell awk '$$1 == "register_mean" {print $$2}' $(CHANNEL_VIEWS)/stripe_channel_clock_slow.txt)
export BACKEND_SDC = $(PROJECT_DIR)/constraints/pavonite_rce/flow.sdc
export HOLD_SLACK_MARGIN = 10
# The hold requirement that flat timing of both netlists sets, for the repairs after the tree and
# in the ECO stage (flow/common/eco.tcl): the partitions' early cell delays derated to 0.90, and
# every input read 10 ps earlier (eco_port_hold.tcl, ECO_HOLD_PORT_MARGIN).
export ECO_HOLD_BLOCK_DERATE = 0.90
export ECO_HOLD_PORTS_TCL = $(TOP_FLOW)/eco_port_hold.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
