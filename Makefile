# Auxerre-DOT build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
BUILD := build
YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit
STAMP := python3 flow/lib/stamp.py

.PHONY: all tile tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final \
  tile-gds tile-views tile-slices clean-tile FORCE

all: tile

# Levels
# Each level names its RTL, its settings and floorplan script, and the files
# its constraints read. The stage rules below are shared by every level.
dot_tile_RTL := rtl/dot_pkg.sv rtl/dot_clock_gate.sv rtl/dot_pe.sv rtl/dot_tile.sv
dot_tile_SETUP := flow/tile/setup.tcl
dot_tile_FLOORPLAN := flow/tile/floorplan.tcl
dot_tile_LEVEL_TCL := flow/tile/slices.tcl
dot_tile_CLOCK_TCL := flow/tile/clock.tcl
dot_tile_SDC := constraints/dot_tile_func.sdc constraints/dot_tile_common.sdc
dot_tile_CHECK_SDC := constraints/dot_tile_shift.sdc

TILE := $(BUILD)/dot_tile

tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/3_place.odb $(TILE)/reports/check_sdc.txt
tile-cts: $(TILE)/4_cts.odb
tile-grt: $(TILE)/5_1_grt.odb
tile-route: $(TILE)/5_route.odb
tile-final: $(TILE)/6_final.odb
tile-gds: $(TILE)/6_final.gds
tile-views: $(TILE)/views/done
tile: tile-place tile-gds tile-views

# Slice report of a later stage, e.g. make tile-slices STAGE=5_route
tile-slices: $(TILE)/3_place.odb
	BUILD_DIR=$(TILE) LEVEL_SETUP=$(dot_tile_SETUP) STAGE=$(or $(STAGE),3_place) \
	  $(OPENROAD) flow/tile/slice_report.tcl 2>&1 | tee $(TILE)/logs/slices.log

clean-tile:
	rm -rf $(TILE)

# Stage rules
# A stage reruns when the sha256 of its inputs changes, not their dates. The
# stamp under hash/ is rewritten only then, and the stage output depends on it.
# A level adds its own views ($*_VIEWS), environment ($*_ENV) and the
# scripts that its stages source ($*_FLOORPLAN_TCL, $*_LEVEL_TCL,
# $*_CLOCK_TCL) to the stamps and runs.
LIB_TCL := flow/lib/platform.tcl flow/lib/openroad.tcl flow/lib/scan.tcl flow/lib/floorplan.tcl
LEVEL_ENV = BUILD_DIR=$(BUILD)/$* LEVEL_SETUP=$($*_SETUP) $($*_ENV)
LEVEL_INPUTS = $($*_SETUP) $($*_SDC) $($*_VIEWS) $(LIB_TCL)

$(BUILD)/%/hash/1_synth: FORCE
	@$(STAMP) $@ $($*_RTL) $($*_SETUP) flow/lib/synth.tcl flow/lib/platform.tcl

$(BUILD)/%/1_synth.v: $(BUILD)/%/hash/1_synth
	@mkdir -p $(@D)/logs
	$(LEVEL_ENV) RTL_FILES="$($*_RTL)" $(YOSYS) -c flow/lib/synth.tcl > $(@D)/logs/1_synth.log
	@cat $(@D)/reports/1_synth_cells.txt

$(BUILD)/%/hash/2_floorplan: $(BUILD)/%/1_synth.v FORCE
	@$(STAMP) $@ $< $($*_FLOORPLAN) $($*_FLOORPLAN_TCL) $($*_LEVEL_TCL) $(LEVEL_INPUTS)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/hash/2_floorplan
	$(LEVEL_ENV) $(OPENROAD) $($*_FLOORPLAN) > $(@D)/logs/2_floorplan.log
	@head -3 $(@D)/reports/2_floorplan.rpt

$(BUILD)/%/hash/3_place: $(BUILD)/%/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/lib/place.tcl $($*_LEVEL_TCL) $(LEVEL_INPUTS)

$(BUILD)/%/3_place.odb: $(BUILD)/%/hash/3_place
	$(LEVEL_ENV) $(OPENROAD) flow/lib/place.tcl > $(@D)/logs/3_place.log
	@head -3 $(@D)/reports/3_place.rpt

