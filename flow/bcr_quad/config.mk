# ORFS synthesis of the bcr_quad partition; the later stages are flow/scripts
export DESIGN_NAME = bcr_quad
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(KIT_DIR)

export VERILOG_FILES = $(QUAD_VERILOG)
export SDC_FILE = $(QUAD_SDC)
export SYNTH_HDL_FRONTEND = slang

export SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
