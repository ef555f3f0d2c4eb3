# ----------------------------------------------------------------------
# config.mk    ORFS synthesis settings of the top level
# ----------------------------------------------------------------------

ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME            = stp_top
export PLATFORM               = asap7
export VERILOG_FILES          = $(filter-out %/stp_engine.sv %/stp_engine_%.sv, \
                                $(shell python3 $(ROOT)/flow/design_files.py $(ROOT)/designs/stp_top.json))
export SDC_FILE               = $(ROOT)/constraints/stp_top_func.sdc
export SYNTH_HDL_FRONTEND     = slang

# Macros
# The partition is hardened on its own, so its RTL is left out and its
# slow-corner abstract stands for it. That black box has an area, which
# hierarchical synthesis needs to weigh the modules around it.
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                                $(ROOT)/build/flow/stp_engine/abstract/stp_engine_SS.lib

# Mapping for 952 ps at the slow corner, as for the partition
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 952

# Hierarchy
export SYNTH_HIERARCHICAL     = 1
