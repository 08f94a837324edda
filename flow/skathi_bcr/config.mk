# ORFS synthesis of skathi_bcr with bcr_quad as a hardened block
export DESIGN_NAME = skathi_bcr
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(KIT_DIR)

export VERILOG_FILES = $(TOP_VERILOG)
export SDC_FILE = $(TOP_SDC)
export SYNTH_HDL_FRONTEND = slang

# the partition by its views; the same names keep its RTL out
export SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export QUAD_ABSTRACT = $(BUILD_DIR)/bcr_quad/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef $(QUAD_ABSTRACT)/bcr_quad.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(QUAD_ABSTRACT)/bcr_quad_slow.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
