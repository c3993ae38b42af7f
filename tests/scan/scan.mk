# ------------------------------------------------------------------
# scan.mk     scan shift simulation targets
# ------------------------------------------------------------------

SCAN_DB     ?= $(BUILD_DIR)/placed.odb
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
SCAN_SIM    ?= $(BUILD_DIR)/scan_sim

.PHONY: scan-shift scan-shift-bad

scan-shift:
	scripts/scan_shift_sim.sh --db $(SCAN_DB) --chains $(SCAN_CHAINS) --out $(SCAN_SIM)

# Two bad inputs must fail on the chain they break and pass the rest:
# a chain list that gives chain 5 one flop too many, and a netlist
# whose chain 3 is cut in the middle. A stop on an error is no pass.
scan-shift-bad:
	mkdir -p $(SCAN_SIM)
	awk '$$1 == "5" { $$3 = $$3 + 1 } { print }' $(SCAN_CHAINS) > $(SCAN_SIM)/long_chain_5.txt
	if scripts/scan_shift_sim.sh --db $(SCAN_DB) --chains $(SCAN_SIM)/long_chain_5.txt --out $(SCAN_SIM) \
	   > $(SCAN_SIM)/long_chain_5.out; then \
	  cat $(SCAN_SIM)/long_chain_5.out; echo "scan_shift_sim passed a wrong chain length"; exit 1; \
	fi
	grep "^PASS\|^FAIL\|^SCAN\|^scan_shift_sim" $(SCAN_SIM)/long_chain_5.out
	! grep -q "^scan_shift_sim:" $(SCAN_SIM)/long_chain_5.out
	grep -q "^FAIL  chain 5 " $(SCAN_SIM)/long_chain_5.out
	test $$(grep -c "^PASS  chain" $(SCAN_SIM)/long_chain_5.out) -eq 7
	if scripts/scan_shift_sim.sh --db $(SCAN_DB) --chains $(SCAN_CHAINS) --out $(SCAN_SIM) --cut 3 \
	   > $(SCAN_SIM)/cut_chain_3.out; then \
	  cat $(SCAN_SIM)/cut_chain_3.out; echo "scan_shift_sim passed a cut chain"; exit 1; \
	fi
	grep "^cut\|^PASS\|^FAIL\|^SCAN\|^scan_shift_sim" $(SCAN_SIM)/cut_chain_3.out
	! grep -q "^scan_shift_sim:" $(SCAN_SIM)/cut_chain_3.out
	grep -q "^FAIL  chain 3 " $(SCAN_SIM)/cut_chain_3.out
	test $$(grep -c "^PASS  chain" $(SCAN_SIM)/cut_chain_3.out) -eq 7
	@echo "scan_shift_sim failed the wrong length and the cut chain, as it must"
