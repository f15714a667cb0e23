# Unit bench of the output side

BACK_BUILD ?= build/back
BACK_JOBS ?= 2
BACK_LANE ?= tb/unit/dot_back_scale_lane.sv
BACK_SEED ?= 1
BACK_VERILATOR = verilator --binary --timing --assert -j $(BACK_JOBS) -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --x-assign unique --x-initial unique

BACK_SOURCES = rtl/dot_pkg.sv tb/unit/dot_back_model.sv macros/fakeram7_64x256.sv tb/unit/cells/ICGx1_ASAP7_75t_L.sv \
	rtl/dot_clock_gate.sv rtl/dot_sram_64x256.sv rtl/dot_drain_buffer.sv rtl/dot_compaction.sv \
	rtl/dot_scale_tables.sv rtl/dot_output_packer.sv rtl/dot_output_ring.sv rtl/dot_output_if.sv \
	$(BACK_LANE) tb/unit/dot_back_tb.sv
BACK_CHECKS ?= tb/dot_engine_invariants.sv

BACK_TESTS = mixed small n27 n32 stall

.PHONY: unit-back $(addprefix unit-back-,$(BACK_TESTS))

unit-back: $(addprefix unit-back-,$(BACK_TESTS))

$(BACK_BUILD)/sim: $(BACK_SOURCES) $(BACK_CHECKS)
	mkdir -p $(BACK_BUILD)
	$(BACK_VERILATOR) --top-module dot_back_tb -Mdir $(BACK_BUILD) -o sim $(BACK_SOURCES) $(BACK_CHECKS)

# every run must print PASS
$(addprefix unit-back-,$(BACK_TESTS)): unit-back-%: $(BACK_BUILD)/sim
	$(BACK_BUILD)/sim +test=$* +seed=$(BACK_SEED) +cases=tests/cases/scale_cases.hex +verilator+seed+$(BACK_SEED) +verilator+rand+reset+2 | tee $(BACK_BUILD)/$*.log
	grep -q '^PASS' $(BACK_BUILD)/$*.log

# Planted faults: a run passes only if the first invariant to fire is the
# one that its fault is named after.
BACK_FAULTS = drain_write_read scale_queue_full packet_queue_full
BACK_FAULT_TEST_packet_queue_full = small

.PHONY: unit-back-faults $(addprefix unit-back-fault-,$(BACK_FAULTS))

unit-back-faults: $(addprefix unit-back-fault-,$(BACK_FAULTS))

$(addprefix unit-back-fault-,$(BACK_FAULTS)): unit-back-fault-%: $(BACK_BUILD)/sim
	$(BACK_BUILD)/sim +test=$(or $(BACK_FAULT_TEST_$*),mixed) +seed=$(BACK_SEED) +fault=$* +verilator+seed+$(BACK_SEED) \
	  +verilator+rand+reset+2 > $(BACK_BUILD)/fault_$*.log 2>&1 || true
	grep -m1 'Assertion failed' $(BACK_BUILD)/fault_$*.log | grep 'invariant $*:'

# The same bench in four-state simulation (Icarus), so that an unknown from
# a macro read or an unreset register reaches the checker. Icarus has no
# bind, so the invariants are left out here.
BACK_ICARUS_TESTS = mixed stall

.PHONY: unit-back-icarus

$(BACK_BUILD)/icarus/sim: $(BACK_SOURCES)
	mkdir -p $(BACK_BUILD)/icarus
	iverilog -g2012 -gsupported-assertions -s dot_back_tb -o $@ $(BACK_SOURCES)

unit-back-icarus: $(BACK_BUILD)/icarus/sim
	for test in $(BACK_ICARUS_TESTS); do \
	  vvp -n $(BACK_BUILD)/icarus/sim +test=$$test +seed=$(BACK_SEED) +cases=tests/cases/scale_cases.hex | tee $(BACK_BUILD)/icarus/$$test.log; \
	  grep -q '^PASS' $(BACK_BUILD)/icarus/$$test.log || exit 1; \
	done
