export DESIGN_NAME = iw_pipe
export PLATFORM    = asap7

export VERILOG_FILES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/pipe/*.sv))
export SDC_FILE      = sdc/iw_pipe_func.sdc

# The flow leaves scan_en and test_mode free, so that shift paths get hold repair too.
export SCAN_FREE = 1

# SYNTHESIS
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Mapping adders to FAx1 and HAxp5, after a generic ABC pass, left the pipe's
# match loop 250 ps short at 1064 ps after synthesis. Without both it had
# 150 ps to spare.
export SYNTH_ARGS     = -noabc
export ADDER_MAP_FILE =

# MACROS
SRAMS = fakeregfile_128x64 fakeram_256x128 fakeram7_64x28 fakeram7_64x256

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# TIMING CORNERS
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
