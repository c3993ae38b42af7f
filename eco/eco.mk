# ------------------------------------------------------------------
# eco.mk     A1 respin: patched copy, synthesis, ECO and views
# ------------------------------------------------------------------

# Included by the Makefile, or read beside it with
# make -f Makefile -f eco/eco.mk TARGET. The A0 sources stay as they
# are. A1 is a patched copy of them in ECO_DIR and a script on the A0
# routed database that ECO_INPUT_DB names.

ECO_DIR      ?= build/eco
ECO_PATCH     = eco/a1.patch
ECO_CONFIG    = signoff/downham_dsp_a1_130.toml
ECO_117       = signoff/downham_dsp_a1.toml
ECO_INPUT_DB ?= $(FINAL_DIR)/downham_dsp.odb
ECO_OUTPUT   ?= $(ECO_DIR)/routed_eco
ECO_CORES    ?= 4
ECO_SOURCES   = $(wildcard rtl/*.v model/*.py tb/*.sv tests/cases/* doc/*.rst)
ECO_WORK      = $(abspath $(ECO_DIR))/orfs
ECO_RESULTS   = $(ECO_WORK)/results/ihp-sg13g2/downham_dsp/base

.PHONY: eco-copy eco-bench eco-synth eco-respin eco-final eco-signoff

# The ECO script on database $(1), writing $(2).odb and its reports
define eco_script
mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
ECO_INPUT_DB=$(1) ECO_OUTPUT=$(2) BUILD_DIR=$(ECO_DIR) \
  $(OPENROAD) -no_init -no_splash -exit -threads $(ECO_CORES) \
  -log $(ECO_DIR)/logs/$(notdir $(2)).log eco/respin.tcl
grep -h "^spare\|^net\|^reach\|^repeat\|^timing\|^route" $(ECO_DIR)/reports/$(notdir $(2)).txt
endef

# The views of ECO_DIR are written by a nested make whose BUILD_DIR is
# ECO_DIR. There the A0 rules alone apply.
ifneq ($(abspath $(BUILD_DIR)),$(abspath $(ECO_DIR)))

# ------------------------------------------------------------------
# Patched copy and its cases
# ------------------------------------------------------------------

# The patch covers RTL, model, bench, cases and the register and
# instruction documents, so the copy is one consistent A1 source. Its
# model then writes the A1 expected results beside the copied cases.
eco-copy: $(ECO_DIR)/patched.stamp

$(ECO_DIR)/patched.stamp: $(ECO_PATCH) $(ECO_SOURCES)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/model $(ECO_DIR)/tb $(ECO_DIR)/tests $(ECO_DIR)/doc
	mkdir -p $(ECO_DIR)/tests
	cp -r rtl model tb doc $(ECO_DIR)/
	cp -r tests/cases $(ECO_DIR)/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO_DIR) < $(ECO_PATCH)
	python3 $(ECO_DIR)/model/make_cases.py
	touch $@

eco-bench: $(ECO_DIR)/patched.stamp
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j $(ECO_CORES) --out $(ECO_DIR)/signoff-bench

# ------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------

# The A0 synthesis check looks for the kept tie-low cells that A1
# removes, so the copy is synthesized by the stock step alone.
eco-synth: $(ECO_DIR)/synth/downham_dsp.v

$(ECO_DIR)/synth/downham_dsp.v: $(ECO_DIR)/patched.stamp $(DESIGN_CONFIG) constraints/func.sdc
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(DESIGN_CONFIG)) \
	  WORK_HOME=$(ECO_WORK) NUM_CORES=$(ECO_CORES) \
	  RTL_FILES="$$(ls $(abspath $(ECO_DIR))/rtl/*.v | tr '\n' ' ')" synth
	mkdir -p $(dir $@)
	cp $(ECO_RESULTS)/1_2_yosys.v $@

# ------------------------------------------------------------------
# Metal-only change on the A0 database
# ------------------------------------------------------------------

eco-respin: $(ECO_OUTPUT).odb

$(ECO_OUTPUT).odb: $(ECO_INPUT_DB) eco/respin.tcl flow/load.tcl flow/rc_layers.tcl flow/common.tcl
	$(call eco_script,$(ECO_INPUT_DB),$(ECO_OUTPUT))

# ------------------------------------------------------------------
# Hand-off views and sign-off
# ------------------------------------------------------------------

# The A0 stages write the views of the changed database, which takes
# the place of A0's timing ECO output. The nested make is told that
# this database is given, so it never reaches
# back for a placement in ECO_DIR, and the stale views are removed
# first so that it writes them again.
eco-final: $(ECO_DIR)/final/downham_dsp.gds

$(ECO_DIR)/final/downham_dsp.gds: $(ECO_OUTPUT).odb
	rm -f $(ECO_DIR)/final/downham_dsp.odb $(ECO_DIR)/final/downham_dsp.def
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) -o $(ECO_DIR)/routed_eco.odb $@

# The chains keep their A0 order, so the A0 chain list must flush
# through the A1 layout as well. The two grades are signed off one
# after the other (memory: see signoff-a0 in the Makefile).
eco-signoff: $(ECO_DIR)/final/downham_dsp.gds $(ECO_DIR)/synth/downham_dsp.v
	status=0; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(ECO_DIR)/final/downham_dsp.odb \
	  SCAN_SIM=$(ECO_DIR)/scan_sim || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(SIGNOFF) run $(ECO_117) -j $(SIGNOFF_JOBS) --record || status=1; \
	exit $$status

endif
