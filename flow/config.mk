export PLATFORM = ihp-sg13g2
export DESIGN_NAME = lsg
export DESIGN_NICKNAME = lsg

# sources
RTL_DIR ?= rtl
export VERILOG_FILES = $(RTL_DIR)/lsg_pkg.sv $(filter-out %/lsg_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/lsg_func.sdc

# sram views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# corners for repair; the SRAMs' fast view is characterized at -55 C, the cells' at -40 C
export CORNERS = slow fast

# synthesis
export NUM_CORES = 4
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 6734

# floorplan, in um; the outline is the die's width and height
# the trial's 2,330 x 1,130 held the first placement at 72.7%; this holds it at the plan's 50%
export LSG_OUTLINE ?= 2560 1292
export CORE_MARGIN = 10
export MACRO_GAP = 40
export PIN_CORRIDOR = 80
export MACRO_HALO = 10
export MIN_ROW_WIDTH = 100

# placed standard-cell area over the core outside the macros: the plan's 50%, and two points for a trial outline
export UTILIZATION_MAX = 0.52

# pins: west and east edges on Metal3, north edge on Metal4
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

# power grid, in um
export PDN_METAL5_WIDTH = 2.0
export PDN_METAL5_PITCH = 30.0
export PDN_METAL5_OFFSET = 5.0
export PDN_TOPMETAL1_WIDTH = 4.0
export PDN_TOPMETAL1_PITCH = 75.6
export PDN_TOPMETAL1_OFFSET = 20.0

# scan
export SCAN_CHAINS = 8

# placement and repair; signals stay on Metal5 and below
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY = 0.60

# global route of the trial
export ROUTING_LAYER_ADJUSTMENT = 0.3
