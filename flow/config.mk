# ----------------------------------------------------------------------
# config.mk
# OpenROAD-flow-scripts synthesis settings
# ----------------------------------------------------------------------

# Design
export PLATFORM               = asap7
export DESIGN_NAME            = iasi_scr
export DESIGN_NICKNAME        = iasi_scr
export VERILOG_FILES          = $(RTL_FILES)
export SDC_FILE               = $(PROJECT_ROOT)/constraints/iasi_scr_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833

# Library
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT

# SRAM macros
MACRO_NAMES = fakeram_256x128 fakeregfile_128x64 fakeram7_256x32 fakeregfile_32x46 fakeregfile_64x64
export ADDITIONAL_LEFS        = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS        = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

# Synthesis
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =

# The filter entries and small register files stay flip-flops
export SYNTH_MEMORY_MAX_BITS  = 8192
