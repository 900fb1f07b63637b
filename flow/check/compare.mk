# final layout against the base at one stage, for each level
COMPARE_STAGE ?= 6_final
COMPARE_LEVELS ?= stripe_channel pavonite_rce
COMPARE_DIR := build/compare
COMPARE_LAYOUT := openroad -python -exit -threads 1 flow/check/compare_layout.py

# $(call compare_db,LEVEL,REVISION)
compare_db = build/$(1)/results/asap7/$(1)/$(2)/$(COMPARE_STAGE).odb

.PHONY: compare-layout compare-layout-faults
compare-layout:
	@mkdir -p $(COMPARE_DIR)
	@failed=0; for level in $(COMPARE_LEVELS); do \
	  $(COMPARE_LAYOUT) $(call compare_db,$$level,base) $(call compare_db,$$level,final) >$(COMPARE_DIR)/$$level.txt 2>&1; \
	  status=$$?; echo "$$level: $(COMPARE_DIR)/$$level.txt"; \
	  grep '^\(pass\|fail\|info\) \|^COMPARE ' $(COMPARE_DIR)/$$level.txt; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(COMPARE_DIR)/$$level.txt)" = "COMPARE PASS" ] || failed=1; \
	done; \
	[ $$failed -eq 0 ] || echo "the final layout does not match the base at every level"; exit $$failed

# One signal pin of a copy of the base moves by one routing track, so the comparison must fail on that pin alone.
COMPARE_FAULT_LEVEL ?= stripe_channel
COMPARE_FAULT := $(COMPARE_DIR)/$(COMPARE_FAULT_LEVEL)_moved_pin
compare-layout-faults:
	@mkdir -p $(COMPARE_DIR)
	@openroad -python -exit -threads 1 tests/cases/layout_faults.py $(call compare_db,$(COMPARE_FAULT_LEVEL),base) \
	  $(COMPARE_FAULT).odb >$(COMPARE_FAULT).log 2>&1 \
	  || { tail -n 5 $(COMPARE_FAULT).log; echo "the moved pin copy was not written, see $(COMPARE_FAULT).log"; false; }
	@pin=$$(sed -n 's/^moved \([^ ]*\) .*/\1/p' $(COMPARE_FAULT).log); grep '^moved ' $(COMPARE_FAULT).log; \
	if [ -z "$$pin" ]; then echo "no pin was moved, see $(COMPARE_FAULT).log"; false; \
	elif $(COMPARE_LAYOUT) $(call compare_db,$(COMPARE_FAULT_LEVEL),base) $(COMPARE_FAULT).odb >$(COMPARE_FAULT).txt 2>&1; then \
	  echo "the layout comparison passed a moved pin"; false; \
	elif [ "$$(tail -n 1 $(COMPARE_FAULT).txt)" != "COMPARE FAIL" ] || [ "$$(grep -c '^fail ' $(COMPARE_FAULT).txt)" != 1 ] \
	  || ! grep '^fail pins: 1 of ' $(COMPARE_FAULT).txt | grep -qF ": $$pin "; then \
	  tail -n 7 $(COMPARE_FAULT).txt; echo "the layout comparison failed, but not on the moved pin $$pin alone"; false; \
	else grep '^fail ' $(COMPARE_FAULT).txt; echo "the layout comparison rejects the moved pin $$pin"; fi
