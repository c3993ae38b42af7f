# ------------------------------------------------------------------
# xcheck.mk     reset X check targets
# ------------------------------------------------------------------

XCHECK_DIR ?= build/xcheck

.PHONY: reset-xcheck reset-xcheck-bad

reset-xcheck:
	XCHECK_BUILD_DIR=$(XCHECK_DIR) scripts/reset_xcheck.sh

# The bad case never asserts the reset pins, so the registers stay
# unknown. It passes only when the testbench ran to its end and failed
# the control outputs, not when the script stopped on an error.
reset-xcheck-bad:
	mkdir -p $(XCHECK_DIR)
	if XCHECK_BUILD_DIR=$(XCHECK_DIR) scripts/reset_xcheck.sh --no-reset > $(XCHECK_DIR)/no_reset.out; then \
	  cat $(XCHECK_DIR)/no_reset.out; echo "reset_xcheck passed a design that was never reset"; exit 1; \
	fi
	grep "^PASS\|^FAIL\|^NOTE\|^RESET\|^reset_xcheck" $(XCHECK_DIR)/no_reset.out
	! grep -q "^reset_xcheck:" $(XCHECK_DIR)/no_reset.out
	grep -q "^FAIL  host_in_ready" $(XCHECK_DIR)/no_reset.out
	grep -q "^FAIL  sram_req_valid" $(XCHECK_DIR)/no_reset.out
	grep -q "^RESET XCHECK FAIL" $(XCHECK_DIR)/no_reset.out
	@echo "reset_xcheck failed the design that was never reset, as it must"
