# top level
# The netlist needs only the partition's ports. From the database on, the partition enters as its
# abstract (LEF, slow and fast Liberty) from TOP_VIEWS.
TOP := build/pavonite_rce$(REV_DIR)
TOP_RESULTS := $(call results,pavonite_rce)
TOP_CONFIG := flow/pavonite_rce/config.mk
TOP_VIEWS ?= $(CHANNEL_RESULTS)
TOP_ABSTRACT := $(addprefix $(TOP_VIEWS)/stripe_channel,.lef _slow.lib _fast.lib)
top_orfs = $(call orfs,pavonite_rce) CHANNEL_VIEWS=$(abspath $(TOP_VIEWS))

# The views come from the routed partition. With TOP_VIEWS set to views written elsewhere (from
# the partition's global route, say) and TOP_VIEW_TARGET empty, the top starts without it.
TOP_VIEW_TARGET ?= channel-views

.PHONY: top-netlist top-synth top-floorplan top-global-place top-place
top-netlist:
	@$(STAGE) $(TOP)/stamps/netlist \
	  $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/channel/*.sv)) \
	  constraints/pavonite_rce/func.sdc $(TOP_CONFIG) \
	  -- $(TOP_RESULTS)/1_2_yosys.v \
	  -- $(top_orfs) do-yosys-canonicalize do-yosys
	@$(call netlist_content,$(TOP_RESULTS)/1_2_yosys.v,$(TOP)/netlist_content.v)

top-synth: top-netlist $(TOP_VIEW_TARGET)
	@$(STAGE) $(TOP)/stamps/synth \
	  $(TOP)/netlist_content.v $(TOP_CONFIG) flow/common/scan_swap.tcl flow/pavonite_rce/synth.tcl $(TOP_ABSTRACT) \
	  -- $(TOP_RESULTS)/1_synth.odb \
	  -- $(top_orfs) do-1_synth

top-floorplan: top-synth
	@$(STAGE) $(TOP)/stamps/floorplan \
	  $(TOP)/stamps/synth $(TOP_CONFIG) \
	  $(addprefix flow/pavonite_rce/,outline.tcl floorplan.tcl macro_place.tcl rows.tcl pdn.tcl pins.tcl) \
	  -- $(TOP_RESULTS)/2_floorplan.odb \
	  -- $(top_orfs) do-floorplan

top-global-place: top-floorplan
	@$(STAGE) $(TOP)/stamps/global_place \
	  $(TOP)/stamps/floorplan $(TOP_CONFIG) flow/common/check_place.tcl flow/pavonite_rce/global_place.tcl flow/pavonite_rce/port_cells.tcl \
	  -- $(TOP_RESULTS)/3_3_place_gp.odb \
	  -- $(top_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

top-place: top-global-place
	@$(STAGE) $(TOP)/stamps/place \
	  $(TOP)/stamps/global_place $(TOP_CONFIG) flow/common/report_place.tcl flow/pavonite_rce/report_place.tcl \
	  -- $(TOP_RESULTS)/3_place.odb \
	  -- $(top_orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

top_orfs_backend = $(call orfs_backend,pavonite_rce) CHANNEL_VIEWS=$(abspath $(TOP_VIEWS))
TOP_BACKEND := flow/pavonite_rce/backend.mk

.PHONY: top-cts top-global-route top-route top-final
top-cts: top-place
	@$(STAGE) $(TOP)/stamps/cts \
	  $(TOP)/stamps/place $(TOP_BACKEND) $(addprefix flow/pavonite_rce/,cts_pre.tcl cts_post.tcl clock_grt.tcl eco_port_hold.tcl) \
	  flow/common/scan_stitch.tcl constraints/pavonite_rce/flow.sdc constraints/pavonite_rce/func.sdc \
	  $(TOP_VIEWS)/stripe_channel_clock_slow.txt \
	  -- $(TOP_RESULTS)/4_cts.odb \
	  -- $(top_orfs_backend) do-cts

top-global-route: top-cts
	@$(STAGE) $(TOP)/stamps/global_route \
	  $(TOP)/stamps/cts $(TOP_BACKEND) $(addprefix flow/pavonite_rce/,global_route_pre.tcl global_route_post.tcl eco_reset_stages.tcl) \
	  -- $(TOP_RESULTS)/5_1_grt.odb \
	  -- $(top_orfs_backend) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/pavonite_rce/global_route_pre.tcl \
	     POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/pavonite_rce/global_route_post.tcl do-5_1_grt

# Detailed routing is most of the top's run time, and it runs at a thread count of its own so
# that it repeats exactly. It runs after the partition, so it has the machine to itself. It peaks
# near 26 GB at 8 threads, and a second level routed beside it can run the machine out of memory.
TOP_ROUTE_CORES := 12
top-route: top-global-route
	@$(STAGE) $(TOP)/stamps/route \
	  $(TOP)/stamps/global_route $(TOP_BACKEND) \
	  -- $(TOP_RESULTS)/5_route.odb \
	  -- $(top_orfs_backend) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# repair on the routed database, as for the partition, written where the flow's fill step would
# write, so that a small fix reroutes only the nets it touches
# The repairs run before the incremental global route starts (ECO_REPAIR_FIRST), because with its
# routes loaded the setup repair stops on GRT-0703. The router's first passes walk the whole die
# however few nets changed, so a DRT-1231 retry costs them again, and the cells at the pins of
# ECO_ACCESS_PINS_FILE lose their nets' wires before the first attempt. The hold repair leaves
# every path 20 ps of setup slack (ECO_HOLD_SETUP_MARGIN), the gap that the extraction after the
# route can open on a net that the repairs judged on its placement estimate, because the inputs'
# hold buffers otherwise take their paths to a setup slack of 0. The hold requirement of
# the repair (ECO_HOLD_BLOCK_DERATE, ECO_HOLD_PORTS_TCL) is set in backend.mk, since the tree
# stage's repair reads it too.
.PHONY: top-eco
top-eco: top-route
	@$(STAGE) $(TOP)/stamps/eco \
	  $(TOP)/stamps/route flow/common/eco.tcl flow/pavonite_rce/eco_clock.tcl flow/pavonite_rce/eco_reset_stages.tcl \
	  flow/pavonite_rce/eco_access_pins.txt \
	  flow/pavonite_rce/eco_port_hold.tcl constraints/pavonite_rce/flow.sdc constraints/pavonite_rce/func.sdc \
	  -- $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc \
	  -- $(top_orfs_backend) NUM_CORES=$(TOP_ROUTE_CORES) ECO_REPAIR_FIRST=1 ECO_CLOCK_TCL=$(CURDIR)/flow/pavonite_rce/eco_clock.tcl \
	     ECO_ACCESS_PINS_FILE=$(CURDIR)/flow/pavonite_rce/eco_access_pins.txt ECO_HOLD_SETUP_MARGIN=20 \
	     run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_1_eco

# The top's GDS holds the routed partition's, from the partition's results whatever views the top
# was built from.
TOP_CHANNEL_GDS := $(CHANNEL_RESULTS)/6_final.gds
top-final: top-eco
	@$(STAGE) $(TOP)/stamps/final \
	  $(TOP)/stamps/eco $(TOP_BACKEND) flow/pavonite_rce/final_report.tcl flow/common/unique_names.tcl $(TOP_CHANNEL_GDS) \
	  -- $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds \
	  -- $(top_orfs_backend) ADDITIONAL_GDS=$(abspath $(TOP_CHANNEL_GDS)) do-6_final.sdc do-6_report do-gds

# IR feed points of the top for the [power] sources of signoff/pavonite_rce.toml, from the floorplan
.PHONY: top-bump-sources
top-bump-sources: top-floorplan
	@DATABASE=$(TOP_RESULTS)/2_floorplan.odb OUTPUT=$(TOP)/bump_sources.toml \
	  openroad -exit -no_splash -threads 1 flow/pavonite_rce/bump_sources.tcl >$(TOP)/bump_sources.log 2>&1 \
	  || { tail -n 5 $(TOP)/bump_sources.log; false; }
	@echo "$(TOP)/bump_sources.toml: paste its lines under [power] in signoff/pavonite_rce.toml"

# layout picture of the routed top, for the run records
.PHONY: top-final-image
top-final-image: top-final
	@$(STAGE) $(TOP)/stamps/final_image \
	  $(TOP)/stamps/final flow/common/place_image.tcl \
	  -- $(TOP)/final.png \
	  -- env PLACED_DB=$(TOP_RESULTS)/6_final.odb PLACED_IMAGE=$(TOP)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -exit -threads 2 flow/common/place_image.tcl
