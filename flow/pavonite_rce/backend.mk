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
# ps at SS: flat at the top, a partition's registers come later after its pin than its own mean,
# since the top's branch gives the pin a slower edge. At global route the middle of the partitions'
# registers came 27 ps (base, top_route_09) and 31 ps (final, top_final_grt_06) after the top's,
# with the partitions timed by CHANNEL_CLOCK_LATENCY alone. The tuning on
# global route estimates (clock_grt.tcl) adds this to CHANNEL_CLOCK_LATENCY.
export CHANNEL_CLOCK_PIN_LAG ?= 30
export BACKEND_SDC = $(PROJECT_DIR)/constraints/pavonite_rce/flow.sdc
export HOLD_SLACK_MARGIN = 10
# The hold requirement that flat timing of both netlists sets, for the repairs after the tree and
# in the ECO stage (flow/common/eco.tcl): the partitions' early cell delays derated to 0.90, and
# every input read 10 ps earlier (eco_port_hold.tcl, ECO_HOLD_PORT_MARGIN).
export ECO_HOLD_BLOCK_DERATE = 0.90
export ECO_HOLD_PORTS_TCL = $(TOP_FLOW)/eco_port_hold.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
