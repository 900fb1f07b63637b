# clock tree to GDS, on top of the settings through placement
include $(dir $(DESIGN_CONFIG))config.mk

# clock tree
# LVT BUFx12f on M5 and M6 keeps the tree within its 250 ps of insertion. The clock gates' branches
# are deeper than the free one, so the builder evens out the levels. Timing repair waits for
# cts_post.tcl, which hangs the SRAMs on the tree and reads the port budgets from it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12f_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER = M5
export PRE_CTS_TCL = $(CHANNEL_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(CHANNEL_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BACKEND_SDC = $(PROJECT_DIR)/constraints/stripe_channel/flow.sdc
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1
