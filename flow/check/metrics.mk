# results and inputs
METRICS := build/metrics$(REV_DIR)
METRICS_FAULTS := $(METRICS)/faults
METRICS_CHANNEL_RESULTS ?= build/stripe_channel/results/asap7/stripe_channel/$(REV)
METRICS_TOP_RESULTS ?= build/pavonite_rce/results/asap7/pavonite_rce/$(REV)
FLOW_HOME ?= /opt/orfs/flow


# databases
CHANNEL_FINAL_DB ?= $(METRICS_CHANNEL_RESULTS)/6_final.odb
TOP_FINAL_DB ?= $(METRICS_TOP_RESULTS)/6_final.odb
CHANNEL_PLACED_DB ?= $(METRICS_CHANNEL_RESULTS)/3_place.odb
TOP_PLACED_DB ?= $(METRICS_TOP_RESULTS)/3_place.odb

# The partition outline is fixed at 50% utilization of the base, measured after placement. The
# final revision keeps that outline and is specified to start near 54%.
CHANNEL_UTILIZATION_MIN ?= $(if $(filter final,$(REV)),52,48)
CHANNEL_UTILIZATION_MAX ?= $(if $(filter final,$(REV)),56,52)

# flat design; a SPEF given as none gives estimates, which never pass
TOP_NETLIST ?= $(METRICS_TOP_RESULTS)/6_final.v
CHANNEL_NETLIST ?= $(METRICS_CHANNEL_RESULTS)/6_final.v
TOP_SPEF ?= $(METRICS_TOP_RESULTS)/6_final.spef
CHANNEL_SPEF ?= $(METRICS_CHANNEL_RESULTS)/6_final.spef
FLAT_INPUTS = TOP_NETLIST=$(TOP_NETLIST) CHANNEL_NETLIST=$(CHANNEL_NETLIST) \
  TOP_SPEF=$(TOP_SPEF) CHANNEL_SPEF=$(CHANNEL_SPEF) FLOW_HOME=$(FLOW_HOME) STA_THREADS=$(NUM_CORES)
OPENROAD_CHECK = openroad -exit -no_splash -threads $(NUM_CORES)
STA_CHECK = sta -no_splash -exit

# $(call metrics_check,LOG,LINES,COMMAND): passes on exit status 0 with PASS as the last line
metrics_check = mkdir -p $(dir $(1)); $(3) >$(1) 2>&1; status=$$?; \
  grep -v '^Warning\|^\[WARNING\|^\[INFO' $(1) | tail -n $(2); echo "log $(1)"; \
  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1))" = PASS ]

# $(call metrics_fault,LOG,PATTERN,COMMAND): passes only when the check fails, on the fault
metrics_fault = mkdir -p $(dir $(1)); \
  if $(3) >$(1) 2>&1; then echo "$(1): the check passed a faulty input"; false; \
  elif ! tail -n 1 $(1) | grep -q 'FAIL$$' || ! grep -q '$(2)' $(1); then \
    echo "$(1): the check failed, but not on its fault"; tail -n 5 $(1); false; \
  else echo "fails as it must: $$(grep -m 1 '$(2)' $(1))"; fi

.PHONY: metrics metrics-slvt metrics-utilization metrics-clock metrics-flat-timing metrics-faults
metrics: metrics-slvt metrics-utilization metrics-clock metrics-flat-timing

# SLVT share on the routed levels
.PHONY: metrics-slvt-channel metrics-slvt-top
metrics-slvt: metrics-slvt-channel metrics-slvt-top
metrics-slvt-channel:
	@$(call metrics_check,$(METRICS)/slvt_stripe_channel.log,5,\
	  env LEVEL=stripe_channel DATABASE=$(CHANNEL_FINAL_DB) $(OPENROAD_CHECK) flow/check/slvt_share.tcl)
metrics-slvt-top:
	@$(call metrics_check,$(METRICS)/slvt_pavonite_rce.log,5,\
	  env LEVEL=pavonite_rce DATABASE=$(TOP_FINAL_DB) $(OPENROAD_CHECK) flow/check/slvt_share.tcl)

