# ------------------------------------------------------------------
# checks.mk     clock tree and reset source checks
# ------------------------------------------------------------------

# Included by the Makefile. The checks read whatever database or
# netlist is there and fail when it is missing, so they start no flow
# stage of their own.

CHECKS_DIR    ?= $(BUILD_DIR)/checks
CHECK_THREADS ?= 4
CLOCKS_DB     ?= $(BUILD_DIR)/final/downham_dsp.odb
RESET_NETLIST ?= $(BUILD_DIR)/synth/downham_dsp.v

CHECK_SESSION = $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS)

.PHONY: check-clocks check-clocks-bad reset-sources reset-sources-bad

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# One session for each corner, as in the hand-off views. The session
# writes its constraint report into CHECKS_DIR, not into the flow's.
check-clocks:
	mkdir -p $(CHECKS_DIR)
	status=0; \
	for corner in slow fast; do \
	  BUILD_DIR=$(CHECKS_DIR) CHECK_DB=$(CLOCKS_DB) CHECK_CORNER=$$corner \
	    $(CHECK_SESSION) scripts/check_clocks.tcl > $(CHECKS_DIR)/check_clocks_$$corner.txt || status=1; \
	  grep "^PASS\|^FAIL\|^NOTE\|^check_clocks" $(CHECKS_DIR)/check_clocks_$$corner.txt; \
	done; \
	exit $$status

# The placed database has no tree, so both clocks must fail on it. A
# database that is not there must fail too.
check-clocks-bad:
	mkdir -p $(CHECKS_DIR)
	if BUILD_DIR=$(CHECKS_DIR) CHECK_DB=$(BUILD_DIR)/placed.odb CHECK_CORNER=slow \
	   $(CHECK_SESSION) scripts/check_clocks.tcl > $(CHECKS_DIR)/check_clocks_bad.txt; then \
	  cat $(CHECKS_DIR)/check_clocks_bad.txt; echo "check_clocks passed a design without a clock tree"; exit 1; \
	fi
	grep "^PASS\|^FAIL\|^NOTE\|^check_clocks" $(CHECKS_DIR)/check_clocks_bad.txt
	! grep -q "cannot continue" $(CHECKS_DIR)/check_clocks_bad.txt
	grep -q "^FAIL  core_clk_tree .*no built tree" $(CHECKS_DIR)/check_clocks_bad.txt
	grep -q "^FAIL  host_clk_tree .*no built tree" $(CHECKS_DIR)/check_clocks_bad.txt
	if BUILD_DIR=$(CHECKS_DIR) CHECK_DB=$(CHECKS_DIR)/missing.odb \
	   $(CHECK_SESSION) scripts/check_clocks.tcl > $(CHECKS_DIR)/check_clocks_missing.txt; then \
	  cat $(CHECKS_DIR)/check_clocks_missing.txt; echo "check_clocks passed a missing database"; exit 1; \
	fi
	grep -q "^FAIL  input .*cannot read" $(CHECKS_DIR)/check_clocks_missing.txt
	@echo "check_clocks failed the design without a tree and the missing database, as it must"

# ------------------------------------------------------------------
# Reset source of the macro enable and address registers
# ------------------------------------------------------------------

reset-sources:
	mkdir -p $(CHECKS_DIR)
	CHECK_NETLIST=$(RESET_NETLIST) $(CHECK_SESSION) scripts/check_reset_sources.tcl \
	  | tee $(CHECKS_DIR)/reset_sources.txt | grep -v "^\[INFO"

# The bad netlist clears one macro enable register straight from the
# reset pin.
reset-sources-bad:
	mkdir -p $(CHECKS_DIR)
	if CHECK_NETLIST=tests/cases/bad_reset_sources.v CHECK_TOP=bad_reset_sources \
	   $(CHECK_SESSION) scripts/check_reset_sources.tcl > $(CHECKS_DIR)/reset_sources_bad.txt; then \
	  cat $(CHECKS_DIR)/reset_sources_bad.txt; echo "check_reset_sources passed a reset from the pin"; exit 1; \
	fi
	grep "^PASS\|^FAIL\|^check_reset_sources" $(CHECKS_DIR)/reset_sources_bad.txt
	! grep -q "cannot continue" $(CHECKS_DIR)/reset_sources_bad.txt
	grep -q "^FAIL  x_memory_bank0 .*x_memory_bank0.enable RESET_B from port core_rst_n" $(CHECKS_DIR)/reset_sources_bad.txt
	@echo "check_reset_sources failed the enable register reset from the pin, as it must"

# ------------------------------------------------------------------
# Operand buses
# ------------------------------------------------------------------

# The worst path of each operand bus into each lane, for the run
# record. A report, not a check: it fails only when it cannot run.
.PHONY: operand-paths

