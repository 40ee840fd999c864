# The four-state reset check on a bad input: a copy of the RTL whose egress port register
# has no reset, so that out_valid is unknown after reset. The check must fail on it, and on
# out_valid.
XCHECK_FAULT = tests/xcheck_faults/port_valid_no_reset.patch
XCHECK_FAULT_DIR = $(BUILD)/xcheck_fault

.PHONY: xcheck-fault

xcheck-fault:
	@rm -rf $(XCHECK_FAULT_DIR); mkdir -p $(XCHECK_FAULT_DIR); cp -r rtl $(XCHECK_FAULT_DIR)/; \
	patch -p1 -F0 -N -s --no-backup-if-mismatch -r - -d $(XCHECK_FAULT_DIR) < $(XCHECK_FAULT) \
	  || { echo "xcheck-fault: $(XCHECK_FAULT) does not apply to rtl/"; exit 1; }; \
	$(MAKE) --no-print-directory -f tools/sim.mk xcheck SIM_BUILD=$(XCHECK_FAULT_DIR)/sim \
	  SIM_RTL="$(addprefix $(XCHECK_FAULT_DIR)/,$(RTL_FILES))" > $(XCHECK_FAULT_DIR)/make.log 2>&1 && status=0 || status=$$?; \
	log=$(XCHECK_FAULT_DIR)/sim/xcheck/xcheck.log; \
	if [ $$status -eq 0 ]; then \
	  echo "xcheck-fault: the check passed the RTL whose port register has no reset, see $(XCHECK_FAULT_DIR)/make.log"; exit 1; fi; \
	grep -q 'out_valid=x' $$log \
	  || { echo "xcheck-fault: the check failed, but not on out_valid, see $(XCHECK_FAULT_DIR)/make.log"; exit 1; }; \
	echo "xcheck-fault: the check fails as it must: $$(grep -m1 -o 'XCHECK FAIL.*' $$log)"
