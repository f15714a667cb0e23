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
TOP_RTL := rtl/dot_pkg.sv $(filter-out rtl/dot_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SETUP := flow/top/setup.tcl
TOP_ENV = BUILD_DIR=$(TOP) LEVEL_SETUP=$(TOP_SETUP) TILE_VIEWS=$(TILE_VIEWS)
TOP_LIB_TCL := flow/lib/platform.tcl flow/lib/openroad.tcl flow/lib/scan.tcl flow/lib/floorplan.tcl
TOP_SDC := constraints/dot_engine_func.sdc
TOP_SHIFT_SDC := constraints/dot_engine_shift.sdc
TOP_TILE_VIEWS := $(TILE_VIEWS)/dot_tile.lef $(TILE_VIEWS)/dot_tile_ss.lib $(TILE_VIEWS)/dot_tile_ff.lib
SRAM_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAMS := fakeram_256x128 fakeram7_64x256
TOP_SRAM_COPIES := $(foreach sram,$(SRAMS),$(TOP)/views/$(sram)_ff.lib)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-touch top-final top-gds top top-report top-tile-tt check-floorplan check-floorplan-bad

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

# Each stage depends on a stamp that changes only with the content of its
# inputs, as for the tile.
$(TOP)/hash/1_synth: FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TOP_SETUP) flow/lib/synth.tcl flow/lib/platform.tcl

$(TOP)/1_synth.v: $(TOP)/hash/1_synth
	@mkdir -p $(@D)/logs
	$(TOP_ENV) RTL_FILES="$(TOP_RTL)" $(YOSYS) -c flow/lib/synth.tcl > $(@D)/logs/1_synth.log
	@cat $(@D)/reports/1_synth_cells.txt

# fast-corner copies of the SRAMs' only view, under library names of their own
$(TOP)/hash/%_ff: FORCE
	@$(STAMP) $@ $(SRAM_LIB_DIR)/$*.lib

$(TOP)/views/%_ff.lib: $(TOP)/hash/%_ff
	@mkdir -p $(@D)
	sed '1s/library($*)/library($*_ff)/' $(SRAM_LIB_DIR)/$*.lib > $@

$(TOP)/hash/2_floorplan: $(TOP)/1_synth.v $(TOP_SRAM_COPIES) FORCE
	@$(STAMP) $@ $(TOP)/1_synth.v $(TOP_SRAM_COPIES) $(TOP_TILE_VIEWS) $(TOP_SETUP) $(TOP_SDC) \
	  $(TOP_LIB_TCL) flow/top/floorplan.tcl flow/top/macros.tcl flow/top/pins.tcl flow/top/pdn.tcl

$(TOP)/2_floorplan.odb: $(TOP)/hash/2_floorplan
	$(TOP_ENV) $(OPENROAD) flow/top/floorplan.tcl > $(@D)/logs/2_floorplan.log
	@head -3 $(@D)/reports/2_floorplan.rpt

$(TOP)/hash/3_place: $(TOP)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(TOP_SRAM_COPIES) $(TOP_TILE_VIEWS) $(TOP_SETUP) $(TOP_SDC) $(TOP_LIB_TCL) \
	  flow/top/place.tcl flow/top/slices.tcl flow/top/checks.tcl

$(TOP)/3_place.odb: $(TOP)/hash/3_place
	$(TOP_ENV) $(OPENROAD) flow/top/place.tcl > $(@D)/logs/3_place.log
	@head -3 $(@D)/reports/3_place.rpt

# The tree balances the tile's pins against the tile's own insertion, which
# its final tree report gives.
TILE_TREE_REPORT ?= build/dot_tile/reports/6_final_tree.rpt
TOP_CTS_TCL := flow/top/cts.tcl flow/top/clock.tcl flow/tile/clock.tcl flow/top/slices.tcl flow/top/checks.tcl

$(TOP)/hash/4_cts: $(TOP)/3_place.odb FORCE
	@$(STAMP) $@ $< $(TOP_SRAM_COPIES) $(TOP_TILE_VIEWS) $(TILE_TREE_REPORT) $(TOP_SETUP) $(TOP_SDC) \
	  $(TOP_LIB_TCL) $(TOP_CTS_TCL)

$(TOP)/4_cts.odb: $(TOP)/hash/4_cts
	$(TOP_ENV) TILE_TREE_REPORT=$(TILE_TREE_REPORT) $(OPENROAD) flow/top/cts.tcl > $(@D)/logs/4_cts.log
	@head -3 $(@D)/reports/4_cts.rpt
	@cat $(@D)/reports/4_cts_tree.rpt

$(TOP)/hash/5_1_grt: $(TOP)/4_cts.odb FORCE
	@$(STAMP) $@ $< $(TOP_SRAM_COPIES) $(TOP_TILE_VIEWS) $(TOP_SETUP) $(TOP_SDC) $(TOP_LIB_TCL) \
	  flow/top/global_route.tcl flow/top/slices.tcl flow/top/checks.tcl

$(TOP)/5_1_grt.odb: $(TOP)/hash/5_1_grt
	$(TOP_ENV) $(OPENROAD) flow/top/global_route.tcl > $(@D)/logs/5_1_grt.log
	@head -3 $(@D)/reports/5_1_grt.rpt

$(TOP)/hash/5_route: $(TOP)/5_1_grt.odb FORCE
	@$(STAMP) $@ $< $(TOP_SRAM_COPIES) $(TOP_TILE_VIEWS) $(TOP_SETUP) $(TOP_SDC) $(TOP_LIB_TCL) \
	  flow/top/route.tcl

$(TOP)/5_route.odb: $(TOP)/hash/5_route
	$(TOP_ENV) $(OPENROAD) flow/top/route.tcl > $(@D)/logs/5_route.log
	@head -3 $(@D)/reports/5_route.rpt

$(TOP)/hash/5_2_eco: $(TOP)/5_route.odb FORCE
	@$(STAMP) $@ $< $(TOP_SRAM_COPIES) $(TOP_TILE_VIEWS) $(TOP_SETUP) $(TOP_SDC) $(TOP_LIB_TCL) \
	  $(TOP_CTS_TCL) flow/top/margins.tcl flow/top/eco.tcl

$(TOP)/5_2_eco.odb: $(TOP)/hash/5_2_eco
	$(TOP_ENV) $(OPENROAD) flow/top/eco.tcl > $(@D)/logs/5_2_eco.log
	@head -3 $(@D)/reports/5_2_eco.rpt

$(TOP)/hash/5_3_touch: $(TOP)/5_2_eco.odb FORCE
	@$(STAMP) $@ $< $(TOP)/5_2_eco.spef $(TOP_SRAM_COPIES) $(TOP_TILE_VIEWS) $(TOP_SETUP) $(TOP_SDC) \
	  $(TOP_LIB_TCL) $(TOP_CTS_TCL) flow/top/margins.tcl flow/top/touch.tcl

$(TOP)/5_3_touch.odb: $(TOP)/hash/5_3_touch
	$(TOP_ENV) $(OPENROAD) flow/top/touch.tcl > $(@D)/logs/5_3_touch.log
	@head -3 $(@D)/reports/5_3_touch.rpt

$(TOP)/hash/6_final: $(TOP)/5_3_touch.odb FORCE
	@$(STAMP) $@ $< $(TOP_SRAM_COPIES) $(TOP_TILE_VIEWS) $(TILE_TREE_REPORT) $(TOP_SETUP) $(TOP_SDC) \
	  $(TOP_LIB_TCL) $(TOP_CTS_TCL) flow/top/finish.tcl

