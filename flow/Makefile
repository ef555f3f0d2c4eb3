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
stp_top_PLACE_DENSITY    = measured

# One free site each side of every top cell, so that the band's pins
# keep M2 access (its first route failed on M2 and M3 shorts)
stp_engine_CELL_PADDING  = 0
stp_top_CELL_PADDING     = 1

STAGES = synth scan floorplan macros taps pdn pins place

.PHONY: kit FORCE $(foreach level,stp_engine stp_top,$(addprefix $(level)_,$(STAGES))) stp_engine_abstract stp_top_regrid
.DELETE_ON_ERROR:

kit: $(KIT)/config.mk

$(KIT)/config.mk: $(ROOT)/scripts/kit_setup.sh
	$(ROOT)/scripts/kit_setup.sh

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# Synthesis inputs are judged by content. The design file also holds the
# bench's settings, whose edits must not synthesize again.
define synthesis
$(BUILD)/$(1)/synth.inputs: FORCE
	mkdir -p $(BUILD)/$(1)
	python3 $(FLOW)/design_files.py --stamp $(ROOT)/designs/$(1).json $(FLOW)/$(1)/config.mk > $$@.new
	cmp -s $$@.new $$@ || mv $$@.new $$@
	rm -f $$@.new

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs | $(KIT)/config.mk $(2)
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

# The top is placed and routed with the routed partition's views.
VIEWS = $(BUILD)/stp_engine/views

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
	    PLACE_DENSITY=$($(1)_PLACE_DENSITY) CELL_PADDING=$($(1)_CELL_PADDING) $(OPENROAD) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || \
	    (tail -n 20 $(BUILD)/$(1)/logs/$(2).log; false)
	grep -E "^[a-z_]+: " $(BUILD)/$(1)/logs/$(2).log || true
endef

define level_stages
$(eval $(call stage_rule,$(1),scan,$(FLOW)/scan.tcl,$(BUILD)/$(1)/synth.v,$(2)))
$(eval $(call stage_rule,$(1),floorplan,$(FLOW)/$(1)/floorplan.tcl,$(BUILD)/$(1)/scan.odb))
$(eval $(call stage_rule,$(1),macros,$(FLOW)/$(1)/macros.tcl,$(BUILD)/$(1)/floorplan.odb))
$(eval $(call stage_rule,$(1),taps,$(FLOW)/taps.tcl,$(BUILD)/$(1)/macros.odb))
$(eval $(call stage_rule,$(1),pdn,$(FLOW)/$(1)/pdn.tcl,$(BUILD)/$(1)/taps.odb,$(wildcard $(FLOW)/$(1)/grid.tcl)))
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
$(eval $(call level_stages,stp_top,$(VIEWS)/stp_engine.lef))

# The top's grid drawn again on a later stage's database, named by STAGE,
# so that a grid change reaches it without placing it again
stp_top_regrid:
	cd $(ROOT) && LEVEL=stp_top STAGE=$(STAGE) $(OPENROAD) $(FLOW)/regrid.tcl \
	    > $(BUILD)/stp_top/logs/regrid_$(STAGE).log 2>&1 || (tail -n 20 $(BUILD)/stp_top/logs/regrid_$(STAGE).log; false)
	grep -E "^[a-z_]+: " $(BUILD)/stp_top/logs/regrid_$(STAGE).log || true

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

# ----------------------------------------------------------------------
# Back end
# ----------------------------------------------------------------------

# Clock wires are estimated on the layers that the tree is routed on.
stp_engine_CLOCK_LAYERS = M4 M5
stp_top_CLOCK_LAYERS    = M6 M7

BACKEND_STAGES = cts grt route final

# The top's last timing misses are repaired on its routed database, and
# its final stage starts from the last of those ECOs. The partition is
# finished as routed.
stp_engine_FINAL_FROM  = route
stp_top_FINAL_FROM     = eco_close
stp_top_ECO_CHANGES    = $(FLOW)/stp_top/eco_edits.tcl

.PHONY: $(foreach level,stp_engine stp_top,$(addprefix $(level)_,$(BACKEND_STAGES))) stp_engine_views stp_engine_early_views stp_top_eco_hold stp_top_eco_close

