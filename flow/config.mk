# DESIGN
export DESIGN_NAME = trc_chip
export PLATFORM = ihp-sg13g2
export TRC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES ?= $(sort $(wildcard $(TRC_ROOT)/rtl/*.sv))
export SDC_FILE = $(TRC_ROOT)/constraints/trc_chip.sdc
export TRC_MODE = func

# KIT VIEWS
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(KIT_SRAM)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                         $(KIT_SRAM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Synthesis maps against the slow corner, where the core clock is signed off.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   $(KIT_SRAM)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                   $(KIT_SRAM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_LIBS = $(KIT_SRAM)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                         $(KIT_SRAM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                         $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
# The dictionary's valid, fresh and PLRU array (512 x 11) is flops by design.
export SYNTH_MEMORY_MAX_BITS = 8192
# ABC would otherwise use input pads as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*
