SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 6
STAGE := flow/common/stage.sh

# The platform sets its own list, so this one goes on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# revision, base or final (the CRC-32C under RCE_FINAL)
# Both revisions share the flow scripts and settings. The final one has its own results (the
# flow's variant) and stamps, and the base one adds nothing to the command lines.
REV ?= base
ifeq ($(filter $(REV),base final),)
$(error REV is base or final, not $(REV))
endif
REV_ARGS := $(if $(filter final,$(REV)),FLOW_VARIANT=final VERILOG_DEFINES='-D RCE_FINAL')
REV_DIR := $(if $(filter final,$(REV)),/final)

# $(call orfs,LEVEL): OpenROAD-flow-scripts on one level, results under build/LEVEL
orfs = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' $(REV_ARGS)

# $(call orfs_backend,LEVEL): the same from the clock tree on, with flow/LEVEL/backend.mk
orfs_backend = $(subst config.mk,backend.mk,$(call orfs,$(1)))

# $(call results,LEVEL)
results = build/$(1)/results/asap7/$(1)/$(REV)

.PHONY: synth floorplan place ci ci-place
synth: channel-synth
floorplan: channel-floorplan
place: channel-place
ci-place: channel-global-place

# landing checks: the sign-off command's function checks, the partition through global placement,
# the early checks of both levels and the floorplan rules
CI_CORES := 8
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage
ci:
	@CI_CORES=$(CI_CORES) CI_FUNCTION_CHECKS=$(CI_FUNCTION_CHECKS) \
	  CHANNEL_PLACED=$(CHANNEL_RESULTS)/3_3_place_gp.odb TOP_SYNTH=$(TOP_RESULTS)/1_2_yosys.v \
	  flow/check/ci.sh

# stripe channel partition
CHANNEL := build/stripe_channel$(REV_DIR)
CHANNEL_RESULTS := $(call results,stripe_channel)
CHANNEL_CONFIG := flow/stripe_channel/config.mk
CHANNEL_BACKEND := flow/stripe_channel/backend.mk

.PHONY: channel-synth channel-floorplan channel-global-place channel-place channel-place-image
.PHONY: channel-cts channel-global-route channel-route channel-eco channel-final
# The later stages follow the netlist's content without its source line attributes, so that an
# RTL change that leaves this revision's logic alone (code of the other revision, say) reruns
# nothing after synthesis.
netlist_content = sed -e 's/(\* src = "[^"]*" \*)//' $(1) >$(2)