# backend_rule LEVEL STAGE SCRIPT INPUT [EXTRA PREREQUISITES]
define backend_rule
$(BUILD)/$(1)/$(2).odb: $(4) $(3) $(FLOW)/common.tcl $(FLOW)/backend.tcl $(5)
	mkdir -p $(BUILD)/$(1)/logs
	cd $(ROOT) && LEVEL=$(1) TOP_LAYER=$($(1)_TOP_LAYER) CLOCK_LAYERS="$($(1)_CLOCK_LAYERS)" \
	    CELL_PADDING=$($(1)_CELL_PADDING) FINAL_FROM=$($(1)_FINAL_FROM) ECO_CHANGES=$($(1)_ECO_CHANGES) \
	    $(OPENROAD) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || \
	    (tail -n 20 $(BUILD)/$(1)/logs/$(2).log; false)
	grep -E "^[a-z_]+: " $(BUILD)/$(1)/logs/$(2).log || true
endef

# The GDS merges the routed DEF with the cells' GDS. The .lyt is written
# next to the DEF, because its LEF paths count from the DEF's folder and a
# DEF streamed from elsewhere loses its vias with only a warning. The kit
# ships no GDS of fakeram_256x64, so that cell alone may stay empty.
define gds_rule
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb $(3)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	    --output $(BUILD)/$(1)/final.lyt --reference-dir $(BUILD)/$(1) \
	    --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	        $(KIT)/lef/fakeram_256x64.lef $(2)
	GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/final.def \
	    -rd in_files="$(wildcard $(KIT)/gds/asap7sc7p5t_28_*_220121a.gds) $(3)" -rd seal_file= \
	    -rd out_file=$(BUILD)/$(1)/final.part.gds -rd tech_file=$(BUILD)/$(1)/final.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/logs/gds.log 2>&1 || \
	    (tail -n 20 $(BUILD)/$(1)/logs/gds.log; false)
	mv $(BUILD)/$(1)/final.part.gds $$@
	grep -E "ERROR|WARN" $(BUILD)/$(1)/logs/gds.log || true
endef

define backend_stages
$(eval $(call backend_rule,$(1),cts,$(FLOW)/cts.tcl,$(BUILD)/$(1)/place.odb,$(2)))
$(eval $(call backend_rule,$(1),grt,$(FLOW)/global_route.tcl,$(BUILD)/$(1)/cts.odb,$(2)))
$(eval $(call backend_rule,$(1),route,$(FLOW)/route.tcl,$(BUILD)/$(1)/grt.odb))
$(eval $(call backend_rule,$(1),final,$(FLOW)/finish.tcl,$(BUILD)/$(1)/$($(1)_FINAL_FROM).odb,$(2)))
$(eval $(call backend_rule,$(1),eco_grt,$(FLOW)/eco.tcl,$(BUILD)/$(1)/route.odb,$(BUILD)/$(1)/route.spef $($(1)_ECO_CHANGES) $(2)))

# The ECO's detailed route runs in sessions of its own. A try that stops on
# a pin without access (DRT-1231) has listed the pin, and the next try
# continues from the router's last saved pass with that pin's cell moved.
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco_grt.odb $(FLOW)/eco_route.tcl $(FLOW)/common.tcl $(FLOW)/backend.tcl $(2)
	mkdir -p $(BUILD)/$(1)/logs
	rm -f $(BUILD)/$(1)/logs/eco_route_*.log
	cd $(ROOT) && for try in 1 2 3 4 5 6; do \
	    LEVEL=$(1) TOP_LAYER=$($(1)_TOP_LAYER) CLOCK_LAYERS="$($(1)_CLOCK_LAYERS)" \
	        $(OPENROAD) $(FLOW)/eco_route.tcl > $(BUILD)/$(1)/logs/eco_route_$$$$try.log 2>&1 && break; \
	    grep -q "^eco_route: stopped on" $(BUILD)/$(1)/logs/eco_route_$$$$try.log && [ $$$$try -lt 6 ] || \
	        { tail -n 20 $(BUILD)/$(1)/logs/eco_route_$$$$try.log; exit 1; }; \
	done
	cat $(BUILD)/$(1)/logs/eco_route_*.log | grep -E "^[a-z_]+: " || true

$(BUILD)/$(1)/route.spef: $(BUILD)/$(1)/route.odb $(FLOW)/extract.tcl $(FLOW)/common.tcl $(FLOW)/backend.tcl $(2)
	cd $(ROOT) && LEVEL=$(1) TOP_LAYER=$($(1)_TOP_LAYER) CLOCK_LAYERS="$($(1)_CLOCK_LAYERS)" \
	    $(OPENROAD) $(FLOW)/extract.tcl > $(BUILD)/$(1)/logs/extract.log 2>&1 || \
	    (tail -n 20 $(BUILD)/$(1)/logs/extract.log; false)
	grep -E "^[a-z_]+: " $(BUILD)/$(1)/logs/extract.log || true

