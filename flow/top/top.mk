# dot_engine: synthesis with the tile as a black box, floorplan, placement,
# and the floorplan check of both levels

BUILD ?= build
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit

TOP := $(BUILD)/dot_engine
TOP_RTL := rtl/dot_pkg.sv $(filter-out rtl/dot_pkg.sv,$(wildcard rtl/*.sv))
TOP_ENV = BUILD_DIR=$(TOP) LEVEL_SETUP=flow/top/setup.tcl
TOP_LIB_TCL := flow/lib/platform.tcl flow/lib/openroad.tcl flow/lib/scan.tcl flow/lib/floorplan.tcl
TOP_TILE_VIEWS := $(BUILD)/dot_tile/views/dot_tile.lef $(BUILD)/dot_tile/views/dot_tile_ss.lib \
  $(BUILD)/dot_tile/views/dot_tile_ff.lib
TOP_SRAM_COPIES := $(TOP)/views/fakeram_256x128_ff.lib $(TOP)/views/fakeram7_64x256_ff.lib

.PHONY: top-synth top-floorplan top-place top-report check-floorplan check-floorplan-bad

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb $(TOP)/reports/check_sdc.txt
top-report: $(TOP)/reports/3_place_setup_groups.rpt

# The black-boxed tile leaves synthesis with its generate variables as
# parameters, which the timer's netlist reader refuses, so they are dropped.
$(TOP)/1_synth.v: $(TOP_RTL) flow/top/setup.tcl flow/lib/synth.tcl flow/lib/platform.tcl
	@mkdir -p $(@D)/logs
	$(TOP_ENV) RTL_FILES="$(TOP_RTL)" $(YOSYS) -c flow/lib/synth.tcl > $(@D)/logs/1_synth.log
	perl -0pi -e 's/dot_tile #\(.*?\)\s+(u_tile_\d+)/dot_tile $$1/gs' $@
	@cat $(@D)/reports/1_synth_cells.txt

# fast-corner copies of the SRAMs' only view, under library names of their own
$(TOP)/views/%_ff.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '1s/library($*)/library($*_ff)/' $< > $@

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(TOP_TILE_VIEWS) $(TOP_SRAM_COPIES) $(TOP_LIB_TCL) \
    flow/top/setup.tcl flow/top/floorplan.tcl flow/top/macros.tcl flow/top/pins.tcl flow/top/pdn.tcl \
    constraints/dot_engine_func.sdc
	@mkdir -p $(@D)/logs
	$(TOP_ENV) $(OPENROAD) flow/top/floorplan.tcl > $(@D)/logs/2_floorplan.log
	@head -3 $(@D)/reports/2_floorplan.rpt

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb flow/top/place.tcl flow/top/slices.tcl
	$(TOP_ENV) $(OPENROAD) flow/top/place.tcl > $(@D)/logs/3_place.log
	@head -3 $(@D)/reports/3_place.rpt

# the shift mode's SDC, read on the placed top with every warning fatal
$(TOP)/reports/check_sdc.txt: $(TOP)/3_place.odb constraints/dot_engine_shift.sdc
	rm -f $@
	$(TOP_ENV) CHECK_SDC=constraints/dot_engine_shift.sdc $(OPENROAD) flow/lib/check_sdc.tcl \
	  > $(TOP)/logs/check_sdc.log

$(TOP)/reports/3_place_setup_groups.rpt: $(TOP)/3_place.odb flow/top/stage_report.tcl
	$(TOP_ENV) STAGE=3_place $(OPENROAD) flow/top/stage_report.tcl > $(TOP)/logs/stage_report.log
	@head -12 $@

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
