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

.PHONY: all tile tile-synth tile-floorplan tile-place tile-views tile-slices clean-tile FORCE

all: tile

# Levels
# Each level names its RTL, its settings and floorplan script, and the files
# its constraints read. The stage rules below are shared by every level.
dot_tile_RTL := rtl/dot_pkg.sv rtl/dot_clock_gate.sv rtl/dot_pe.sv rtl/dot_tile.sv
dot_tile_SETUP := flow/tile/setup.tcl
dot_tile_FLOORPLAN := flow/tile/floorplan.tcl
dot_tile_LEVEL_TCL := flow/tile/slices.tcl
dot_tile_SDC := constraints/dot_tile_func.sdc constraints/dot_tile_common.sdc
dot_tile_CHECK_SDC := constraints/dot_tile_shift.sdc

TILE := $(BUILD)/dot_tile

tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/3_place.odb $(TILE)/reports/check_sdc.txt
tile-views: $(TILE)/views/done
tile: tile-place tile-views

# Slice report of a later stage, e.g. make tile-slices STAGE=5_route
tile-slices: $(TILE)/3_place.odb
	BUILD_DIR=$(TILE) LEVEL_SETUP=$(dot_tile_SETUP) STAGE=$(or $(STAGE),3_place) \
	  $(OPENROAD) flow/tile/slice_report.tcl 2>&1 | tee $(TILE)/logs/slices.log

clean-tile:
	rm -rf $(TILE)

# Stage rules
# A stage reruns when the sha256 of its inputs changes, not their dates. The
# stamp under hash/ is rewritten only then, and the stage output depends on it.
LIB_TCL := flow/lib/platform.tcl flow/lib/openroad.tcl flow/lib/scan.tcl flow/lib/floorplan.tcl
LEVEL_ENV = BUILD_DIR=$(BUILD)/$* LEVEL_SETUP=$($*_SETUP)

$(BUILD)/%/hash/1_synth: FORCE
	@$(STAMP) $@ $($*_RTL) $($*_SETUP) flow/lib/synth.tcl flow/lib/platform.tcl

$(BUILD)/%/1_synth.v: $(BUILD)/%/hash/1_synth
	@mkdir -p $(@D)/logs
	$(LEVEL_ENV) RTL_FILES="$($*_RTL)" $(YOSYS) -c flow/lib/synth.tcl > $(@D)/logs/1_synth.log
	@cat $(@D)/reports/1_synth_cells.txt

$(BUILD)/%/hash/2_floorplan: $(BUILD)/%/1_synth.v FORCE
	@$(STAMP) $@ $< $($*_SETUP) $($*_FLOORPLAN) $($*_LEVEL_TCL) $($*_SDC) $(LIB_TCL)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/hash/2_floorplan
	$(LEVEL_ENV) $(OPENROAD) $($*_FLOORPLAN) > $(@D)/logs/2_floorplan.log
	@head -3 $(@D)/reports/2_floorplan.rpt

$(BUILD)/%/hash/3_place: $(BUILD)/%/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $($*_SETUP) flow/lib/place.tcl $($*_LEVEL_TCL) $($*_SDC) $(LIB_TCL)

$(BUILD)/%/3_place.odb: $(BUILD)/%/hash/3_place
	$(LEVEL_ENV) $(OPENROAD) flow/lib/place.tcl > $(@D)/logs/3_place.log
	@head -3 $(@D)/reports/3_place.rpt

$(BUILD)/%/hash/check_sdc: $(BUILD)/%/3_place.odb FORCE
	@$(STAMP) $@ $< $($*_SETUP) flow/lib/check_sdc.tcl $($*_CHECK_SDC) $($*_SDC) $(LIB_TCL)

$(BUILD)/%/reports/check_sdc.txt: $(BUILD)/%/hash/check_sdc
	rm -f $@
	for sdc in $($*_CHECK_SDC); do \
	  $(LEVEL_ENV) CHECK_SDC=$$sdc $(OPENROAD) flow/lib/check_sdc.tcl > $(BUILD)/$*/logs/check_sdc.log; \
	done

$(BUILD)/%/hash/views: $(BUILD)/%/3_place.odb FORCE
	@$(STAMP) $@ $< $($*_SETUP) flow/lib/views.tcl $($*_SDC) $(LIB_TCL)

$(BUILD)/%/views/done: $(BUILD)/%/hash/views
	@mkdir -p $(@D)
	for view in lef ss ff; do \
	  $(LEVEL_ENV) VIEW=$$view $(OPENROAD) flow/lib/views.tcl > $(BUILD)/$*/logs/views_$$view.log; \
	done
	touch $@

FORCE:
