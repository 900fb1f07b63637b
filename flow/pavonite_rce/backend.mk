# clock tree to GDS, on top of the settings through placement
include $(dir $(DESIGN_CONFIG))config.mk

# clock tree
# The builder makes the tree of the top's own registers. cts_post.tcl then gives each partition
# and each SRAM a branch of its own from the clock port, timed against that tree. A partition's
# registers are clocked CHANNEL_CLOCK_LATENCY after its clock pin, the routed partition's own mean
# as its views give it. The builder balances levels, because without that its gated and free
# branches arrive nearly 200 ps apart at SS and take over a thousand delay buffers to even out.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12f_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER = M5
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CHANNEL_CLOCK_LATENCY ?= $(shell awk '$$1 == "register_mean" {print $$2}' $(CHANNEL_VIEWS)/stripe_channel_clock_slow.txt)
# extra clock lag in ps at SS of a partition's registers, flat at the top
# The top's branch gives the partition's clock pin a slower edge, so flat at the top its registers
# come about 30 ps later after the pin than the partition's own mean (CHANNEL_CLOCK_LATENCY) at
# global route, in both revisions. The tuning on global route estimates (clock_grt.tcl) adds this
# to CHANNEL_CLOCK_LATENCY.
export CHANNEL_CLOCK_PIN_LAG ?= 30
export BACKEND_SDC = $(PROJECT_DIR)/constraints/pavonite_rce/flow.sdc
export HOLD_SLACK_MARGIN = 10
# The hold requirement that flat timing of both netlists sets, for the repairs after the tree and
# in the ECO stage (flow/common/eco.tcl). The partitions' early cell delays are derated to 0.90,
# and every input is read 10 ps earlier (eco_port_hold.tcl, ECO_HOLD_PORT_MARGIN).
export ECO_HOLD_BLOCK_DERATE = 0.90
export ECO_HOLD_PORTS_TCL = $(TOP_FLOW)/eco_port_hold.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
