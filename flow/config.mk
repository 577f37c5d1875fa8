# DESIGN
PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)
LANES ?= 4

export DESIGN_NAME = projector
export DESIGN_NICKNAME = projector
export PLATFORM = asap7
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/projector_pkg.sv \
                        $(filter-out %/projector_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_TOP_PARAMS = LANES $(LANES) NOC_CREDITS 8
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x64.lib \
                         $(LIB_DIR)/fakeregfile_128x64.lib

# SYNTHESIS
# Map at the slow corner, because the platform's default corner is the fast one.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export ABC_CLOCK_PERIOD_IN_PS = 1176

# The stock full and half adder map and the coarse ABC pass inside synth give logic that misses 1176 ps at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
