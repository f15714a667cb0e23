# Unit benches of the input side

FRONT_BUILD ?= build/front
FRONT_JOBS ?= 2
FRONT_SEED ?= 1
FRONT_VERILATOR = verilator --binary --timing --assert -j $(FRONT_JOBS) -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-INITIALDLY

FRONT_RTL = rtl/dot_pkg.sv tb/unit/cells/ICGx1_ASAP7_75t_L.sv macros/fakeram_256x128.sv rtl/dot_clock_gate.sv \
	rtl/dot_sram_256x128.sv rtl/dot_input_if.sv rtl/dot_input_banks.sv
FRONT_CHECKS ?= tb/dot_engine_invariants.sv
FRONT_SOURCES = $(FRONT_RTL) tb/unit/dot_front_tb.sv $(FRONT_CHECKS)
FRONT_ARRAY_SOURCES = $(FRONT_RTL) rtl/dot_block_sequencer.sv rtl/dot_row_feeder.sv rtl/dot_column_feeder.sv \
	rtl/dot_pe.sv rtl/dot_tile.sv tb/unit/dot_front_array_tb.sv $(FRONT_CHECKS)

.PHONY: unit-front unit-front-input unit-front-array

unit-front: unit-front-input unit-front-array

$(FRONT_BUILD)/input/sim: $(FRONT_SOURCES)
	mkdir -p $(FRONT_BUILD)/input
	$(FRONT_VERILATOR) --top-module dot_front_tb -Mdir $(FRONT_BUILD)/input -o sim $(FRONT_SOURCES)

$(FRONT_BUILD)/array/sim: $(FRONT_ARRAY_SOURCES)
	mkdir -p $(FRONT_BUILD)/array
	$(FRONT_VERILATOR) --top-module dot_front_array_tb -Mdir $(FRONT_BUILD)/array -o sim $(FRONT_ARRAY_SOURCES)

# every run must print PASS, and a hung bench is stopped by its own watchdog
unit-front-input: $(FRONT_BUILD)/input/sim
	$(FRONT_BUILD)/input/sim +seed=$(FRONT_SEED) | tee $(FRONT_BUILD)/input.log
	grep -q '^PASS' $(FRONT_BUILD)/input.log

unit-front-array: $(FRONT_BUILD)/array/sim
	$(FRONT_BUILD)/array/sim +seed=$(FRONT_SEED) | tee $(FRONT_BUILD)/array.log
	grep -q '^PASS' $(FRONT_BUILD)/array.log

# Planted faults: a run passes only if the first invariant to fire is the
# one that its fault is named after.
FRONT_FAULTS = copy_block_bank input_bank_busy skid_overflow drain_slots_range ring_words_range

.PHONY: unit-front-faults $(addprefix unit-front-fault-,$(FRONT_FAULTS))

unit-front-faults: $(addprefix unit-front-fault-,$(FRONT_FAULTS))

$(addprefix unit-front-fault-,$(FRONT_FAULTS)): unit-front-fault-%: $(FRONT_BUILD)/array/sim
	$(FRONT_BUILD)/array/sim +seed=$(FRONT_SEED) +fault=$* > $(FRONT_BUILD)/fault_$*.log 2>&1 || true
	grep -m1 'Assertion failed' $(FRONT_BUILD)/fault_$*.log | grep 'invariant $*:'
