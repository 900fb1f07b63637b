# four-state reset simulation of each level, and a channel without one reset that it must reject
RESET_SIM := flow/check/reset_sim.sh
RESET_SIM_VARIANT ?= $(REV)
RESET_SIM_LEVELS := stripe_channel pavonite_rce
RESET_SIM_FAULT := tests/cases/reset_sim_holding_no_reset.ys
RESET_SIM_FAULT_LOG := build/resetsim/faults.txt

.PHONY: reset-sim reset-sim-faults
reset-sim:
	@mkdir -p build/resetsim
	@status=0; for level in $(RESET_SIM_LEVELS); do \
	  log=build/resetsim/$$level-$(RESET_SIM_VARIANT).txt; \
	  $(RESET_SIM) designs/$$level-$(RESET_SIM_VARIANT).json 2>&1 | tee $$log; \
	  tail -n 1 $$log | grep -qx 'RESET SIM PASS' || status=1; \
	done; exit $$status

# The holding flag of the channel loses its reset, so cmd_ready must be reported unknown.
reset-sim-faults:
	@mkdir -p build/resetsim
	@if $(RESET_SIM) designs/stripe_channel-base.json $(RESET_SIM_FAULT) >$(RESET_SIM_FAULT_LOG) 2>&1; then \
	  echo "the reset simulation passed a channel without the holding flag reset"; false; fi
	@tail -n 1 $(RESET_SIM_FAULT_LOG) | grep -qx 'RESET SIM FAIL' \
	  || { echo "the faulty channel gave no verdict, see $(RESET_SIM_FAULT_LOG)"; false; }
	@grep -q '^FAIL control output cmd_ready is x at .* (after core reset)$$' $(RESET_SIM_FAULT_LOG) \
	  || { echo "the faulty channel failed without the expected message, see $(RESET_SIM_FAULT_LOG)"; false; }
	@echo "reset simulation rejects the channel without the holding flag reset:"
	@grep '^FAIL control output' $(RESET_SIM_FAULT_LOG)
