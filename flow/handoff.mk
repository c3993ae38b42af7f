# ------------------------------------------------------------------
# handoff.mk     hand-off views and the A0 to A1 layout XOR
# ------------------------------------------------------------------

# Included by the Makefile after flow/backend.mk and eco/eco.mk.

.PHONY: views views-a1 xor xor-bad

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Views of the final database in $(1), with logs under $(2). The
# final stage wrote the layout views and the slow and fast corners.
# One OpenROAD session adds the typical corner, one the shift
# constraints and one the func constraints of each grade, and the rest
# are copied beside them.
define write_views
mkdir -p $(1)/views $(2)/logs
FINAL_DIR=$(1) VIEWS_DIR=$(1)/views BUILD_DIR=$(2) VIEW_CORNER=typ \
  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) flow/views.tcl \
  > $(2)/logs/views_typ.log || { tail -20 $(2)/logs/views_typ.log; exit 1; }
FINAL_DIR=$(1) VIEWS_DIR=$(1)/views BUILD_DIR=$(2) VIEW_MODE=shift \
  $(OPENROAD) -no_init -no_splash -exit flow/views.tcl \
  > $(2)/logs/views_shift.log || { tail -20 $(2)/logs/views_shift.log; exit 1; }
for grade in 130:7.692 117:8.547; do \
  FINAL_DIR=$(1) VIEWS_DIR=$(1)/views BUILD_DIR=$(2) VIEW_MODE=func VIEW_GRADE=$${grade%%:*} \
    CORE_CLK_PERIOD=$${grade#*:} $(OPENROAD) -no_init -no_splash -exit flow/views.tcl \
    > $(2)/logs/views_func_$${grade%%:*}.log || { tail -20 $(2)/logs/views_func_$${grade%%:*}.log; exit 1; }; \
done
cp $(addprefix $(1)/downham_dsp,.gds .lef .v _power.v _slow.lib _fast.lib _slow.spef _fast.spef) \
  $(1)/views/
grep -h "^timing final\|^timing views" $(2)/logs/final_slow.log $(2)/logs/views_typ.log $(2)/logs/final_fast.log
ls $(1)/views
endef

views: $(FINAL_DIR)/downham_dsp.gds
	$(call write_views,$(FINAL_DIR),$(BUILD_DIR))

views-a1: $(ECO_DIR)/final/downham_dsp.gds
	$(call write_views,$(ECO_DIR)/final,$(ECO_DIR))

# ------------------------------------------------------------------
# A0 to A1 XOR
# ------------------------------------------------------------------

# The files are compared as they stand, so make final eco-final comes
# first. A missing file fails the XOR.
XOR_A0      ?= $(FINAL_DIR)/downham_dsp.gds
XOR_A1      ?= $(ECO_DIR)/final/downham_dsp.gds
XOR_LAYERS  ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
XOR_REPORT  ?= $(BUILD_DIR)/reports/xor_a0_a1.txt
XOR_CASES   ?= build/xor

# The kit's 512x32 SRAM layout carries shapes on 235/4, which its
# layer table does not list. The layer is compared like the others.
XOR_KNOWN   ?= 235/4=sram.235/4

gds_xor = $(KLAYOUT) -zz -r scripts/gds_xor.py -rd layers=$(XOR_LAYERS) -rd known=$(XOR_KNOWN)

xor:
	mkdir -p $(dir $(XOR_REPORT))
	$(gds_xor) -rd a=$(XOR_A0) -rd b=$(XOR_A1) -rd report=$(XOR_REPORT)

# Standard-cell rows and altered copies of them. The identical copy
# and a Metal2 wire must pass. A cell moved by one site, an added
# diode, an unknown layer, a renamed top, a file that is no GDS, a
# missing file and a missing layer table must each fail.
xor-bad:
	$(KLAYOUT) -zz -r tests/xor/make_cases.py -rd cells=$(CELL_GDS) -rd out=$(XOR_CASES)
	for case in same metal_only; do \
	  $(gds_xor) -rd a=$(XOR_CASES)/base.gds -rd b=$(XOR_CASES)/$$case.gds > $(XOR_CASES)/$$case.out \
	    || { cat $(XOR_CASES)/$$case.out; echo "gds_xor failed the $$case case"; exit 1; }; \
	  grep -H "^PASS  gds_xor" $(XOR_CASES)/$$case.out; \
	done
	for check in "moved:^FAIL  Activ.drawing" "diode:^FAIL  Recog.diode" "unknown_layer:^FAIL  250/0 " \
	             "renamed_top:^FAIL  top cells differ" "unreadable:^FAIL  GDS .* unreadable" \
	             "missing:^FAIL  GDS .* not found"; do \
	  case=$${check%%:*}; \
	  if $(gds_xor) -rd a=$(XOR_CASES)/base.gds -rd b=$(XOR_CASES)/$$case.gds > $(XOR_CASES)/$$case.out; then \
	    cat $(XOR_CASES)/$$case.out; echo "gds_xor passed the $$case case"; exit 1; \
	  fi; \
	  grep -H "$${check#*:}" $(XOR_CASES)/$$case.out || exit 1; \
	  grep -H "^FAIL  gds_xor" $(XOR_CASES)/$$case.out || exit 1; \
	done
	if $(KLAYOUT) -zz -r scripts/gds_xor.py -rd layers=$(XOR_CASES)/missing.lyp \
	   -rd a=$(XOR_CASES)/base.gds -rd b=$(XOR_CASES)/same.gds > $(XOR_CASES)/no_layers.out; then \
	  cat $(XOR_CASES)/no_layers.out; echo "gds_xor passed without a layer table"; exit 1; \
	fi
	grep -H "^FAIL  layer table" $(XOR_CASES)/no_layers.out
	@echo "gds_xor passed the identical and metal-only copies and failed every bad case, as it must"
