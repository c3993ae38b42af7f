# ------------------------------------------------------------------
# config.mk     synthesis settings for the flow scripts
# ------------------------------------------------------------------

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
RTL_FILES   ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))

export DESIGN_NAME     = downham_dsp
export DESIGN_NICKNAME = downham_dsp
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES   = $(RTL_FILES)
export SDC_FILE        = $(PROJECT_DIR)/constraints/func.sdc

# One layout serves both grades, so the flow closes it at the 130 MHz
# period. Sign-off also times it at 8.547 ns.
export CORE_CLK_PERIOD = 7.692

# ------------------------------------------------------------------
# Macros and corners
# ------------------------------------------------------------------

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_2P_256x16_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# Flat, so that logic is optimized across unit boundaries. Registers
# and kept cells keep their hierarchical names.
export SYNTH_HIERARCHICAL = 0
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# ------------------------------------------------------------------
# Layout settings read by the own stages
# ------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PLACE_SITE        = CoreSite