$(BUILD)/%/hash/check_sdc: $(BUILD)/%/3_place.odb FORCE
	@$(STAMP) $@ $< flow/lib/check_sdc.tcl $($*_CHECK_SDC) $(LEVEL_INPUTS)

$(BUILD)/%/reports/check_sdc.txt: $(BUILD)/%/hash/check_sdc
	rm -f $@
	for sdc in $($*_CHECK_SDC); do \
	  $(LEVEL_ENV) CHECK_SDC=$$sdc $(OPENROAD) flow/lib/check_sdc.tcl > $(BUILD)/$*/logs/check_sdc.log; \
	done

$(BUILD)/%/hash/4_cts: $(BUILD)/%/3_place.odb FORCE
	@$(STAMP) $@ $< flow/lib/cts.tcl $($*_LEVEL_TCL) $($*_CLOCK_TCL) $(LEVEL_INPUTS)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/hash/4_cts
	$(LEVEL_ENV) $(OPENROAD) flow/lib/cts.tcl > $(@D)/logs/4_cts.log
	@head -3 $(@D)/reports/4_cts.rpt

$(BUILD)/%/hash/5_1_grt: $(BUILD)/%/4_cts.odb FORCE
	@$(STAMP) $@ $< flow/lib/global_route.tcl $(LEVEL_INPUTS)

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/hash/5_1_grt
	$(LEVEL_ENV) $(OPENROAD) flow/lib/global_route.tcl > $(@D)/logs/5_1_grt.log
	@head -3 $(@D)/reports/5_1_grt.rpt

$(BUILD)/%/hash/5_route: $(BUILD)/%/5_1_grt.odb FORCE
	@$(STAMP) $@ $< flow/lib/route.tcl $(LEVEL_INPUTS)

$(BUILD)/%/5_route.odb: $(BUILD)/%/hash/5_route
	$(LEVEL_ENV) $(OPENROAD) flow/lib/route.tcl > $(@D)/logs/5_route.log
	@head -3 $(@D)/reports/5_route.rpt

# The final stage starts from the routed database, or from the last ECO
# stage of a level that has them, which the level adds as a prerequisite.
# It also writes 6_final.def, 6_final.v and 6_final.spef.
$(BUILD)/%/hash/6_final: $(BUILD)/%/5_route.odb FORCE
	@$(STAMP) $@ $(filter %.odb,$^) flow/lib/finish.tcl $($*_LEVEL_TCL) $($*_CLOCK_TCL) $(LEVEL_INPUTS)

$(BUILD)/%/6_final.odb: $(BUILD)/%/hash/6_final
	$(LEVEL_ENV) $(OPENROAD) flow/lib/finish.tcl > $(@D)/logs/6_final.log
	@head -3 $(@D)/reports/6_final.rpt

# The cell LEFs give the outlines that place flipped cells right. Their
# layouts then come from the kit's GDS.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_VTS := L R SL
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(KIT_VTS),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,$(KIT_VTS),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb flow/lib/stream.py
	klayout -zz -r flow/lib/stream.py -rd design=$* -rd def_file=$(@D)/6_final.def -rd gds_file=$@ \
	  -rd tech_file=$(KIT)/KLayout/asap7.lyt -rd lef_files="$(KIT_LEFS)" \
	  -rd cell_gds="$(KIT_GDS)" > $(@D)/logs/6_final_gds.log

$(BUILD)/%/hash/views: $(BUILD)/%/6_final.odb FORCE
	@$(STAMP) $@ $< $(BUILD)/$*/6_final.spef $($*_SETUP) flow/lib/views.tcl $($*_SDC) $(LIB_TCL)

$(BUILD)/%/views/done: $(BUILD)/%/hash/views
	@mkdir -p $(@D)
	for view in lef ss ff; do \
	  $(LEVEL_ENV) VIEW=$$view $(OPENROAD) flow/lib/views.tcl > $(BUILD)/$*/logs/views_$$view.log; \
	done
	touch $@

FORCE:

# Top level
include flow/top/top.mk

