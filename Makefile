# ------------------------------------------------------------------
# Makefile     build targets of downham_dsp
# ------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
BUILD_DIR     ?= build/flow
NUM_CORES     ?= 8
OPENROAD      ?= openroad
YOSYS         ?= yosys
SIGNOFF       ?= signoff
RTL_FILES     ?= $(sort $(wildcard rtl/*.v))

SHELL          = /bin/bash
.SHELLFLAGS    = -o pipefail -c

DESIGN_CONFIG  = flow/config.mk
PLATFORM_DIR   = $(FLOW_HOME)/platforms/ihp-sg13g2
WORK_HOME      = $(abspath $(BUILD_DIR))/orfs
SYNTH_RESULTS  = $(WORK_HOME)/results/ihp-sg13g2/downham_dsp/base
SYNTH_ODB      = $(SYNTH_RESULTS)/1_synth.odb
SYNTH_NETLIST  = $(SYNTH_RESULTS)/1_2_yosys.v
SIGNOFF_CONFIG = signoff/downham_dsp_130.toml
SIGNOFF_117    = signoff/downham_dsp.toml
FINAL_DIR      = $(BUILD_DIR)/final

include $(DESIGN_CONFIG)

export FLOW_HOME PLATFORM_DIR BUILD_DIR NUM_CORES SYNTH_ODB SYNTH_NETLIST PROJECT_DIR

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath $(DESIGN_CONFIG)) WORK_HOME=$(WORK_HOME) \
       NUM_CORES=$(NUM_CORES) RTL_FILES="$(abspath $(RTL_FILES))"

STAGE = mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports && \
        $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: synth floorplan pdn place early check-floorplan check-floorplan-bad macro-paths layout-image clean-flow \
        power-sources power-sources-check

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their
# dates. Each stamp holds the checksums of one stage's own inputs and is
# rewritten only when they differ, and the stage depends on its stamp
# and on the database of the stage before.
STAMPS = $(BUILD_DIR)/stamps

.DEFAULT_GOAL := synth

synth_inputs     = $(RTL_FILES) $(DESIGN_CONFIG) constraints/func.sdc constraints/ports.tcl \
                   flow/check_synth.tcl
floorplan_inputs = flow/floorplan.tcl flow/load.tcl flow/rc_layers.tcl flow/common.tcl constraints/func.sdc constraints/ports.tcl
pdn_inputs       = flow/pdn.tcl flow/stacks.tcl flow/load.tcl flow/rc_layers.tcl flow/common.tcl
place_inputs     = flow/place.tcl flow/scan.tcl flow/crossings.tcl flow/load.tcl flow/rc_layers.tcl flow/common.tcl flow/report_timing.tcl constraints/shift.sdc

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $($*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synth: $(SYNTH_ODB)

# The flow's rule for 1_2_yosys.v and 1_2_yosys.sdc names both files as
# targets of one recipe, and under a parallel make (make -j 2 synth, as
# in CI) it ran synthesis twice side by side, into the same files and
# log. The netlist is made first, in a make of its own, so that the
# second make finds both files.
$(SYNTH_ODB): $(STAMPS)/synth.sha256
	$(ORFS) $(SYNTH_NETLIST)
	$(ORFS) synth
	mkdir -p $(BUILD_DIR)/reports
	$(OPENROAD) -no_init -no_splash -exit flow/check_synth.tcl | tee $(BUILD_DIR)/reports/synth_check.txt
	mkdir -p $(BUILD_DIR)/synth
	cp $(SYNTH_NETLIST) $(BUILD_DIR)/synth/downham_dsp.v
	touch $@

# ------------------------------------------------------------------
# Floorplan, power grid and placement
# ------------------------------------------------------------------

floorplan: $(BUILD_DIR)/floorplan.odb

$(BUILD_DIR)/floorplan.odb: $(SYNTH_ODB) $(STAMPS)/floorplan.sha256
	$(STAGE) -log $(BUILD_DIR)/logs/floorplan.log flow/floorplan.tcl

pdn: $(BUILD_DIR)/pdn.odb

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb $(STAMPS)/pdn.sha256
	$(STAGE) -log $(BUILD_DIR)/logs/pdn.log flow/pdn.tcl

place: $(BUILD_DIR)/placed.odb

$(BUILD_DIR)/global_place.odb $(BUILD_DIR)/placed.odb &: $(BUILD_DIR)/pdn.odb $(STAMPS)/place.sha256
	$(STAGE) -log $(BUILD_DIR)/logs/place.log flow/place.tcl
	pids=""; \
	for stage in global_place placed; do \
	  for mode in func shift; do \
	    STAGE_DB=$$stage MODE=$$mode $(OPENROAD) -no_init -no_splash -exit flow/report_timing.tcl \
	      > $(BUILD_DIR)/reports/timing_$${stage}_$$mode.txt & pids="$$pids $$!"; \
	  done; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	grep -h "^timing" $(BUILD_DIR)/reports/timing_*.txt

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

early: $(BUILD_DIR)/placed.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/placed.odb

check-floorplan: $(BUILD_DIR)/placed.odb
	$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# The bad case must fail: a settings file with a layer above Metal5,
# a macro turned R90 and a logic cell with no spare island.
check-floorplan-bad:
	mkdir -p $(BUILD_DIR)/reports
	if CHECK_SETTINGS=tests/cases/bad_floorplan.mk CHECK_DEF=tests/cases/bad_floorplan.def \
	   $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD_DIR)/reports/check_floorplan_bad.txt; then \
	  cat $(BUILD_DIR)/reports/check_floorplan_bad.txt; echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	grep "^PASS\|^FAIL\|^NOTE" $(BUILD_DIR)/reports/check_floorplan_bad.txt
	grep -q "^FAIL  orientation" $(BUILD_DIR)/reports/check_floorplan_bad.txt
	grep -q "^FAIL  max_routing_layer" $(BUILD_DIR)/reports/check_floorplan_bad.txt
	grep -q "^FAIL  spare_reach" $(BUILD_DIR)/reports/check_floorplan_bad.txt
	grep -q "^FAIL  spare_area" $(BUILD_DIR)/reports/check_floorplan_bad.txt
	@echo "check_floorplan failed the bad floorplan on orientation, layers, spare reach and spare area, as it must"

# The IR-drop feed points follow the grid's TopMetal1 straps. The
# committed list must be the one that the grid gives.
POWER_SOURCES = signoff/downham_dsp.power.toml

power-sources: $(BUILD_DIR)/pdn.odb
	SOURCES_FILE=$(POWER_SOURCES) $(OPENROAD) -no_init -no_splash -exit scripts/power_sources.tcl

power-sources-check: $(BUILD_DIR)/pdn.odb
	mkdir -p $(BUILD_DIR)/reports
	SOURCES_FILE=$(BUILD_DIR)/reports/power_sources.toml $(OPENROAD) -no_init -no_splash -exit scripts/power_sources.tcl
	diff $(POWER_SOURCES) $(BUILD_DIR)/reports/power_sources.toml

macro-paths: $(BUILD_DIR)/global_place.odb
	$(OPENROAD) -no_init -no_splash -exit scripts/macro_paths.tcl | tee $(BUILD_DIR)/reports/macro_paths.txt


layout-image: $(BUILD_DIR)/placed.png

$(BUILD_DIR)/placed.png: $(BUILD_DIR)/placed.odb flow/layout_boxes.tcl flow/layout_image.py
	IMAGE_DB=$(BUILD_DIR)/placed.odb IMAGE_BOXES=$(BUILD_DIR)/reports/placed_boxes.txt \
	  $(OPENROAD) -no_init -no_splash -exit flow/layout_boxes.tcl
	klayout -zz -r flow/layout_image.py -rd boxes=$(BUILD_DIR)/reports/placed_boxes.txt -rd png=$(abspath $@)

clean-flow:
	rm -rf $(BUILD_DIR)/orfs $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/*.odb

# ------------------------------------------------------------------
# Test cases, bench and continuous integration
# ------------------------------------------------------------------

SIGNOFF_OUT ?= build/signoff-ci
SIGNOFF_JOBS ?= 4

.PHONY: cases bench ci ci-function ci-flow ci-early

cases:
	python3 model/make_cases.py

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# The committed case files must be what the model makes of their
# source. The function checks and the flow share the machine: mutants
# run on four jobs while placement runs on eight threads.
ci-function:
	python3 model/make_cases.py
	git diff --exit-code --stat -- tests/cases
	$(MAKE) --no-print-directory reset-xcheck reset-xcheck-bad
	$(MAKE) --no-print-directory -j 1 cycle-exact cycle-exact-bad
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/function

ci-flow: place
	$(MAKE) --no-print-directory -j 5 macro-paths check-floorplan check-floorplan-bad scan-shift power-sources-check \
	  reset-sources reset-sources-bad ci-early

ci-early:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/placed.odb --out $(SIGNOFF_OUT)/early

# The flow's placement is the longest part, so it takes ten of the
# machine's threads while the function checks run on four jobs.
ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-flow NUM_CORES=10

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# From a clean checkout: every stage of A0 to the GDS, the timing ECO
# included, the own checks with their bad inputs and the recorded
# sign-off run; then the A1 respin on A0's final database, its
# sign-off run, the hand-off views of both and the A0 to A1 XOR. Every
# part runs even when an earlier one fails, and any failure fails the
# target.
OWN_CHECKS = reset-xcheck reset-xcheck-bad check-floorplan check-floorplan-bad macro-paths \
             scan-shift scan-shift-bad power-sources-check check-clocks check-clocks-bad \
             reset-sources reset-sources-bad route-report-bad xor-bad speed-gap speed-gap-bad \
             cycle-exact cycle-exact-bad

.PHONY: signoff own-checks

own-checks: $(FINAL_DIR)/downham_dsp.gds
	$(MAKE) --no-print-directory -j 1 -k $(OWN_CHECKS) SCAN_DB=$(FINAL_DIR)/downham_dsp.odb

# Once A0's GDS is there, its sign-off and views, the own checks, and
# the A1 respin with its sign-off and views run side by side (each
# target's output kept together by -O), and the XOR of the two GDS
# follows. A failure in one branch does not stop the others.
.PHONY: signoff signoff-a0 signoff-a1

signoff: $(FINAL_DIR)/downham_dsp.gds
	status=0; \
	$(MAKE) --no-print-directory -k -j 3 -O signoff-a0 signoff-a1 own-checks || status=1; \
	$(MAKE) --no-print-directory xor || status=1; \
	exit $$status

# Both grades of A0 on the same database, one after the other: in run
# 032 four sign-off runs side by side (two per revision) ran out of the
# machine's 48 GB and the kernel killed both 130 MHz runs, each of
# which held 8.6 GB. The A1 branch runs beside this one, so at most two
# sign-off runs are alive at once.
signoff-a0: $(FINAL_DIR)/downham_dsp.gds
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(SIGNOFF) run $(SIGNOFF_117) -D build=$(BUILD_DIR) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

signoff-a1: $(FINAL_DIR)/downham_dsp.gds
	status=0; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory views-a1 || status=1; \
	exit $$status

# The release bars on a signed-off build, both revisions at both
# grades, each with a folder of its own: A0 and A1 side by side, the
# two grades of each one after the other (two sign-off runs alive at
# once, as in make signoff)
RELEASE_OUT ?= build/signoff-release
RELEASE_A0   = $(SIGNOFF_CONFIG) $(SIGNOFF_117)
RELEASE_A1   = $(ECO_CONFIG) $(ECO_117)

.PHONY: signoff-release

signoff-release:
	mkdir -p $(RELEASE_OUT)
	status=0; \
	( st=0; for config in $(RELEASE_A0); do \
	    name=$$(basename $$config .toml); \
	    $(SIGNOFF) run $$config -D build=$(BUILD_DIR) -j $(SIGNOFF_JOBS) --release \
	      --out $(RELEASE_OUT)/$$name > $(RELEASE_OUT)/$$name.log 2>&1 || st=1; \
	  done; exit $$st ) & a0=$$!; \
	( st=0; for config in $(RELEASE_A1); do \
	    name=$$(basename $$config .toml); \
	    $(SIGNOFF) run $$config -j $(SIGNOFF_JOBS) --release \
	      --out $(RELEASE_OUT)/$$name > $(RELEASE_OUT)/$$name.log 2>&1 || st=1; \
	  done; exit $$st ) & a1=$$!; \
	wait $$a0 || status=1; \
	wait $$a1 || status=1; \
	tail -n 1 $(RELEASE_OUT)/*.log; \
	exit $$status

include tests/xcheck/xcheck.mk
include tests/scan/scan.mk
include tests/route/route.mk
include tests/cycle_exact/cycle_exact.mk
include flow/backend.mk
include flow/checks.mk

# ------------------------------------------------------------------
# A1 respin
# ------------------------------------------------------------------

include eco/eco.mk
include flow/handoff.mk

# The respin script on the A0 clock tree database, as a rehearsal
# while A0 is not routed
.PHONY: eco-rehearsal

eco-rehearsal: $(ECO_DIR)/rehearsal.odb

$(ECO_DIR)/rehearsal.odb: $(BUILD_DIR)/cts.odb eco/respin.tcl flow/load.tcl flow/rc_layers.tcl flow/common.tcl
	$(call eco_script,$<,$(ECO_DIR)/rehearsal)
