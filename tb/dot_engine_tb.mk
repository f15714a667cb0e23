# Top-level testbench: make -f tb/dot_engine_tb.mk dot_engine_tb_run from the project root

BENCH_DIR ?= build/tb
BENCH_JOBS ?= 2
BENCH_PERIOD_NS ?= 0.889

BENCH_RTL ?= rtl/dot_pkg.sv \
	$(filter-out rtl/dot_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	$(sort $(wildcard macros/*.sv)) \
	tb/unit/cells/ICGx1_ASAP7_75t_L.sv
BENCH_SOURCES := tb/dot_engine_tb_pkg.sv tb/dot_engine_tb.sv

# The checker binds into RTL modules only. A flat netlist holds none of them,
# so there it elaborates to nothing.
BENCH_CHECKS ?= tb/dot_engine_invariants.sv

BENCH_RUNS := \
	"+test=workload" \
	"+test=n32" \
	"+test=counts" \
	"+test=malformed" \
	"+test=stalls +seed=1" \
	"+test=stalls +seed=2" \
	"+test=backpressure" \
	"+test=starve" \
	"+test=reset" \
	"+test=reset_random +seed=3" \
	"+test=ring_stall" \
	"+test=cases"

.PHONY: dot_engine_tb dot_engine_tb_run

dot_engine_tb: $(BENCH_DIR)/dot_engine_tb

$(BENCH_DIR)/dot_engine_tb: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CHECKS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --build-jobs $(BENCH_JOBS) \
		--top-module dot_engine_tb -Mdir $(BENCH_DIR)/obj -o ../dot_engine_tb \
		$(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CHECKS) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/build.log; exit 1)

# A run passes when its last line of its own is BENCH PASS. The lines that
# Verilator adds after $finish start with "- " and are skipped.
dot_engine_tb_run: $(BENCH_DIR)/dot_engine_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		name=$$(echo $$run | sed 's/+//g; s/ /,/g'); \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/dot_engine_tb $$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(BENCH_DIR)/$$name.log; then \
			printf '%-28s pass %6.2f s\n' $$name $$seconds; \
		else \
			printf '%-28s FAIL %6.2f s  (%s)\n' $$name $$seconds $(BENCH_DIR)/$$name.log; \
			failed=1; \
		fi; \
	done; \
	exit $$failed
