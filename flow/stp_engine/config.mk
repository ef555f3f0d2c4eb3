# ----------------------------------------------------------------------
# config.mk    ORFS synthesis settings of the cascade engine
# ----------------------------------------------------------------------

ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME            = stp_engine
export PLATFORM               = asap7
export VERILOG_FILES          = $(shell python3 $(ROOT)/flow/design_files.py $(ROOT)/designs/stp_engine.json)
export SDC_FILE               = $(ROOT)/constraints/stp_engine_func.sdc
export SYNTH_HDL_FRONTEND     = slang

# Macros
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Mapping for 952 ps at the slow corner
# The stock adder map and a single threshold flavour leave multi-bit
# adders too slow at 952 ps, so adders are left to ABC with all three
# flavours. LVT comes first and gives the flops and clock buffers.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 952

# Hierarchy
# Modules above the platform's keep size stay whole, so that the lanes'
# equal registers are not merged into one flop that serves all of them.
export SYNTH_HIERARCHICAL     = 1
