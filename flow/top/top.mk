# dot_engine: synthesis with the tile as a black box, floorplan, placement,
# and the floorplan check of both levels

BUILD ?= build
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
STAMP ?= python3 flow/lib/stamp.py
FLOW_HOME ?= /opt/orfs/flow

# The tile's views come from its own run in the main build, also when the
# top is built elsewhere.
TILE_VIEWS ?= build/dot_tile/views
TILE_BUILD := build/dot_tile

TOP := $(BUILD)/dot_engine
SRAM_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAMS := fakeram_256x128 fakeram7_64x256
TOP_SRAM_COPIES := $(foreach sram,$(SRAMS),$(TOP)/views/$(sram)_ff.lib)

# The tree balances the tile's pins against the tile's own insertion, which
# its final tree report gives.
TILE_TREE_REPORT ?= build/dot_tile/reports/6_final_tree.rpt

# The top's stages run on the shared stage rules, with these settings.
dot_engine_RTL := rtl/dot_pkg.sv $(filter-out rtl/dot_pkg.sv,$(sort $(wildcard rtl/*.sv)))
dot_engine_SETUP := flow/top/setup.tcl
dot_engine_FLOORPLAN := flow/top/floorplan.tcl
dot_engine_FLOORPLAN_TCL := flow/top/macros.tcl flow/top/pins.tcl flow/top/pdn.tcl
dot_engine_LEVEL_TCL := flow/top/slices.tcl flow/top/placement.tcl
dot_engine_CLOCK_TCL := flow/top/clock.tcl flow/tile/clock.tcl $(TILE_TREE_REPORT)
dot_engine_SDC := constraints/dot_engine_func.sdc
dot_engine_CHECK_SDC := constraints/dot_engine_shift.sdc
dot_engine_VIEWS := $(TOP_SRAM_COPIES) $(TILE_VIEWS)/dot_tile.lef $(TILE_VIEWS)/dot_tile_ss.lib \
  $(TILE_VIEWS)/dot_tile_ff.lib
dot_engine_ENV := TILE_VIEWS=$(TILE_VIEWS) TILE_TREE_REPORT=$(TILE_TREE_REPORT)

TOP_SETUP := $(dot_engine_SETUP)
TOP_SDC := $(dot_engine_SDC)
TOP_SHIFT_SDC := $(dot_engine_CHECK_SDC)
TOP_ENV = BUILD_DIR=$(TOP) LEVEL_SETUP=$(TOP_SETUP) $(dot_engine_ENV)
TOP_INPUTS := $(TOP_SETUP) $(TOP_SDC) $(dot_engine_VIEWS) $(LIB_TCL)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-touch top-final top-gds top top-report top-tile-tt check-floorplan check-floorplan-bad \
  check-floorplan-judge-bad check-stages-bad check-lead-window-bad

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb $(TOP)/reports/check_sdc.txt
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/5_2_eco.odb
top-touch: $(TOP)/5_3_touch.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds
top: top-place top-gds
top-report: $(TOP)/reports/3_place_setup_groups.rpt
top-tile-tt: build/dot_tile/views/dot_tile_tt.lib

# fast-corner copies of the SRAMs' only view, under library names of their own
$(TOP)/hash/%_ff: FORCE
	@$(STAMP) $@ $(SRAM_LIB_DIR)/$*.lib

$(TOP)/views/%_ff.lib: $(TOP)/hash/%_ff
	@mkdir -p $(@D)
	sed '1s/library($*)/library($*_ff)/' $(SRAM_LIB_DIR)/$*.lib > $@

$(TOP)/hash/2_floorplan: $(TOP_SRAM_COPIES)

# ECO stages on the routed database, ahead of the final stage
TOP_ECO_TCL := $(dot_engine_LEVEL_TCL) $(dot_engine_CLOCK_TCL) flow/top/margins.tcl flow/top/leads.tcl

$(TOP)/hash/5_2_eco: $(TOP)/5_route.odb FORCE
	@$(STAMP) $@ $< $(TOP)/5_route.spef $(TOP_INPUTS) $(TOP_ECO_TCL) flow/top/eco.tcl

$(TOP)/5_2_eco.odb: $(TOP)/hash/5_2_eco
	$(TOP_ENV) $(OPENROAD) flow/top/eco.tcl > $(@D)/logs/5_2_eco.log
	@head -3 $(@D)/reports/5_2_eco.rpt

$(TOP)/hash/5_3_touch: $(TOP)/5_2_eco.odb FORCE
	@$(STAMP) $@ $< $(TOP)/5_2_eco.spef $(TOP_INPUTS) $(TOP_ECO_TCL) flow/top/balance.tcl flow/top/touch.tcl

$(TOP)/5_3_touch.odb: $(TOP)/hash/5_3_touch
	$(TOP_ENV) $(OPENROAD) flow/top/touch.tcl > $(@D)/logs/5_3_touch.log
	@head -3 $(@D)/reports/5_3_touch.rpt

$(TOP)/hash/6_final: $(TOP)/5_3_touch.odb

# The tile comes from its own GDS, and the SRAMs, which have no layout,
# stay empty.
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(TILE_BUILD)/6_final.gds flow/lib/stream.py
	klayout -zz -r flow/lib/stream.py -rd design=dot_engine -rd def_file=$(@D)/6_final.def -rd gds_file=$@ \
	  -rd tech_file=$(KIT)/KLayout/asap7.lyt \
	  -rd lef_files="$(KIT_LEFS) $(foreach sram,$(SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef) $(TILE_VIEWS)/dot_tile.lef" \
	  -rd cell_gds="$(KIT_GDS)" -rd macro_gds=$(TILE_BUILD)/6_final.gds -rd black_boxes="$(SRAMS)" \
	  > $(@D)/logs/6_final_gds.log

$(TOP)/hash/stage_report: $(TOP)/3_place.odb FORCE
	@$(STAMP) $@ $< $(TOP_INPUTS) flow/top/stage_report.tcl

$(TOP)/reports/3_place_setup_groups.rpt: $(TOP)/hash/stage_report
	$(TOP_ENV) STAGE=3_place $(OPENROAD) flow/top/stage_report.tcl > $(TOP)/logs/stage_report.log
	@head -12 $@

# Typical view of the tile for sign-off, from the tile's final database as
# its slow and fast views are, and beside them.
$(TOP)/hash/tile_tt: FORCE
	@$(STAMP) $@ $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef flow/tile/setup.tcl \
	  constraints/dot_tile_func.sdc constraints/dot_tile_common.sdc $(LIB_TCL) flow/top/tile_views_tt.tcl

$(TILE_BUILD)/views/dot_tile_tt.lib: $(TOP)/hash/tile_tt
	@mkdir -p $(TOP)/logs
	BUILD_DIR=$(TILE_BUILD) LEVEL_SETUP=flow/tile/setup.tcl VIEW_DIR=$(@D) \
	  $(OPENROAD) flow/top/tile_views_tt.tcl > $(TOP)/logs/tile_views_tt.log

# The failure tests swap in a spoiled or missing database at one level.
CHECK_TILE_DB ?= $(TILE_BUILD)/3_place.odb
CHECK_TOP_DB ?= $(TOP)/3_place.odb

# floorplan and scan targets of both levels, on their placed databases;
# both levels print their figures before a miss fails the target
check-floorplan:
	status=0; \
	CHECK_LEVEL=tile CHECK_DB=$(CHECK_TILE_DB) $(OPENROAD) flow/check/floorplan_check.tcl || status=1; \
	CHECK_LEVEL=top CHECK_DB=$(CHECK_TOP_DB) $(OPENROAD) flow/check/floorplan_check.tcl || status=1; \
	exit $$status

# The same check on a spoiled copy of the placed top must report each spoil.
check-floorplan-bad:
	CHECK_DB=$(TOP)/3_place.odb $(OPENROAD) flow/check/spoil.tcl
	-CHECK_LEVEL=top CHECK_DB=$(TOP)/check_spoiled.odb $(OPENROAD) flow/check/floorplan_check.tcl \
	  > $(TOP)/logs/check_spoiled.log
	for figure in "channel below u_tile_0" "orientation u_tile_1" "pins in_" "chains ending"; do \
	  grep -q "$$figure.*MISS" $(TOP)/logs/check_spoiled.log || { echo "not caught: $$figure"; exit 1; }; \
	done

# CI's judgement of the floorplan step must fail on the spoiled top, whose
# misses beside the listed one are not listed.
check-floorplan-judge-bad:
	@mkdir -p $(TOP)/logs
	CHECK_DB=$(TOP)/3_place.odb $(OPENROAD) flow/check/spoil.tcl > $(TOP)/logs/spoil_judge.log
	status=0; \
	bash tests/floorplan_judge.sh $(TOP)/logs/check_floorplan_spoiled.log \
	  $(MAKE) --no-print-directory check-floorplan CHECK_TOP_DB=$(TOP)/check_spoiled.odb \
	  > $(TOP)/logs/judge_spoiled.log || status=$$?; \
	cat $(TOP)/logs/judge_spoiled.log; \
	[ $$status -eq 1 ] && grep -q '^top  orientation u_tile_1 .*MISS$$' $(TOP)/logs/judge_spoiled.log \
	  || { echo "not failed on the unlisted misses"; exit 1; }

# The library's chain trace and endpoint check on spoiled copies of the
# placed top must stop on each spoil.
check-stages-bad:
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) $(OPENROAD) flow/check/stage_checks_bad.tcl > $(TOP)/logs/stage_checks_bad.log
	grep "^caught\|not caught\|every spoil" $(TOP)/logs/stage_checks_bad.log

# On a routed top only. It runs the ECO script up to its lead correction,
# which writes the ECO's before report again.
check-lead-window-bad:
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) $(OPENROAD) flow/check/lead_window_bad.tcl > $(TOP)/logs/lead_window_bad.log \
	  || { tail -5 $(TOP)/logs/lead_window_bad.log; exit 1; }
	grep "^caught" $(TOP)/logs/lead_window_bad.log
