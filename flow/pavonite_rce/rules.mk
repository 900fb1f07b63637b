# top level
# The netlist needs only the partition's ports; from the database on, the partition enters as its
# abstract (LEF, slow and fast Liberty) from TOP_VIEWS.
TOP := build/pavonite_rce
TOP_RESULTS := $(call results,pavonite_rce)
TOP_CONFIG := flow/pavonite_rce/config.mk
TOP_VIEWS ?= $(CHANNEL_RESULTS)
TOP_ABSTRACT := $(addprefix $(TOP_VIEWS)/stripe_channel,.lef _slow.lib _fast.lib)
top_orfs = $(call orfs,pavonite_rce) CHANNEL_VIEWS=$(abspath $(TOP_VIEWS))

.PHONY: top-netlist top-synth top-floorplan top-global-place top-place
top-netlist:
	@$(STAGE) $(TOP)/stamps/netlist \
	  $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/channel/*.sv)) \
	  constraints/pavonite_rce/func.sdc $(TOP_CONFIG) \
	  -- $(TOP_RESULTS)/1_2_yosys.v \
	  -- $(top_orfs) do-yosys-canonicalize do-yosys

top-synth: top-netlist channel-views
	@$(STAGE) $(TOP)/stamps/synth \
	  $(TOP)/stamps/netlist $(TOP_CONFIG) flow/common/scan_swap.tcl flow/pavonite_rce/synth.tcl $(TOP_ABSTRACT) \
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
	  $(TOP)/stamps/floorplan $(TOP_CONFIG) flow/common/check_place.tcl \
	  -- $(TOP_RESULTS)/3_3_place_gp.odb \
	  -- $(top_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

top-place: top-global-place
	@$(STAGE) $(TOP)/stamps/place \
	  $(TOP)/stamps/global_place $(TOP_CONFIG) flow/common/report_place.tcl flow/pavonite_rce/report_place.tcl \
	  -- $(TOP_RESULTS)/3_place.odb \
	  -- $(top_orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
