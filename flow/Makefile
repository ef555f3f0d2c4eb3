# ----------------------------------------------------------------------
# Makefile    Flow stages of both levels, through placement
# ----------------------------------------------------------------------

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW    := $(ROOT)/flow
BUILD   := $(ROOT)/build/flow
KIT     := $(ROOT)/build/kit/asap7
THREADS ?= 4

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

# The platform's list of cells kept from synthesis, and DFFHQx4, which has
# no scan twin. It is given on make's command line because the platform's
# config.mk overwrites the design's value.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Level settings
stp_engine_TOP_LAYER     = M5
stp_engine_SCAN_CHAINS   = 4
stp_engine_PLACE_DENSITY = 0.60
stp_top_TOP_LAYER        = M7
stp_top_SCAN_CHAINS      = 16
stp_top_PLACE_DENSITY    = 0.60

STAGES = synth scan floorplan macros taps pdn pins place

.PHONY: kit $(foreach level,stp_engine stp_top,$(addprefix $(level)_,$(STAGES))) stp_engine_abstract
.DELETE_ON_ERROR:

kit: $(KIT)/config.mk

$(KIT)/config.mk: $(ROOT)/scripts/kit_setup.sh
	$(ROOT)/scripts/kit_setup.sh

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

define synthesis
$(BUILD)/$(1)/synth.v: $(FLOW)/$(1)/config.mk $(ROOT)/designs/$(1).json \
                       $$(shell python3 $(FLOW)/design_files.py $(ROOT)/designs/$(1).json 2>/dev/null) | $(KIT)/config.mk $(2)
	mkdir -p $(BUILD)/$(1)/logs
	rm -rf $(BUILD)/$(1)/orfs
	$(MAKE) -C $$(FLOW_HOME) DESIGN_CONFIG=$(FLOW)/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/orfs \
	    PLATFORM_DIR=$(KIT) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	    $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v > $(BUILD)/$(1)/logs/synth.log 2>&1
	cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	tail -n 4 $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt
endef

# The kit is rebuilt from the same platform every time, and the top's
# synthesis needs the partition's abstract only as a black box with an
# area, so neither is a reason to synthesize again.
ABSTRACT = $(BUILD)/stp_engine/abstract

$(eval $(call synthesis,stp_engine,))
$(eval $(call synthesis,stp_top,$(ABSTRACT)/stp_engine.lef))

# ----------------------------------------------------------------------
# Stages after synthesis
# ----------------------------------------------------------------------

# stage_rule LEVEL STAGE SCRIPT INPUT [EXTRA PREREQUISITES]
define stage_rule
$(BUILD)/$(1)/$(2).odb: $(4) $(3) $(FLOW)/common.tcl $(5)
	mkdir -p $(BUILD)/$(1)/logs
	cd $(ROOT) && LEVEL=$(1) TOP_LAYER=$($(1)_TOP_LAYER) SCAN_CHAINS=$($(1)_SCAN_CHAINS) \
	    PLACE_DENSITY=$($(1)_PLACE_DENSITY) $(OPENROAD) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || \
	    (tail -n 20 $(BUILD)/$(1)/logs/$(2).log; false)
	grep -E "^[a-z_]+: " $(BUILD)/$(1)/logs/$(2).log || true
endef

define level_stages
$(eval $(call stage_rule,$(1),scan,$(FLOW)/scan.tcl,$(BUILD)/$(1)/synth.v,$(2)))
$(eval $(call stage_rule,$(1),floorplan,$(FLOW)/$(1)/floorplan.tcl,$(BUILD)/$(1)/scan.odb))
$(eval $(call stage_rule,$(1),macros,$(FLOW)/$(1)/macros.tcl,$(BUILD)/$(1)/floorplan.odb))
$(eval $(call stage_rule,$(1),taps,$(FLOW)/taps.tcl,$(BUILD)/$(1)/macros.odb))
$(eval $(call stage_rule,$(1),pdn,$(FLOW)/$(1)/pdn.tcl,$(BUILD)/$(1)/taps.odb))
$(eval $(call stage_rule,$(1),pins,$(FLOW)/$(1)/pins.tcl,$(BUILD)/$(1)/pdn.odb))
$(eval $(call stage_rule,$(1),place,$(FLOW)/place.tcl,$(BUILD)/$(1)/pins.odb,$(FLOW)/scan_chains.tcl $(wildcard $(ROOT)/constraints/$(1)*.sdc)))

$(1)_synth: $(BUILD)/$(1)/synth.v
$(1)_scan: $(BUILD)/$(1)/scan.odb
$(1)_floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)_macros: $(BUILD)/$(1)/macros.odb
$(1)_taps: $(BUILD)/$(1)/taps.odb
$(1)_pdn: $(BUILD)/$(1)/pdn.odb
$(1)_pins: $(BUILD)/$(1)/pins.odb
$(1)_place: $(BUILD)/$(1)/place.odb
endef

$(eval $(call level_stages,stp_engine,))
$(eval $(call level_stages,stp_top,$(ABSTRACT)/stp_engine.lef))

# ----------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------

# One session a corner, and the SS session also writes the LEF
$(ABSTRACT)/stp_engine.lef: $(BUILD)/stp_engine/place.odb $(FLOW)/abstract.tcl $(FLOW)/common.tcl
	for corner in SS TT FF; do \
	    (cd $(ROOT) && LEVEL=stp_engine CORNER=$$corner $(OPENROAD) $(FLOW)/abstract.tcl) \
	        > $(BUILD)/stp_engine/logs/abstract_$$corner.log 2>&1 || exit 1; \
	done

stp_engine_abstract: $(ABSTRACT)/stp_engine.lef