# utilization after placement; the top's is reported without a bound
.PHONY: metrics-utilization-channel metrics-utilization-top
metrics-utilization: metrics-utilization-channel metrics-utilization-top
metrics-utilization-channel:
	@$(call metrics_check,$(METRICS)/utilization_stripe_channel.log,4,\
	  env LEVEL=stripe_channel DATABASE=$(CHANNEL_PLACED_DB) UTILIZATION_MIN=$(CHANNEL_UTILIZATION_MIN) \
	  UTILIZATION_MAX=$(CHANNEL_UTILIZATION_MAX) $(OPENROAD_CHECK) flow/check/utilization.tcl)
metrics-utilization-top:
	@$(call metrics_check,$(METRICS)/utilization_pavonite_rce.log,4,\
	  env LEVEL=pavonite_rce DATABASE=$(TOP_PLACED_DB) $(OPENROAD_CHECK) flow/check/utilization.tcl)

# core_clk insertion delay and skew, one corner a session; every corner runs before the verdict
CLOCK_CORNERS := slow fast
clock_session = env FLAT_CORNER=$(1) $(FLAT_INPUTS) $(STA_CHECK) flow/check/clock_insertion.tcl
metrics-clock:
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  ( $(call metrics_check,$(METRICS)/clock_$$corner.log,40,$(call clock_session,$$corner)) ) || failed=1; \
	done; exit $$failed
metrics-clock-%:
	@$(call metrics_check,$(METRICS)/clock_$*.log,40,$(call clock_session,$*))

# The same at the tree or global route stage of the top (CLOCK_STAGE=4_cts or 5_1_grt), on the
# routed partition and the top's estimated parasitics, before any detailed route. The figures are
# estimates for the tree's design and are not the check of the routed design.
CLOCK_STAGE ?= 5_1_grt
STAGE_DIR := $(METRICS)/stage_$(CLOCK_STAGE)
TOP_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib $(METRICS_CHANNEL_RESULTS)/stripe_channel_slow.lib
.PHONY: metrics-clock-stage
metrics-clock-stage:
	@mkdir -p $(STAGE_DIR)
	@env DATABASE=$(METRICS_TOP_RESULTS)/$(CLOCK_STAGE).odb FLOW_HOME=$(FLOW_HOME) MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	  SPEF=$(STAGE_DIR)/top.spef NETLIST=$(STAGE_DIR)/top.v \
	  $(OPENROAD_CHECK) flow/check/stage_parasitics.tcl >$(STAGE_DIR)/parasitics.log 2>&1 \
	  || { tail -n 5 $(STAGE_DIR)/parasitics.log; false; }
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  ( $(call metrics_check,$(STAGE_DIR)/clock_$$corner.log,40,\
	    env FLAT_CORNER=$$corner TOP_NETLIST=$(STAGE_DIR)/top.v TOP_SPEF=$(STAGE_DIR)/top.spef \
	    CHANNEL_NETLIST=$(CHANNEL_NETLIST) CHANNEL_SPEF=$(CHANNEL_SPEF) FLOW_HOME=$(FLOW_HOME) \
	    STA_THREADS=$(NUM_CORES) $(STA_CHECK) flow/check/clock_insertion.tcl) ) || failed=1; \
	done; exit $$failed

# flat setup and hold, one corner and mode a session
FLAT_RUNS := slow-func slow-shift fast-func fast-shift
flat_session = env FLAT_CORNER=$(word 1,$(subst -, ,$(1))) FLAT_MODE=$(word 2,$(subst -, ,$(1))) $(FLAT_INPUTS) \
  $(STA_CHECK) flow/check/flat_timing.tcl
