# ------------------------------------------------------------------
# backend.mk     clock tree, routing and hand-off targets
# ------------------------------------------------------------------

# Included by the Makefile after its own stages. Each stage restarts
# from the database that the previous one wrote into BUILD_DIR.

FINAL_DIR    = $(BUILD_DIR)/final
KLAYOUT      ?= klayout
PYTHON_EXE   ?= python3
TECH_LEF     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF     = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_GDS     = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds

export FINAL_DIR

.PHONY: cts grt route final layout-image-final

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

cts: $(BUILD_DIR)/cts.odb

cts_inputs   = flow/cts.tcl flow/post_cts.tcl flow/load.tcl flow/rc_layers.tcl flow/common.tcl constraints/func.sdc constraints/ports.tcl
grt_inputs   = flow/global_route.tcl flow/weak_drivers.tcl flow/load.tcl flow/rc_layers.tcl flow/common.tcl
route_inputs = flow/route.tcl flow/load.tcl flow/rc_layers.tcl flow/common.tcl
route_repair_inputs = flow/route_repair.tcl flow/stacks.tcl flow/load.tcl flow/rc_layers.tcl flow/common.tcl
timing_eco_inputs = flow/timing_eco.tcl flow/weak_drivers.tcl flow/load.tcl flow/rc_layers.tcl flow/common.tcl constraints/func.sdc constraints/shift.sdc constraints/ports.tcl
final_inputs = flow/final.tcl flow/stacks.tcl flow/load.tcl flow/rc_layers.tcl flow/common.tcl

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/placed.odb $(STAMPS)/cts.sha256
	$(STAGE) -log $(BUILD_DIR)/logs/cts.log flow/cts.tcl
	$(STAGE) -log $(BUILD_DIR)/logs/post_cts.log flow/post_cts.tcl
	grep -h "^clock\|^timing\|^hold" $(BUILD_DIR)/reports/cts.txt

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

grt: $(BUILD_DIR)/global_route.odb

$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/cts.odb $(STAMPS)/grt.sha256
	$(STAGE) -log $(BUILD_DIR)/logs/global_route.log flow/global_route.tcl
	grep -h "^overflow\|^timing\|^antenna" $(BUILD_DIR)/reports/global_route.txt

route: $(BUILD_DIR)/routed.odb

# The first pass, then the repair of antennas and of the violations
# that it left, each a stage of its own.
$(BUILD_DIR)/routed_first_pass.odb: $(BUILD_DIR)/global_route.odb $(STAMPS)/route.sha256
	$(STAGE) -log $(BUILD_DIR)/logs/route.log flow/route.tcl
	grep -h "^router\|^antenna" $(BUILD_DIR)/reports/route.txt

$(BUILD_DIR)/routed.odb $(BUILD_DIR)/routed.def &: $(BUILD_DIR)/routed_first_pass.odb $(STAMPS)/route_repair.sha256
	$(STAGE) -log $(BUILD_DIR)/logs/route_repair.log flow/route_repair.tcl
	grep -h "^pin\|^round\|^router\|^antenna\|^first" $(BUILD_DIR)/reports/route_repair.txt

# Slew, capacitance, setup and hold mended on extracted parasitics, as
# a scripted ECO on the routed database: one session extracts, the
# next repairs and routes the touched nets again.
.PHONY: timing-eco
timing-eco: $(BUILD_DIR)/routed_eco.odb

# Each later pass repairs, by sizing alone, on the extraction of the
# nets that the pass before it created (flow/timing_eco.tcl). In run
# 031 the second pass read -0.164 ns extracted and +0.001 ns after
# three resizes, which leaves nothing in hand for the rerouted nets, so
# a third pass times them extracted. Run 033, on the fixed outline,
# read -0.355 ns before the first pass (run 032: -0.215 ns, which took
# three), so more passes stand by.
#
# A pass extracts its input, then runs repair sessions on it in turn,
# the first with both corners loaded and func constraints, then one a
# corner and mode as sign-off loads them (ECO_SESSIONS, corners:mode).
# The first session that changes the database ends the pass, and the
# next pass starts from what it wrote. A pass in which no session finds
# anything missed ends the stage: its input becomes routed_eco.odb.
# Run 036 ended after its second pass with hold met in the two-corner
# session and missed at the fast corner alone (-0.026 ns at sign-off).
# Should the last pass still change the database, its result is kept,
# unconfirmed by an extraction, and the stage says so.
ECO_PASSES   = 1 2 3 4 5 6
ECO_SESSIONS = slow+fast:func slow:func fast:func fast:shift

