FOURSTATE_DIR   := build/fourstate
FOURSTATE_FAULT := tests/faults/fourstate_fab_out_last.patch

.PHONY: fourstate fourstate-fault

# FOUR-STATE RESET CHECK
fourstate:
	scripts/fourstate.sh rtl $(FOURSTATE_DIR)/design

# The check must fail on a copy of rtl/ with one control output left without reset.
# Only an unknown fab_out_last counts, so a compile error or a simulator crash fails this target.
fourstate-fault:
	rm -rf $(FOURSTATE_DIR)/fault
	mkdir -p $(FOURSTATE_DIR)/fault
	cp -r rtl $(FOURSTATE_DIR)/fault/rtl
	patch --quiet -d $(FOURSTATE_DIR)/fault -p1 < $(FOURSTATE_FAULT)
	status=0; scripts/fourstate.sh $(FOURSTATE_DIR)/fault/rtl $(FOURSTATE_DIR)/fault > $(FOURSTATE_DIR)/fault/check.log 2>&1 || status=$$?; \
	cat $(FOURSTATE_DIR)/fault/check.log; \
	if [ $$status -ne 1 ] || ! grep -q "UNKNOWN fab_out_last" $(FOURSTATE_DIR)/fault/check.log; then \
	  echo "FOURSTATE-FAULT FAIL: the check did not catch fab_out_last without reset"; exit 1; \
	fi
	@echo "FOURSTATE-FAULT PASS: the check caught fab_out_last without reset"
