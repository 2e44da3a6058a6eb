PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
STAGES := $(PROJECT)/build/doris_ido

export DESIGN_NAME = doris_ido
export DESIGN_NICKNAME = doris_ido
export PLATFORM = asap7
export WORK_HOME = $(STAGES)/orfs

# design sources
export VERILOG_FILES = $(addprefix $(PROJECT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT)/design.json))
export SDC_FILE = $(PROJECT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# macros from the kit, without the withdrawn 256x256
include $(STAGES)/macros.mk
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS_WC)
export ADDITIONAL_GDS = $(MACRO_GDS)

# synthesis at the slow corner, LVT first so that flip-flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1250

# the stock adder map (FAx1, HAxp5) and yosys's own abc pass are slow at this period, so both
# are dropped and the speed script maps alone. ABC_AREA = 1 is faster still but leaves about
# 36% SLVT cells, above the limit of 35%
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# every module is kept, so that cells carry their unit's name and the synchronizers stay findable
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
