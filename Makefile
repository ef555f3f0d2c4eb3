# ----------------------------------------------------------------------
# Makefile    Build, test and sign-off targets of luneville-stp
# ----------------------------------------------------------------------

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
THREADS ?= 8
FLOW     = $(MAKE) -C $(ROOT)/flow THREADS=$(THREADS)
LEVELS   = stp_engine stp_top

.PHONY: ci test lint checks bench mutants early floorplan_check model conflict kit \
        synth place abstract sources signoff engine_views signoff_engine signoff_top own_checks check_tests check_tests_quick clean \
        handoff

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The test command of the repository. The bench, the mutants and the two
# flows are independent, so they run side by side.
ci:
	$(MAKE) kit
	$(MAKE) -j 4 --output-sync=target lint checks bench mutants place
	$(MAKE) early floorplan_check check_tests_quick

test: kit lint checks bench

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME \
	    $(ROOT)/model/fakeram_256x64.v $(ROOT)/model/ICGx1_ASAP7_75t_R.v \
	    $(shell python3 $(ROOT)/flow/design_files.py $(ROOT)/designs/stp_top.json) --top-module stp_top

checks:
	python3 $(ROOT)/scripts/pyramid_tables.py --check $(ROOT)/rtl/stp_pkg.sv
	python3 $(ROOT)/scripts/test_classifier_compiler.py
	$(ROOT)/scripts/test_kit_setup.sh

bench:
	for level in $(LEVELS); do \
	    signoff run $(ROOT)/signoff/$$level.toml --only lock,design,bench,coverage --out $(ROOT)/build/signoff/$$level.bench || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	    signoff run $(ROOT)/signoff/$$level.toml --only mutants -j 4 --out $(ROOT)/build/signoff/$$level.mutants || exit 1; \
	done

early:
	signoff run $(ROOT)/signoff/stp_engine.toml --early $(ROOT)/build/flow/stp_engine/place.odb
	signoff run $(ROOT)/signoff/stp_top.toml --early $(ROOT)/build/flow/stp_top/synth.v -D views=abstract

floorplan_check:
	$(ROOT)/scripts/test_check_floorplan.sh

# Conflict share and lane-feature rate over a 40,000-cycle window of the
# reference tiles, outside sign-off
WINDOW_SOURCES = $(shell python3 $(ROOT)/flow/design_files.py $(ROOT)/designs/stp_top.json) \
    $(addprefix $(ROOT)/model/,fakeram_256x64.v ICGx1_ASAP7_75t_R.v stp_model_pkg.sv stp_skin_model_pkg.sv) \
    $(addprefix $(ROOT)/tb/,stp_bench_pkg.sv stp_axi_slave.sv stp_pixel_source.sv stp_pixel_checker.sv \
        stp_reg_driver.sv stp_top_tb.sv stp_top_window_tb.sv)

conflict:
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	    --top-module stp_top_window_tb -Mdir $(ROOT)/build/window -o window $(WINDOW_SOURCES)
	cd $(ROOT) && build/window/window +verilator+seed+1 +test=conflict_window +period_ns=0.952

# ----------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------

kit:
	$(FLOW) kit

synth:
	$(FLOW) stp_engine_synth stp_top_synth

place:
	$(MAKE) -C $(ROOT)/flow THREADS=4 -j 2 stp_engine_place stp_top_synth

abstract:
	$(FLOW) stp_engine_abstract

# Feed points of both IR runs, from the top's grid
sources: $(ROOT)/build/flow/stp_top/pdn.odb
	cd $(ROOT) && TOP_ODB=$< OUTPUT=$(ROOT)/signoff/stp_engine_power.toml \
	    openroad -no_init -no_splash -exit $(ROOT)/scripts/partition_sources.tcl
	cd $(ROOT) && TOP_ODB=$< OUTPUT=$(ROOT)/signoff/stp_top_power.toml \
	    openroad -no_init -no_splash -exit $(ROOT)/scripts/top_sources.tcl

# ----------------------------------------------------------------------
# Sign-off (outside CI)
# ----------------------------------------------------------------------

# Every level from a clean checkout to GDS, the sign-off command on each
# and the project's own checks. It takes hours, so it runs outside CI.
# Once the partition's views are written, its sign-off run goes on beside
# the top's flow, which has its own thread count. Every part runs, and the
# target fails at the end if any part failed.
TOP_THREADS ?= 14

signoff:
	$(MAKE) kit
	$(MAKE) -k -j 2 signoff_engine signoff_top; status=$$?; \
	    $(MAKE) own_checks || status=1; exit $$status

engine_views:
	$(FLOW) stp_engine_final stp_engine_views

# The partition's run keeps the default folder, where the top's run
# looks for its verdict.
signoff_engine: engine_views
	signoff run $(ROOT)/signoff/stp_engine.toml

