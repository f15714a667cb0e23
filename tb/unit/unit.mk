# Unit benches of the tile and the scaling lane (Verilator)

UNIT_BUILD ?= build/unit
UNIT_JOBS ?= 2
UNIT_VERILATOR = verilator --binary --timing -j $(UNIT_JOBS) -Wno-fatal
UNIT_LINT = verilator --lint-only -Wall -Wno-UNUSEDPARAM

UNIT_CELLS = tb/unit/cells/ICGx1_ASAP7_75t_L.sv
UNIT_TILE_SOURCES = rtl/dot_pkg.sv rtl/dot_clock_gate.sv rtl/dot_pe.sv rtl/dot_tile.sv $(UNIT_CELLS) tb/unit/dot_tile_unit_tb.sv
UNIT_LANE_SOURCES = rtl/dot_pkg.sv rtl/dot_scale_lane.sv tb/unit/dot_scale_lane_unit_tb.sv

.PHONY: unit unit-lint unit-tile unit-tile-stack unit-scale-lane unit-scale-lane-cases

unit: unit-lint unit-tile unit-tile-stack unit-scale-lane

# scan_in is unused until the chains are stitched
unit-lint:
	$(UNIT_LINT) -Wno-UNUSEDSIGNAL --top-module dot_tile rtl/dot_pkg.sv rtl/dot_clock_gate.sv rtl/dot_pe.sv rtl/dot_tile.sv $(UNIT_CELLS)
	$(UNIT_LINT) --top-module dot_scale_lane rtl/dot_pkg.sv rtl/dot_scale_lane.sv

# one tile, then all eight stacked as the full array
$(UNIT_BUILD)/tile/sim: $(UNIT_TILE_SOURCES)
	$(UNIT_VERILATOR) --top-module dot_tile_unit_tb -GSTACKED_TILES=1 -Mdir $(UNIT_BUILD)/tile -o sim $(UNIT_TILE_SOURCES)

$(UNIT_BUILD)/tile_stack/sim: $(UNIT_TILE_SOURCES)
	$(UNIT_VERILATOR) --top-module dot_tile_unit_tb -GSTACKED_TILES=8 -Mdir $(UNIT_BUILD)/tile_stack -o sim $(UNIT_TILE_SOURCES)

unit-tile: $(UNIT_BUILD)/tile/sim
	$(UNIT_BUILD)/tile/sim

unit-tile-stack: $(UNIT_BUILD)/tile_stack/sim
	$(UNIT_BUILD)/tile_stack/sim

# scaling lane, then again with the model's cases
UNIT_SCALE_CASES ?= tests/cases/scale_cases.hex

$(UNIT_BUILD)/scale_lane/sim: $(UNIT_LANE_SOURCES)
	$(UNIT_VERILATOR) --top-module dot_scale_lane_unit_tb -Mdir $(UNIT_BUILD)/scale_lane -o sim $(UNIT_LANE_SOURCES)

unit-scale-lane: $(UNIT_BUILD)/scale_lane/sim
	$(UNIT_BUILD)/scale_lane/sim

unit-scale-lane-cases: $(UNIT_BUILD)/scale_lane/sim $(UNIT_SCALE_CASES)
	$(UNIT_BUILD)/scale_lane/sim +cases=$(UNIT_SCALE_CASES)
