# scan shift simulation of every chain, on the stitched netlists, and a broken chain that it must reject
SCAN_SIM := flow/check/scan_sim.sh
SCAN_SIM_DIR ?= build/scan_sim$(REV_DIR)
SCAN_SIM_THREADS ?= $(NUM_CORES)
SCAN_STAGE ?= 3_place
CHANNEL_SCAN_DB ?= $(CHANNEL_RESULTS)/$(SCAN_STAGE).odb
CHANNEL_SCAN_CHAINS ?= $(CHANNEL_RESULTS)/scan_chains.txt
TOP_SCAN_DB ?= $(TOP_RESULTS)/$(SCAN_STAGE).odb
TOP_SCAN_CHAINS ?= $(TOP_RESULTS)/scan_chains.txt
scan_sim = SCAN_SIM_THREADS=$(SCAN_SIM_THREADS) FLOW_HOME=$(FLOW_HOME) $(SCAN_SIM)

.PHONY: scan-sim scan-sim-channel scan-sim-top scan-sim-faults
scan-sim: scan-sim-channel scan-sim-top scan-sim-faults

scan-sim-channel:
	@mkdir -p $(SCAN_SIM_DIR)
	@$(scan_sim) $(SCAN_SIM_DIR)/channel stripe_channel $(CHANNEL_SCAN_DB) $(CHANNEL_SCAN_CHAINS) 2>&1 \
	  | tee $(SCAN_SIM_DIR)/channel.txt

scan-sim-top:
	@mkdir -p $(SCAN_SIM_DIR)
	@$(scan_sim) $(SCAN_SIM_DIR)/top pavonite_rce $(TOP_SCAN_DB) $(TOP_SCAN_CHAINS) \
	  $(CHANNEL_SCAN_DB) $(CHANNEL_SCAN_CHAINS) 2>&1 | tee $(SCAN_SIM_DIR)/top.txt

# Chain 1 of a copy of the partition skips one flop, so only that chain must fail.
scan-sim-faults:
	@mkdir -p $(SCAN_SIM_DIR)
	@openroad -python -exit tests/cases/scan_faults.py $(CHANNEL_SCAN_DB) $(CHANNEL_SCAN_CHAINS) \
	  $(SCAN_SIM_DIR)/faulty_channel.odb >$(SCAN_SIM_DIR)/faults.log 2>&1 \
	  || { echo "the broken chain was not written, see $(SCAN_SIM_DIR)/faults.log"; echo "SCAN SIM FAIL"; false; }
	@grep '^chain 1:' $(SCAN_SIM_DIR)/faults.log
	@if $(scan_sim) $(SCAN_SIM_DIR)/faulty_channel stripe_channel $(SCAN_SIM_DIR)/faulty_channel.odb \
	  $(CHANNEL_SCAN_CHAINS) >$(SCAN_SIM_DIR)/faulty_channel.txt 2>&1; then \
	  echo "the scan sim passed a broken chain"; echo "SCAN SIM FAIL"; false; fi
	@grep -q '^chain 1: .* bits wrong' $(SCAN_SIM_DIR)/faulty_channel.txt && grep -q '^1 of 4 chains fail' $(SCAN_SIM_DIR)/faulty_channel.txt \
	  || { echo "the scan sim failed for another reason, see $(SCAN_SIM_DIR)/faulty_channel.txt"; echo "SCAN SIM FAIL"; false; }
	@grep '^chain 1: ' $(SCAN_SIM_DIR)/faulty_channel.txt
	@echo "scan sim rejects the broken chain"
	@echo "SCAN SIM PASS"