$(1)_cts: $(BUILD)/$(1)/cts.odb
$(1)_grt: $(BUILD)/$(1)/grt.odb
$(1)_route: $(BUILD)/$(1)/route.odb
$(1)_final: $(BUILD)/$(1)/final.gds
$(1)_eco_grt: $(BUILD)/$(1)/eco_grt.odb
$(1)_eco: $(BUILD)/$(1)/eco.odb
endef

# The top's back end times the partitions by their routed views.
$(eval $(call backend_stages,stp_engine,))
$(eval $(call backend_stages,stp_top,$(VIEWS)/stp_engine_SS.lib $(VIEWS)/stp_engine_FF.lib))

# Hold ECO of the top
# The first ECO repairs hold while its own new nets have no parasitics.
# In run 17 a clock buffer that its slew step copied added 15 ps to one
# clock gate's branch once routed, and 13 scan paths into that branch
# missed hold at FF by up to 12.8 ps. A second ECO on the first one's
# extraction therefore repairs hold alone, and the final stage starts
# from it.
TOP_VIEWS_LIBS = $(VIEWS)/stp_engine_SS.lib $(VIEWS)/stp_engine_FF.lib

$(BUILD)/stp_top/eco_hold_grt.odb: $(BUILD)/stp_top/eco.odb $(FLOW)/eco.tcl $(FLOW)/common.tcl $(FLOW)/backend.tcl $(TOP_VIEWS_LIBS)
	mkdir -p $(BUILD)/stp_top/logs
	cd $(ROOT) && LEVEL=stp_top TOP_LAYER=$(stp_top_TOP_LAYER) CLOCK_LAYERS="$(stp_top_CLOCK_LAYERS)" \
	    CELL_PADDING=$(stp_top_CELL_PADDING) ECO_FROM=eco ECO_NAME=eco_hold ECO_CHANGES= \
	    $(OPENROAD) $(FLOW)/eco.tcl > $(BUILD)/stp_top/logs/eco_hold_grt.log 2>&1 || \
	    (tail -n 20 $(BUILD)/stp_top/logs/eco_hold_grt.log; false)
	grep -E "^[a-z_]+: " $(BUILD)/stp_top/logs/eco_hold_grt.log || true

$(BUILD)/stp_top/eco_hold.odb: $(BUILD)/stp_top/eco_hold_grt.odb $(FLOW)/eco_route.tcl $(FLOW)/common.tcl $(FLOW)/backend.tcl $(TOP_VIEWS_LIBS)
	mkdir -p $(BUILD)/stp_top/logs
	rm -f $(BUILD)/stp_top/logs/eco_hold_route_*.log
	cd $(ROOT) && for try in 1 2 3 4 5 6; do \
	    LEVEL=stp_top TOP_LAYER=$(stp_top_TOP_LAYER) CLOCK_LAYERS="$(stp_top_CLOCK_LAYERS)" ECO_NAME=eco_hold \
	        $(OPENROAD) $(FLOW)/eco_route.tcl > $(BUILD)/stp_top/logs/eco_hold_route_$$try.log 2>&1 && break; \
	    grep -q "^eco_route: stopped on" $(BUILD)/stp_top/logs/eco_hold_route_$$try.log && [ $$try -lt 6 ] || \
	        { tail -n 20 $(BUILD)/stp_top/logs/eco_hold_route_$$try.log; exit 1; }; \
	done
	cat $(BUILD)/stp_top/logs/eco_hold_route_*.log | grep -E "^[a-z_]+: " || true

stp_top_eco_hold: $(BUILD)/stp_top/eco_hold.odb

# Closing ECO of the top
# It starts from the hold ECO's extraction and reads the constraints again
# after the SPEF, so that port budgets count from the extracted tree (see
# stp_top/eco_close_edits.tcl). It splits data nets of many sinks whose
# routed wire is over the slew target and repairs slew, setup and hold.
ECO_CLOSE_CHANGES = $(FLOW)/stp_top/eco_close_edits.tcl

