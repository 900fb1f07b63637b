# clock tree to GDS, on top of the settings through placement
include $(dir $(DESIGN_CONFIG))config.mk

# clock tree
# cts_pre.tcl builds the trunk to the partitions and the top's register net; the builder then works
# only below it, on the nets that cts_pre.tcl adds to CTS_ARGS.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12f_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER = M5
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BACKEND_SDC = $(PROJECT_DIR)/constraints/pavonite_rce/flow.sdc
export HOLD_SLACK_MARGIN = 10

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