$(BUILD_DIR)/routed_eco.odb $(BUILD_DIR)/routed_eco.def &: $(BUILD_DIR)/routed.odb $(STAMPS)/timing_eco.sha256
	rm -rf $(BUILD_DIR)/timing_eco $(BUILD_DIR)/routed_eco_*.odb $(BUILD_DIR)/routed_eco_*.def
	input=$(BUILD_DIR)/routed; clean=0; \
	for pass in $(ECO_PASSES); do \
	  export ECO_PASS=$$pass ECO_INPUT=$$input.odb; \
	  (export ECO_EXTRACT=1 && $(STAGE) -log $(BUILD_DIR)/logs/timing_eco_extract_$$pass.log flow/timing_eco.tcl) || exit 1; \
	  clean=1; \
	  for session in $(ECO_SESSIONS); do \
	    corners=$$(echo $${session%%:*} | tr + ' '); mode=$${session##*:}; \
	    tag=$$(echo $${session%%:*} | tr + _)_$$mode; \
	    (export ECO_CORNERS="$$corners" ECO_MODE=$$mode && \
	      $(STAGE) -log $(BUILD_DIR)/logs/timing_eco_$${pass}_$$tag.log flow/timing_eco.tcl) || exit 1; \
	    grep -h "^timing\|^eco" $(BUILD_DIR)/reports/timing_eco_$${pass}_$$tag.txt | sed "s/^/pass $$pass $$tag: /"; \
	    if [ -f $(BUILD_DIR)/routed_eco_$$pass.odb ]; then clean=0; break; fi; \
	    [ -f $(BUILD_DIR)/timing_eco/pass_$$pass/clean_$$tag ] || { echo "Error: ECO pass $$pass session $$tag wrote neither a database nor its marker"; exit 1; }; \
	  done; \
	  if [ $$clean = 1 ]; then break; fi; \
	  input=$(BUILD_DIR)/routed_eco_$$pass; \
	done; \
	if [ $$clean = 1 ]; then \
	  echo "timing eco: pass $$pass found nothing missed in any session; routed_eco is $$(basename $$input).odb"; \
	else \
	  echo "timing eco: WARNING the last pass changed the database and no pass confirmed it; routed_eco is $$(basename $$input).odb"; \
	fi | tee $(BUILD_DIR)/reports/timing_eco.txt; \
	cp $$input.odb $(BUILD_DIR)/routed_eco.odb && cp $$input.def $(BUILD_DIR)/routed_eco.def

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

final: $(FINAL_DIR)/downham_dsp.gds

# One session writes the layout views, then one session for each
# corner its parasitics and Liberty view.
$(FINAL_DIR)/downham_dsp.odb $(FINAL_DIR)/downham_dsp.def &: $(BUILD_DIR)/routed_eco.odb $(STAMPS)/final.sha256
	mkdir -p $(FINAL_DIR)
	$(STAGE) -log $(BUILD_DIR)/logs/final.log flow/final.tcl
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) flow/final.tcl \
	    > $(BUILD_DIR)/logs/final_$$corner.log || exit 1; \
	done
	mkdir -p $(FINAL_DIR)/constraints
	cp constraints/func.sdc constraints/shift.sdc constraints/ports.tcl $(FINAL_DIR)/constraints/
	grep -h "^timing final" $(BUILD_DIR)/logs/final_*.log
	pids=""; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    MODE=$$mode CORNER=$$corner $(OPENROAD) -no_init -no_splash -exit flow/extracted_timing.tcl \
	      > $(BUILD_DIR)/reports/timing_extracted_$${mode}_$$corner.txt & pids="$$pids $$!"; \
	  done; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	grep -h "^timing extracted" $(BUILD_DIR)/reports/timing_extracted_*.txt

# The technology file's LEF paths count from the DEF's folder, so it
# is written there. Streamed from elsewhere, the GDS would lose its
# vias with only a warning. KLayout would also read every LEF beside
# the DEF, the block's own abstract among them, so that is turned off.
# The SRAM LEFs name bit-cell placeholders that have no layout.
$(FINAL_DIR)/downham_dsp.gds: $(FINAL_DIR)/downham_dsp.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(FINAL_DIR)/downham_dsp.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(FINAL_DIR) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	sed -i 's|<read-lef-with-def>true<|<read-lef-with-def>false<|' $(FINAL_DIR)/downham_dsp.lyt
	mkdir -p $(BUILD_DIR)/logs
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	$(KLAYOUT) -zz -rd design_name=downham_dsp \
	  -rd in_def=$(FINAL_DIR)/downham_dsp.def \
	  -rd in_files="$(CELL_GDS) $(ADDITIONAL_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(FINAL_DIR)/downham_dsp.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD_DIR)/logs/gds.log

# Picture of the routed layout, for the README
layout-image-final: $(FINAL_DIR)/downham_dsp.png

$(FINAL_DIR)/downham_dsp.png: $(FINAL_DIR)/downham_dsp.gds flow/gds_image.py
	$(KLAYOUT) -zz -r flow/gds_image.py -rd gds=$(abspath $<) \
	  -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd png=$(abspath $@)