# Tests: every CI step, with a closing 'N passed, N failed' line
.PHONY: test
test:
	bash tests/ci.sh

# Own sign-off scripts
include flow/own/own.mk

# Early abstract of the placed tile, which CI uses to place the top
# (make top-place TILE_VIEWS=build/dot_tile/abstract)
.PHONY: tile-abstract
tile-abstract: $(TILE)/abstract/done

$(TILE)/hash/abstract: $(TILE)/3_place.odb FORCE
	@$(STAMP) $@ $< $(dot_tile_SETUP) flow/lib/views.tcl $(dot_tile_SDC) $(LIB_TCL)

$(TILE)/abstract/done: $(TILE)/hash/abstract
	@mkdir -p $(@D)
	for view in lef ss ff tt; do \
	  BUILD_DIR=$(TILE) LEVEL_SETUP=$(dot_tile_SETUP) VIEW=$$view VIEW_STAGE=3_place VIEW_FOLDER=abstract \
	    $(OPENROAD) flow/lib/views.tcl > $(TILE)/logs/abstract_$$view.log; \
	done
	touch $@

# Layout pictures for the run records and the README
.PHONY: pictures
PICTURE_TILE ?= $(TILE)/6_final.odb
PICTURE_TOP ?= $(BUILD)/dot_engine/3_place.odb
PICTURE_TOP_FINAL ?= $(BUILD)/dot_engine/6_final.odb

pictures:
	@mkdir -p $(BUILD)/pictures runs/pictures
	PICTURE_DB=$(PICTURE_TILE) PICTURE_BOXES=$(BUILD)/pictures/dot_tile.boxes $(OPENROAD) flow/lib/picture.tcl > $(BUILD)/pictures/dot_tile.log
	python3 flow/lib/picture.py $(BUILD)/pictures/dot_tile.boxes runs/pictures/dot_tile_slices.png 900
	PICTURE_DB=$(PICTURE_TOP) PICTURE_BOXES=$(BUILD)/pictures/dot_engine.boxes $(OPENROAD) flow/lib/picture.tcl > $(BUILD)/pictures/dot_engine.log
	python3 flow/lib/picture.py $(BUILD)/pictures/dot_engine.boxes runs/pictures/dot_engine_place.png 240
	PICTURE_DB=$(PICTURE_TOP_FINAL) PICTURE_BOXES=$(BUILD)/pictures/dot_engine_final.boxes $(OPENROAD) flow/lib/picture.tcl > $(BUILD)/pictures/dot_engine_final.log
	python3 flow/lib/picture.py $(BUILD)/pictures/dot_engine_final.boxes runs/pictures/dot_engine.png 240
include flow/handoff.mk

# Sign-off of both levels from the committed scripts. Every stage that is
# out of date is rebuilt first, the ECO stages included. Then the sign-off
# command and our own scripts run on the final databases, each to its end,
# and the target fails if any of them did or if a verdict is not SIGNOFF
# PASS (SIGNOFF OPEN exits 0 while pending items stand).
SIGNOFF_JOBS ?= 8
SIGNOFF_LOGS := $(BUILD)/signoff_logs
OWN_FINAL := OWN_STAGE=6_final \
  OWN_TILE_NETLIST=$(TILE)/6_final.v OWN_TILE_SPEF=$(TILE)/6_final.spef \
  OWN_TOP_NETLIST=$(BUILD)/dot_engine/6_final.v OWN_TOP_SPEF=$(BUILD)/dot_engine/6_final.spef

.PHONY: signoff signoff-checks
signoff:
	$(MAKE) tile
	$(MAKE) top top-tile-tt
	$(MAKE) signoff-checks

signoff-checks:
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	for level in dot_tile dot_engine; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --record 2>&1 | tee $(SIGNOFF_LOGS)/$$level.log || status=1; \
	  tail -n 1 $(SIGNOFF_LOGS)/$$level.log | grep -q "SIGNOFF PASS" || { echo "$$level: not SIGNOFF PASS"; status=1; }; \
	done; \
	$(MAKE) -k own $(OWN_FINAL) 2>&1 | tee $(SIGNOFF_LOGS)/own.log || status=1; \
	exit $$status
