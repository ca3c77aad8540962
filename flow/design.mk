# Design settings shared by synthesis and layout

TOP := gallego_ssw
THREADS := 8

CELL_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

TECH_LEF_FILE := $(CELL_DIR)/lef/sg13g2_tech.lef
CELL_LEF_FILE := $(CELL_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEF_FILES := $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
MACRO_GDS_FILES := $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)

SLOW_CELL_LIB := $(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_CELL_LIB := $(CELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TYP_CELL_LIB := $(CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SLOW_MACRO_LIBS := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
FAST_MACRO_LIBS := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
TYP_MACRO_LIBS := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

RESET_PORTS := rst_smp_n rst_core_n rst_ring_n