signoff_top: engine_views
	$(MAKE) -C $(ROOT)/flow THREADS=$(TOP_THREADS) stp_top_final
	signoff run $(ROOT)/signoff/stp_top.toml

# The project's own checks, each on the routed databases and the parasitics
# of the sign-off runs
own_checks:
	mkdir -p $(ROOT)/build/checks
	rm -f $(ROOT)/build/checks/failed
	python3 $(ROOT)/scripts/scan_shift.py stp_engine --db $(ROOT)/build/flow/stp_engine/final.odb \
	    || touch $(ROOT)/build/checks/failed
	python3 $(ROOT)/scripts/scan_shift.py stp_top --db $(ROOT)/build/flow/stp_top/final.odb \
	    --partition-db $(ROOT)/build/flow/stp_engine/final.odb || touch $(ROOT)/build/checks/failed
	$(ROOT)/scripts/reset_xcheck.sh || touch $(ROOT)/build/checks/failed
	JOBS=2 $(ROOT)/scripts/flat_timing.sh signoff || touch $(ROOT)/build/checks/failed
	JOBS=2 $(ROOT)/scripts/clock_report.sh signoff || touch $(ROOT)/build/checks/failed
	for level in $(LEVELS); do \
	    (cd $(ROOT) && LEVEL=$$level DB=$(ROOT)/build/flow/$$level/final.odb \
	        openroad -no_init -no_splash -exit $(ROOT)/scripts/cell_mix.tcl) || touch $(ROOT)/build/checks/failed; \
	done
	python3 $(ROOT)/scripts/pass_figures.py --rate $$(python3 -c "import json; \
	    print(json.load(open('$(ROOT)/build/signoff/stp_top/report.json'))['figures']['bench_lane_features_per_kcycle'] / 1000)") \
	    || touch $(ROOT)/build/checks/failed
	test ! -e $(ROOT)/build/checks/failed

# Each own check on inputs made bad on purpose. The quick ones also run in
# CI, after the partition is placed.
check_tests_quick:
	$(ROOT)/scripts/test_reset_xcheck.sh
	$(ROOT)/scripts/test_cell_mix.sh

check_tests: check_tests_quick
	$(ROOT)/scripts/test_scan_shift.sh
	$(ROOT)/scripts/test_flat_timing.sh
	$(ROOT)/scripts/test_clock_report.sh

# Hand-off views of both levels into build/handoff, from the final stage
# as it stands. Nothing is rebuilt, and a missing input stops the target.
handoff:
	for level in $(LEVELS); do \
	    THREADS=$(THREADS) $(ROOT)/flow/handoff.sh $$level || exit 1; \
	done

# ----------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------

model:
	$(ROOT)/scripts/run_models.sh

clean:
	rm -rf $(ROOT)/build/*

# ----------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------

KIT_LEF = $(ROOT)/build/kit/asap7/lef
PICTURE_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
               $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(KIT_LEF)/fakeram_256x64.lef

.PHONY: pictures top_picture
pictures:
	mkdir -p $(ROOT)/build/pictures
	ODB=$(ROOT)/build/flow/stp_engine/place.odb DEF=$(ROOT)/build/pictures/stp_engine_place.def \
	    openroad -no_init -no_splash -exit $(ROOT)/scripts/write_def.tcl
	klayout -zz -r $(ROOT)/scripts/layout_picture.py -rd def=$(ROOT)/build/pictures/stp_engine_place.def \
	    -rd lefs="$(PICTURE_LEFS)" -rd png=$(ROOT)/doc/images/stp_engine_place.png -rd width=300

# The top at a stage named by TOP_STAGE (grt until it is routed), into
# TOP_PICTURE. The threshold-voltage layers cover every cell and the M8
# and M9 straps cover the core, so they are left out.
TOP_STAGE   ?= grt
TOP_PICTURE ?= $(ROOT)/doc/images/stp_top_rebuilt_$(TOP_STAGE).png
TOP_HIDDEN   = LVTN LVTP RVTN RVTP SLVTN SLVTP M8 V8 M9

top_picture:
	mkdir -p $(ROOT)/build/pictures
	ODB=$(ROOT)/build/flow/stp_top/$(TOP_STAGE).odb DEF=$(ROOT)/build/pictures/stp_top_$(TOP_STAGE).def \
	    openroad -no_init -no_splash -exit $(ROOT)/scripts/write_def.tcl
	klayout -zz -r $(ROOT)/scripts/layout_picture.py -rd def=$(ROOT)/build/pictures/stp_top_$(TOP_STAGE).def \
	    -rd lefs="$(PICTURE_LEFS) $(ROOT)/build/flow/stp_engine/views/stp_engine.lef" \
	    -rd png=$(TOP_PICTURE) -rd width=600 -rd hide="$(TOP_HIDDEN)"