operand-paths: $(FINAL_DIR)/downham_dsp.gds
	mkdir -p $(CHECKS_DIR)
	$(CHECK_SESSION) scripts/operand_paths.tcl \
	  | tee $(CHECKS_DIR)/operand_paths.txt | grep "^operand\|^Error"

# ------------------------------------------------------------------
# Wire estimates against extraction
# ------------------------------------------------------------------

# A study, not a check: one view a call (STUDY_VIEW = extracted,
# global or placement) of STUDY_DB, written to STUDY_OUT. See
# scripts/rc_correlation.tcl.
.PHONY: rc-correlation

STUDY_OUT ?= $(BUILD_DIR)/rc_correlation
rc-correlation:
	mkdir -p $(STUDY_OUT)
	STUDY_OUT=$(abspath $(STUDY_OUT)) $(OPENROAD) -no_init -no_splash -exit \
	  -threads $(NUM_CORES) scripts/rc_correlation.tcl \
	  > $(STUDY_OUT)/$(STUDY_VIEW).log 2>&1 || { tail -20 $(STUDY_OUT)/$(STUDY_VIEW).log; exit 1; }
	cat $(STUDY_OUT)/$(STUDY_VIEW)_summary.txt

# ------------------------------------------------------------------
# Clock arrivals by branch
# ------------------------------------------------------------------

# A report, not a check: core_clk arrivals at the registers grouped by
# clock gate (scripts/clock_groups.tcl). CHECK_DB defaults to the final
# database with its slow SPEF; CHECK_ESTIMATE=1 reads a database before
# routing with the placement estimate.
.PHONY: clock-groups

CLOCK_GROUPS_DB ?= $(FINAL_DIR)/downham_dsp.odb
clock-groups:
	mkdir -p $(CHECKS_DIR)
	CHECK_DB=$(CLOCK_GROUPS_DB) $(OPENROAD) -no_init -no_splash -exit scripts/clock_groups.tcl \
	  | tee $(CHECKS_DIR)/clock_groups.txt | grep -v "^\[INFO\|^\[WARNING"

# ------------------------------------------------------------------
# Setup gap at a faster core clock
# ------------------------------------------------------------------

# A report, not a check: the func mode at the slow corner with core_clk
# at SPEED_GAP_PERIOD (7.692 ns, 130 MHz), its failing endpoints by path
# class (scripts/speed_gap.tcl). It fails only when it cannot run.
.PHONY: speed-gap speed-gap-bad

SPEED_GAP_PERIOD ?= 7.692
SPEED_GAP_DB     ?= $(FINAL_DIR)/downham_dsp.odb
SPEED_GAP_SPEF   ?= $(basename $(SPEED_GAP_DB))_slow.spef

speed_gap = mkdir -p $(2) && \
	CHECK_DB=$(SPEED_GAP_DB) CHECK_SPEF=$(SPEED_GAP_SPEF) SPEED_GAP_PERIOD=$(SPEED_GAP_PERIOD) SPEED_GAP_DIR=$(2) $(1) \
	  $(CHECK_SESSION) scripts/speed_gap.tcl > $(2)/speed_gap.log 2>&1

speed-gap:
	$(call speed_gap,,$(CHECKS_DIR)) || { grep "^Error" $(CHECKS_DIR)/speed_gap.log; exit 1; }
	sed -n '/^speed_gap/p; /^class /,/^sum of classes/p' $(CHECKS_DIR)/speed_gap.txt

# A missing parasitics file must stop it, and so must a copy of the
# constraints whose func.sdc holds a fixed core_clk period.
SPEED_GAP_BAD = $(CHECKS_DIR)/speed_gap_bad

speed-gap-bad:
	if $(call speed_gap,CHECK_SPEF=$(SPEED_GAP_BAD)/missing.spef,$(SPEED_GAP_BAD)/spef); then \
	  echo "speed_gap ran without parasitics"; exit 1; \
	fi
	grep "^Error: cannot read .*missing.spef" $(SPEED_GAP_BAD)/spef/speed_gap.log
	rm -rf $(SPEED_GAP_BAD)/constraints
	cp -r constraints $(SPEED_GAP_BAD)/constraints
	sed -i 's/-period \$$functional_period /-period 8.5 /' $(SPEED_GAP_BAD)/constraints/func.sdc
	grep -q "create_clock -name core_clk -period 8.5 " $(SPEED_GAP_BAD)/constraints/func.sdc
	if $(call speed_gap,SPEED_GAP_CONSTRAINTS=$(SPEED_GAP_BAD)/constraints,$(SPEED_GAP_BAD)/period); then \
	  echo "speed_gap ran on constraints with a fixed period"; exit 1; \
	fi
	grep "^Error: core_clk period 8.500 ns in .*/func.sdc, " $(SPEED_GAP_BAD)/period/speed_gap.log
	@echo "speed_gap failed on the missing parasitics file and on the fixed period, as it must"