metrics-flat-timing:
	@failed=0; for run in $(FLAT_RUNS); do \
	  ( $(call metrics_check,$(METRICS)/flat_timing_$$run.log,4,\
	    env FLAT_CORNER=$${run%-*} FLAT_MODE=$${run#*-} $(FLAT_INPUTS) $(STA_CHECK) flow/check/flat_timing.tcl) ) || failed=1; \
	done; exit $$failed
metrics-flat-timing-%:
	@$(call metrics_check,$(METRICS)/flat_timing_$*.log,4,$(call flat_session,$*))

# each measurement on faulty inputs made from the same inputs, where it must fail
metrics-faults:
	@mkdir -p $(METRICS_FAULTS)
	@for fault in slvt utilization; do \
	  FAULT=$$fault FLOW_HOME=$(FLOW_HOME) DATABASE=$(CHANNEL_PLACED_DB) FAULTY=$(METRICS_FAULTS)/$$fault.odb \
	    $(OPENROAD_CHECK) tests/cases/metrics_faults.tcl >$(METRICS_FAULTS)/$$fault.generate.log 2>&1 || exit 1; done
	@python3 tests/cases/unclocked_sram.py $(CHANNEL_NETLIST) $(METRICS_FAULTS)/channel_unclocked_sram.v
	@$(call metrics_fault,$(METRICS_FAULTS)/slvt.log,^SLVT share 3,\
	  env LEVEL=stripe_channel DATABASE=$(METRICS_FAULTS)/slvt.odb $(OPENROAD_CHECK) flow/check/slvt_share.tcl)
	@$(call metrics_fault,$(METRICS_FAULTS)/utilization.log,^utilization 6,\
	  env LEVEL=stripe_channel DATABASE=$(METRICS_FAULTS)/utilization.odb UTILIZATION_MIN=$(CHANNEL_UTILIZATION_MIN) \
	  UTILIZATION_MAX=$(CHANNEL_UTILIZATION_MAX) $(OPENROAD_CHECK) flow/check/utilization.tcl)
	@$(call metrics_fault,$(METRICS_FAULTS)/clock_missing_spef.log,^error: missing parasitics .*absent.spef,\
	  env FLAT_CORNER=slow $(FLAT_INPUTS) CHANNEL_SPEF=$(METRICS_FAULTS)/absent.spef $(STA_CHECK) flow/check/clock_insertion.tcl)
	@$(call metrics_fault,$(METRICS_FAULTS)/clock_unclocked_sram.log,^error: no core_clk arrival at u_channel_0/,\
	  env FLAT_CORNER=slow $(FLAT_INPUTS) CHANNEL_NETLIST=$(METRICS_FAULTS)/channel_unclocked_sram.v \
	  $(STA_CHECK) flow/check/clock_insertion.tcl)
	@$(call metrics_fault,$(METRICS_FAULTS)/flat_timing_missing_spef.log,^error: missing parasitics .*absent.spef,\
	  env FLAT_CORNER=slow FLAT_MODE=func $(FLAT_INPUTS) TOP_SPEF=$(METRICS_FAULTS)/absent.spef \
	  $(STA_CHECK) flow/check/flat_timing.tcl)
	@$(call metrics_fault,$(METRICS_FAULTS)/flat_timing_unclocked_sram.log,^error: no clock at u_channel_0/,\
	  env FLAT_CORNER=fast FLAT_MODE=func $(FLAT_INPUTS) CHANNEL_NETLIST=$(METRICS_FAULTS)/channel_unclocked_sram.v \
	  $(STA_CHECK) flow/check/flat_timing.tcl)
	@$(call metrics_fault,$(METRICS_FAULTS)/flat_timing_margin.log,setup WNS -,\
	  env FLAT_CORNER=slow FLAT_MODE=func FLAT_SDC=tests/cases/flat_timing_margin.sdc $(FLAT_INPUTS) \
	  $(STA_CHECK) flow/check/flat_timing.tcl)
	@$(call metrics_fault,$(METRICS_FAULTS)/flat_timing_gates_held.log,^clock pins without a rising edge [1-9],\
	  env FLAT_CORNER=fast FLAT_MODE=func FLAT_SDC=tests/cases/flat_timing_gates_held.sdc $(FLAT_INPUTS) \
	  $(STA_CHECK) flow/check/flat_timing.tcl)
	@echo "the metrics checks fail on all 8 faulty inputs"
