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
# Hold is repaired after the tree and after global route to HOLD_SLACK_MARGIN on estimated wires,
# and the ECO stage repairs it to 15 ps on the extracted ones. Routed, hold reads up to 12.3 ps
# worse than its global route estimate (channel_final_eco_01: -2.3 ps after a 10 ps repair), so
# the final partition's ECO stage added 969 hold buffers in its datapath column, placed at 57.5%,
# and its incremental route ended at 1,079 markers there after 64 passes, while the full route of
# the same column had converged. The final partition therefore repairs hold to 20 ps before its
# route, so that the full route places the wires of most of those buffers. The base partition,
# whose ECO route converges at 48.0%, keeps its 10 ps.
ifeq ($(FLOW_VARIANT),final)
export HOLD_SLACK_MARGIN = 20
else
export HOLD_SLACK_MARGIN = 10
endif
export SKIP_REPORT_METRICS = 1