.PHONY: channel-netlist
channel-netlist:
	@$(STAGE) $(CHANNEL)/stamps/netlist \
	  $(sort $(wildcard rtl/common/*.sv rtl/channel/*.sv)) constraints/stripe_channel/func.sdc \
	  $(CHANNEL_CONFIG) \
	  -- $(CHANNEL_RESULTS)/1_2_yosys.v \
	  -- $(call orfs,stripe_channel) do-yosys-canonicalize do-yosys
	@$(call netlist_content,$(CHANNEL_RESULTS)/1_2_yosys.v,$(CHANNEL)/netlist_content.v)

channel-synth: channel-netlist
	@$(STAGE) $(CHANNEL)/stamps/synth \
	  $(CHANNEL)/netlist_content.v $(CHANNEL_CONFIG) flow/common/scan_swap.tcl \
	  -- $(CHANNEL_RESULTS)/1_synth.odb \
	  -- $(call orfs,stripe_channel) do-1_synth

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

channel-cts: channel-place
	@$(STAGE) $(CHANNEL)/stamps/cts \
	  $(CHANNEL)/stamps/place $(CHANNEL_BACKEND) $(addprefix flow/stripe_channel/,cts_pre.tcl cts_post.tcl) flow/common/scan_stitch.tcl constraints/stripe_channel/flow.sdc constraints/stripe_channel/func.sdc \
	  -- $(CHANNEL_RESULTS)/4_cts.odb \
	  -- $(call orfs_backend,stripe_channel) do-cts

channel-global-route: channel-cts
	@$(STAGE) $(CHANNEL)/stamps/global_route \
	  $(CHANNEL)/stamps/cts $(CHANNEL_BACKEND) \
	  -- $(CHANNEL_RESULTS)/5_1_grt.odb \
	  -- $(call orfs_backend,stripe_channel) do-5_1_grt

channel-route: channel-global-route
	@$(STAGE) $(CHANNEL)/stamps/route \
	  $(CHANNEL)/stamps/global_route $(CHANNEL_BACKEND) \
	  -- $(CHANNEL_RESULTS)/5_route.odb \
	  -- $(call orfs_backend,stripe_channel) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# repair on the routed database, written where the flow's fill step would write
# The final partition's ECO route stops after 24 passes, because its markers stop falling after
# about a dozen and the later passes change nothing. The cells at the pins where this route meets
# DRT-1231 lose their wires before the first attempt, as on the top, since a retry costs the
# passes before the error. The base partition's command line has neither setting.
CHANNEL_ECO_ARGS := $(if $(filter final,$(REV)),DETAILED_ROUTE_END_ITERATION=24 \
  ECO_ACCESS_PINS_FILE=$(CURDIR)/flow/stripe_channel/eco_access_pins_final.txt)
channel-eco: channel-route
	@$(STAGE) $(CHANNEL)/stamps/eco \
	  $(CHANNEL)/stamps/route flow/common/eco.tcl constraints/stripe_channel/flow.sdc constraints/stripe_channel/func.sdc \
	  $(if $(filter final,$(REV)),flow/stripe_channel/eco_access_pins_final.txt) \
	  -- $(CHANNEL_RESULTS)/6_1_fill.odb $(CHANNEL_RESULTS)/6_1_fill.sdc \
	  -- $(call orfs_backend,stripe_channel) $(CHANNEL_ECO_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_1_eco

channel-final: channel-eco
	@$(STAGE) $(CHANNEL)/stamps/final \
	  $(CHANNEL)/stamps/eco $(CHANNEL_BACKEND) flow/common/unique_names.tcl \
	  -- $(CHANNEL_RESULTS)/6_final.odb $(CHANNEL_RESULTS)/6_final.gds \
	  -- $(call orfs_backend,stripe_channel) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/common/unique_names.tcl \
	  do-6_final.sdc do-6_report elapsed do-gds

channel-place-image: channel-place
	@$(STAGE) $(CHANNEL)/stamps/place_image \
	  $(CHANNEL)/stamps/place flow/common/place_image.tcl \
	  -- $(CHANNEL)/place.png \
	  -- env PLACED_DB=$(CHANNEL_RESULTS)/3_place.odb PLACED_IMAGE=$(CHANNEL)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -exit -threads $(NUM_CORES) flow/common/place_image.tcl

# floorplan rules, and a faulty copy of the placed partition that they must reject
FLOORPLAN_CHECK = openroad -python -exit flow/check/check_floorplan.py
.PHONY: check-floorplan check-floorplan-channel check-floorplan-top check-floorplan-faults
check-floorplan: check-floorplan-channel check-floorplan-top
check-floorplan-channel:
	@$(FLOORPLAN_CHECK) stripe_channel $(CHANNEL_RESULTS)/3_3_place_gp.odb $(CHANNEL_CONFIG) 2>&1 \
	  | grep -v '^\[WARNING ORD-0039\]' | tee $(CHANNEL)/floorplan_check.txt | tail -n 1 | grep -q 'CHECK PASS'
check-floorplan-top:
	@$(FLOORPLAN_CHECK) pavonite_rce $(TOP_RESULTS)/3_place.odb $(TOP_CONFIG) 2>&1 \
	  | grep -v '^\[WARNING ORD-0039\]' | tee $(TOP)/floorplan_check.txt | tail -n 1 | grep -q 'CHECK PASS'
check-floorplan-faults:
	@mkdir -p build/check
	@openroad -python -exit tests/cases/floorplan_faults.py $(CHANNEL_RESULTS)/3_3_place_gp.odb build/check/faulty_channel.odb >build/check/faults.log 2>&1
	@if $(FLOORPLAN_CHECK) stripe_channel build/check/faulty_channel.odb $(CHANNEL_CONFIG) >build/check/faulty_channel.txt 2>&1; then \
	  echo "the floorplan check passed a faulty layout"; false; fi
	@grep -q 'fail macros/orientation' build/check/faulty_channel.txt
	@grep -q 'fail pins/all' build/check/faulty_channel.txt
	@echo "floorplan check rejects the faulty layout: $$(grep -c '^fail' build/check/faulty_channel.txt) items fail"

# Murphi models of the lock protocol, outside CI
include model/model.mk

# partition views for the top: timing models from the placed partition, one corner a session
.PHONY: channel-views
channel-views: channel-final
	@$(STAGE) $(CHANNEL)/stamps/views \
	  $(CHANNEL)/stamps/final flow/stripe_channel/views.tcl constraints/stripe_channel/func.sdc \
	  -- $(addprefix $(CHANNEL_RESULTS)/stripe_channel,.lef _slow.lib _typical.lib _fast.lib _clock_slow.txt _clock_fast.txt) \
	  -- bash -c 'for corner in slow typical fast; do \
	       PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_CORNER=$$corner CHANNEL_RESULTS=$(CHANNEL_RESULTS) \
	       CONSTRAINTS=constraints/stripe_channel/func.sdc openroad -exit -no_splash flow/stripe_channel/views.tcl \
	       >$(CHANNEL)/views_$$corner.log 2>&1 || exit 1; done'

# hand-off views of each level under build/handoff/REV/LEVEL: GDS, LEF, Liberty at each corner,
# netlist, SPEF, the SDC of both modes and the report of the level's last sign-off run
HANDOFF := build/handoff/$(REV)
FAKERAM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
handoff_libs_stripe_channel := $(FAKERAM_LIBS)
handoff_libs_pavonite_rce := $(FAKERAM_LIBS) $(abspath $(CHANNEL_RESULTS))/stripe_channel_CORNER.lib

# $(call handoff,LEVEL)
handoff = mkdir -p $(HANDOFF)/$(1) && \
  cp $(call results,$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds && \
  cp $(call results,$(1))/6_final.v $(HANDOFF)/$(1)/$(1).v && \
  cp $(call results,$(1))/6_final.spef $(HANDOFF)/$(1)/$(1).spef && \
  for mode in func shift; do \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEVEL=$(1) LEVEL_RESULTS=$(call results,$(1)) \
    MACRO_LIBS="$(handoff_libs_$(1))" CONSTRAINTS=constraints/$(1)/$$mode.sdc SDC_OUT=$(HANDOFF)/$(1)/$(1)_$$mode.sdc \
    openroad -exit -no_splash flow/common/handoff_sdc.tcl >$(HANDOFF)/$(1)/sdc_$$mode.log 2>&1 || exit 1; done && \
  mkdir -p $(HANDOFF)/$(1)/signoff && \
  cp build/signoff/$(1)-$(REV)/report.json $(HANDOFF)/$(1)/signoff/ && \
  for corner in slow typical fast; do \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_CORNER=$$corner LEVEL=$(1) \
    LEVEL_RESULTS=$(call results,$(1)) VIEW_DIR=$(HANDOFF)/$(1) MACRO_LIBS="$(handoff_libs_$(1))" \
    CONSTRAINTS=constraints/$(1)/func.sdc openroad -exit -no_splash flow/common/handoff.tcl \
    >$(HANDOFF)/$(1)/views_$$corner.log 2>&1 || exit 1; done

VIEWS := gds lef lib netlist spef sdc
.PHONY: handoff handoff-channel handoff-top $(VIEWS) signoff
handoff: handoff-channel handoff-top
handoff-channel: channel-final
	@$(call handoff,stripe_channel)
handoff-top: top-final channel-views
	@$(call handoff,pavonite_rce)
$(VIEWS): handoff

# every level from a clean checkout to GDS, the sign-off command at each level, then the own checks
# make signoff builds both revisions, one after the other, and then compares their layouts. make
# signoff REV=base or REV=final builds that one alone.
SIGNOFF_CORES ?= 6
SIGNOFF_REVISIONS := $(if $(filter command line,$(origin REV)),$(REV),base final)
.PHONY: signoff-revision
signoff:
	@for revision in $(SIGNOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory signoff-revision REV=$$revision || exit 1; done
	@if [ "$(SIGNOFF_REVISIONS)" = "base final" ]; then $(MAKE) --no-print-directory compare-layout compare-layout-faults; fi
# The partition's sign-off run goes beside the top's build, at SIGNOFF_CHANNEL_CORES jobs, and
# its verdict is shown once the top is built.
SIGNOFF_CHANNEL_CORES ?= 3
signoff-revision: channel-views
	@mkdir -p build/logs; log=build/logs/signoff_stripe_channel_$(REV).log; \
	signoff run signoff/stripe_channel.toml -D rev=$(REV) -j $(SIGNOFF_CHANNEL_CORES) >$$log 2>&1 & channel=$$!; \
	$(MAKE) --no-print-directory top-final; top=$$?; \
	wait $$channel; status=$$?; echo "signoff run signoff/stripe_channel.toml -D rev=$(REV): $$log"; tail -n 1 $$log; \
	[ $$top -eq 0 ] && [ $$status -eq 0 ]
	signoff run signoff/pavonite_rce.toml -D rev=$(REV) -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory reset-sim scan-sim metrics rebuild-report

# wall time of each stage's last run and peak memory, per level
.PHONY: rebuild-report
rebuild-report:
	@flow/check/rebuild_report.sh stripe_channel $(CHANNEL)/stamps build/stripe_channel/logs/asap7/stripe_channel/$(REV)
	@flow/check/rebuild_report.sh pavonite_rce $(TOP)/stamps build/pavonite_rce/logs/asap7/pavonite_rce/$(REV)

# top level
TOP_RULES ?= flow/pavonite_rce/rules.mk
include $(TOP_RULES)

# own checks: four-state reset, scan shift, SLVT, utilization, insertion and skew, flat timing
SCAN_STAGE ?= 6_final
include flow/check/reset_sim.mk
include flow/check/scan.mk
include flow/check/metrics.mk
include flow/check/compare.mk
include flow/check/throughput.mk
