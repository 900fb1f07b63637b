SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 6
STAGE := flow/common/stage.sh

# The platform sets its own list, so this one goes on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# $(call orfs,LEVEL): OpenROAD-flow-scripts on one level, results under build/LEVEL
orfs = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

# $(call results,LEVEL)
results = build/$(1)/results/asap7/$(1)/base

.PHONY: synth floorplan place ci ci-place
synth: channel-synth
floorplan: channel-floorplan
place: channel-place
ci: ci-place
ci-place: channel-global-place

# stripe channel partition
CHANNEL := build/stripe_channel
CHANNEL_RESULTS := $(call results,stripe_channel)
CHANNEL_CONFIG := flow/stripe_channel/config.mk

.PHONY: channel-synth channel-floorplan channel-global-place channel-place channel-place-image
channel-synth:
	@$(STAGE) $(CHANNEL)/stamps/synth \
	  $(sort $(wildcard rtl/common/*.sv rtl/channel/*.sv)) constraints/stripe_channel/func.sdc \
	  $(CHANNEL_CONFIG) flow/common/scan_swap.tcl \
	  -- $(CHANNEL_RESULTS)/1_synth.odb \
	  -- $(call orfs,stripe_channel) do-yosys-canonicalize do-yosys do-1_synth

channel-floorplan: channel-synth
	@$(STAGE) $(CHANNEL)/stamps/floorplan \
	  $(CHANNEL)/stamps/synth $(CHANNEL_CONFIG) \
	  $(addprefix flow/stripe_channel/,outline.tcl macros.tcl pdn.tcl pins.tcl) \
	  -- $(CHANNEL_RESULTS)/2_floorplan.odb \
	  -- $(call orfs,stripe_channel) do-floorplan

channel-global-place: channel-floorplan
	@$(STAGE) $(CHANNEL)/stamps/global_place \
	  $(CHANNEL)/stamps/floorplan $(CHANNEL_CONFIG) flow/common/check_place.tcl \
	  -- $(CHANNEL_RESULTS)/3_3_place_gp.odb \
	  -- $(call orfs,stripe_channel) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

channel-place: channel-global-place
	@$(STAGE) $(CHANNEL)/stamps/place \
	  $(CHANNEL)/stamps/global_place $(CHANNEL_CONFIG) flow/common/report_place.tcl \
	  -- $(CHANNEL_RESULTS)/3_place.odb \
	  -- $(call orfs,stripe_channel) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

channel-place-image: channel-place
	@$(STAGE) $(CHANNEL)/stamps/place_image \
	  $(CHANNEL)/stamps/place flow/common/place_image.tcl \
	  -- $(CHANNEL)/place.png \
	  -- env PLACED_DB=$(CHANNEL_RESULTS)/3_place.odb PLACED_IMAGE=$(CHANNEL)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -exit -threads $(NUM_CORES) flow/common/place_image.tcl

# hand-off views and sign-off, built once the flow reaches them
VIEWS := gds lef lib netlist spef sdc
.PHONY: $(VIEWS) signoff
$(VIEWS) signoff:
	@echo "make $@: the flow ends at detailed placement, so there is nothing to build yet" >&2
	@false

# top level
TOP_RULES ?= flow/pavonite_rce/rules.mk
include $(TOP_RULES)