$(TOP)/6_final.odb: $(TOP)/hash/6_final
	$(TOP_ENV) TILE_TREE_REPORT=$(TILE_TREE_REPORT) $(OPENROAD) flow/top/finish.tcl > $(@D)/logs/6_final.log
	@head -3 $(@D)/reports/6_final.rpt
	@cat $(@D)/reports/6_final_tree.rpt

# The tile comes from its own GDS, and the SRAMs, which have no layout,
# stay empty.
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(TILE_BUILD)/6_final.gds flow/lib/stream.py
	klayout -zz -r flow/lib/stream.py -rd design=dot_engine -rd def_file=$(@D)/6_final.def -rd gds_file=$@ \
	  -rd tech_file=$(KIT)/KLayout/asap7.lyt \
	  -rd lef_files="$(KIT_LEFS) $(foreach sram,$(SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef) $(TILE_VIEWS)/dot_tile.lef" \
	  -rd cell_gds="$(KIT_GDS)" -rd macro_gds=$(TILE_BUILD)/6_final.gds -rd black_boxes="$(SRAMS)" \
	  > $(@D)/logs/6_final_gds.log

# the shift mode's SDC, read on the placed top with every warning fatal
$(TOP)/hash/check_sdc: $(TOP)/3_place.odb FORCE
	@$(STAMP) $@ $< $(TOP_SHIFT_SDC) $(TOP_SETUP) $(TOP_LIB_TCL) flow/lib/check_sdc.tcl

$(TOP)/reports/check_sdc.txt: $(TOP)/hash/check_sdc
	rm -f $@
	$(TOP_ENV) CHECK_SDC=$(TOP_SHIFT_SDC) $(OPENROAD) flow/lib/check_sdc.tcl > $(TOP)/logs/check_sdc.log

$(TOP)/hash/stage_report: $(TOP)/3_place.odb FORCE
	@$(STAMP) $@ $< $(TOP_SETUP) $(TOP_SDC) $(TOP_LIB_TCL) flow/top/stage_report.tcl

$(TOP)/reports/3_place_setup_groups.rpt: $(TOP)/hash/stage_report
	$(TOP_ENV) STAGE=3_place $(OPENROAD) flow/top/stage_report.tcl > $(TOP)/logs/stage_report.log
	@head -12 $@

# Typical view of the tile for sign-off, from the tile's final database as
# its slow and fast views are, and beside them.
$(TOP)/hash/tile_tt: FORCE
	@$(STAMP) $@ $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef flow/tile/setup.tcl \
	  constraints/dot_tile_func.sdc constraints/dot_tile_common.sdc $(TOP_LIB_TCL) flow/top/tile_views_tt.tcl

$(TILE_BUILD)/views/dot_tile_tt.lib: $(TOP)/hash/tile_tt
	@mkdir -p $(TOP)/logs
	BUILD_DIR=$(TILE_BUILD) LEVEL_SETUP=flow/tile/setup.tcl VIEW_DIR=$(@D) \
	  $(OPENROAD) flow/top/tile_views_tt.tcl > $(TOP)/logs/tile_views_tt.log

# floorplan and scan targets of both levels, on their placed databases;
# both levels print their figures before a miss fails the target
check-floorplan:
	status=0; \
	for level in tile top; do \
	  CHECK_LEVEL=$$level $(OPENROAD) flow/check/floorplan_check.tcl || status=1; \
	done; \
	exit $$status

# The same check on a spoiled copy of the placed top must report each spoil.
check-floorplan-bad:
	CHECK_DB=$(TOP)/3_place.odb $(OPENROAD) flow/check/spoil.tcl
	-CHECK_LEVEL=top CHECK_DB=$(TOP)/check_spoiled.odb $(OPENROAD) flow/check/floorplan_check.tcl \
	  > $(TOP)/logs/check_spoiled.log
	for figure in "channel below u_tile_0" "orientation u_tile_1" "pins in_" "chains ending"; do \
	  grep -q "$$figure.*MISS" $(TOP)/logs/check_spoiled.log || { echo "not caught: $$figure"; exit 1; }; \
	done
