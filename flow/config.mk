# DESIGN
export PLATFORM    = asap7
export DESIGN_NAME = dm_top

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/func.sdc

# MACROS
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# CORNERS
# Synthesis maps at the slow corner. The later stages time slow and fast
# together, and both lists carry the SRAM's only (typical) view.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT. The stock adder map
# (FAx1, HAxp5) is left out so that ABC maps the 49-bit borrow chain for
# delay. Every module keeps its hierarchy, so cells carry their unit's name.
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# ABC maps for the core clock period of the speed grade (Makefile, SPEED
# GRADE): 941 ps for base, 888 ps for g1125.
DM_GRADE ?= base
GRADE_PERIOD_PS_base  = 941
GRADE_PERIOD_PS_g1125 = 888
export ABC_CLOCK_PERIOD_IN_PS  = $(or $(GRADE_PERIOD_PS_$(DM_GRADE)),$(error DM_GRADE=$(DM_GRADE) has no period))