$(BUILD)/stp_top/eco_close_grt.odb: $(BUILD)/stp_top/eco_hold.odb $(FLOW)/eco.tcl $(FLOW)/common.tcl $(FLOW)/backend.tcl $(ECO_CLOSE_CHANGES) $(stp_top_ECO_CHANGES) $(TOP_VIEWS_LIBS)
	mkdir -p $(BUILD)/stp_top/logs
	cd $(ROOT) && LEVEL=stp_top TOP_LAYER=$(stp_top_TOP_LAYER) CLOCK_LAYERS="$(stp_top_CLOCK_LAYERS)" \
	    CELL_PADDING=$(stp_top_CELL_PADDING) ECO_FROM=eco_hold ECO_NAME=eco_close ECO_CHANGES=$(ECO_CLOSE_CHANGES) \
	    $(OPENROAD) $(FLOW)/eco.tcl > $(BUILD)/stp_top/logs/eco_close_grt.log 2>&1 || \
	    (tail -n 20 $(BUILD)/stp_top/logs/eco_close_grt.log; false)
	grep -E "^[a-z_]+: " $(BUILD)/stp_top/logs/eco_close_grt.log || true

$(BUILD)/stp_top/eco_close.odb: $(BUILD)/stp_top/eco_close_grt.odb $(FLOW)/eco_route.tcl $(FLOW)/common.tcl $(FLOW)/backend.tcl $(TOP_VIEWS_LIBS)
	mkdir -p $(BUILD)/stp_top/logs
	rm -f $(BUILD)/stp_top/logs/eco_close_route_*.log
	cd $(ROOT) && for try in 1 2 3 4 5 6; do \
	    LEVEL=stp_top TOP_LAYER=$(stp_top_TOP_LAYER) CLOCK_LAYERS="$(stp_top_CLOCK_LAYERS)" ECO_NAME=eco_close \
	        $(OPENROAD) $(FLOW)/eco_route.tcl > $(BUILD)/stp_top/logs/eco_close_route_$$try.log 2>&1 && break; \
	    grep -q "^eco_route: stopped on" $(BUILD)/stp_top/logs/eco_close_route_$$try.log && [ $$try -lt 6 ] || \
	        { tail -n 20 $(BUILD)/stp_top/logs/eco_close_route_$$try.log; exit 1; }; \
	done
	cat $(BUILD)/stp_top/logs/eco_close_route_*.log | grep -E "^[a-z_]+: " || true

stp_top_eco_close: $(BUILD)/stp_top/eco_close.odb

$(eval $(call gds_rule,stp_engine,,))
$(eval $(call gds_rule,stp_top,$(VIEWS)/stp_engine.lef,$(BUILD)/stp_engine/final.gds))

# ----------------------------------------------------------------------
# Routed partition views
# ----------------------------------------------------------------------

# One session a corner, each from the extracted parasitics of the final
# stage, and the SS session also writes the LEF, whose supply pins are cut
# to the IR feed points that the top's grid gives the partition
$(VIEWS)/stp_engine.lef $(VIEWS)/stp_engine_SS.lib $(VIEWS)/stp_engine_TT.lib $(VIEWS)/stp_engine_FF.lib &: \
        $(BUILD)/stp_engine/final.odb $(FLOW)/views.tcl $(FLOW)/common.tcl $(FLOW)/backend.tcl \
        $(ROOT)/signoff/stp_engine_power.toml
	mkdir -p $(VIEWS)
	for corner in TT FF SS; do \
	    (cd $(ROOT) && LEVEL=stp_engine CORNER=$$corner TOP_LAYER=$(stp_engine_TOP_LAYER) \
	        CLOCK_LAYERS="$(stp_engine_CLOCK_LAYERS)" $(OPENROAD) $(FLOW)/views.tcl) \
	        > $(BUILD)/stp_engine/logs/views_$$corner.log 2>&1 || \
	        (tail -n 20 $(BUILD)/stp_engine/logs/views_$$corner.log; exit 1) || exit 1; \
	    grep -E "^[a-z_]+: " $(BUILD)/stp_engine/logs/views_$$corner.log; \
	done

stp_engine_views: $(VIEWS)/stp_engine.lef

# Early views from the global-routed partition, by which the top's tree
# can be built while the partition is routed (PARTITION_VIEWS)
stp_engine_early_views: $(BUILD)/stp_engine/grt.odb $(FLOW)/views.tcl
	mkdir -p $(BUILD)/stp_engine/views_grt
	for corner in FF SS; do \
	    (cd $(ROOT) && LEVEL=stp_engine CORNER=$$corner VIEWS_FROM=grt TOP_LAYER=$(stp_engine_TOP_LAYER) \
	        CLOCK_LAYERS="$(stp_engine_CLOCK_LAYERS)" $(OPENROAD) $(FLOW)/views.tcl) \
	        > $(BUILD)/stp_engine/logs/views_grt_$$corner.log 2>&1 || exit 1; \
	done
