SCAN_DIR      := build/scan_shift
SCAN_DATABASE ?= $(FLOW_DIR)/place/$(DESIGN_TOP).odb
SCAN_CHAINS   ?= $(FLOW_DIR)/stitch/chains.txt
SCAN_FAULT    := 5

.PHONY: scan-shift scan-shift-fault

# SCAN SHIFT THROUGH EVERY CHAIN
scan-shift: $(SCAN_DATABASE) $(SCAN_CHAINS)
	$(PYTHON) scripts/scan_shift.py --database $(SCAN_DATABASE) --chains $(SCAN_CHAINS) --out $(SCAN_DIR)/design

# The check must fail on a netlist copy in which chain 5 loses a flop.
# Only mismatches on that chain count, so a compile error or a crash fails this target.
scan-shift-fault: $(SCAN_DATABASE) $(SCAN_CHAINS)
	mkdir -p $(SCAN_DIR)
	status=0; $(PYTHON) scripts/scan_shift.py --database $(SCAN_DATABASE) --chains $(SCAN_CHAINS) \
	  --out $(SCAN_DIR)/fault --break-chain $(SCAN_FAULT) > $(SCAN_DIR)/fault.log 2>&1 || status=$$?; \
	cat $(SCAN_DIR)/fault.log; \
	if [ $$status -ne 1 ] || ! grep -q "^ERROR chain $(SCAN_FAULT) " $(SCAN_DIR)/fault.log \
	   || grep "^ERROR chain" $(SCAN_DIR)/fault.log | grep -vq "^ERROR chain $(SCAN_FAULT) "; then \
	  echo "SCAN-SHIFT-FAULT FAIL: the check did not catch the broken chain $(SCAN_FAULT)"; exit 1; \
	fi
	@echo "SCAN-SHIFT-FAULT PASS: the check caught the broken chain $(SCAN_FAULT)"
