# Own sign-off scripts: the figures that the sign-off command does not measure

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

OWN_BUILD := build/own
OWN_REPORTS := $(OWN_BUILD)/reports
OWN_STAGE ?= 3_place
OWN_RUN := sh flow/own/run_check.sh
OWN_OPENROAD := openroad -no_init -no_splash -exit
OWN_STA := sta -threads 2 -no_init -no_splash -exit
OWN_SRAM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
OWN_SRAM_MODELS := macros/fakeram_256x128.sv macros/fakeram7_64x256.sv

# Databases, netlists and parasitics of each level. The netlists and SPEF
# are exported from the databases with placement parasitics unless a routed
# run names its own on the command line.
OWN_TILE_DB ?= build/dot_tile/$(OWN_STAGE).odb
OWN_TOP_DB ?= build/dot_engine/$(OWN_STAGE).odb
OWN_TILE_EXPORT := $(OWN_BUILD)/dot_tile/$(OWN_STAGE)
OWN_TOP_EXPORT := $(OWN_BUILD)/dot_engine/$(OWN_STAGE)
OWN_TILE_NETLIST ?= $(OWN_TILE_EXPORT).v
OWN_TILE_SPEF ?= $(OWN_TILE_EXPORT).spef
OWN_TOP_NETLIST ?= $(OWN_TOP_EXPORT).v
OWN_TOP_SPEF ?= $(OWN_TOP_EXPORT).spef
OWN_TILE_VIEWS ?= build/dot_tile/views
OWN_TILE_EXPORTED := $(if $(filter $(OWN_TILE_EXPORT).v,$(OWN_TILE_NETLIST)),own-export-tile)
OWN_TOP_EXPORTED := $(if $(filter $(OWN_TOP_EXPORT).v,$(OWN_TOP_NETLIST)),own-export-top)

.PHONY: own own-tile own-top own-export-tile own-export-top own-cts-sample own-bad \
  own-scan-tile own-scan-top own-scan-func-tile own-scan-func-top own-xprop-tile own-xprop-top \
  own-vt-tile own-vt-top own-utilization-tile own-utilization-top own-clock-tile own-clock-top \
  own-timing-tile own-timing-top own-scan-enable-top own-slices-tile own-slices-top own-slices-picture \
  own-bad-scan own-bad-xprop own-bad-vt own-bad-utilization own-bad-clock own-bad-timing own-bad-missing \
  own-bad-slices own-bad-scan-func

own: own-tile own-top
own-tile: own-scan-tile own-scan-func-tile own-xprop-tile own-vt-tile own-utilization-tile own-clock-tile \
  own-timing-tile own-slices-tile
own-top: own-scan-top own-scan-func-top own-xprop-top own-vt-top own-utilization-top own-clock-top \
  own-timing-top own-slices-top

# Export
# The databases get no rule here, so that a check never starts a flow
# stage. An export reruns only when its database is newer than its SPEF.
own-export-tile:
	@test -f $(OWN_TILE_DB) || { echo "missing $(OWN_TILE_DB)"; exit 2; }
	@if [ ! -f $(OWN_TILE_EXPORT).spef ] || [ $(OWN_TILE_DB) -nt $(OWN_TILE_EXPORT).spef ]; then \
	  mkdir -p $(dir $(OWN_TILE_EXPORT)); \
	  echo "export $(OWN_TILE_DB)"; \
	  OWN_DB=$(OWN_TILE_DB) OWN_NETLIST=$(OWN_TILE_EXPORT).v OWN_SPEF=$(OWN_TILE_EXPORT).spef \
	    $(OWN_OPENROAD) flow/own/export.tcl > $(OWN_TILE_EXPORT).export.log 2>&1; \
	fi

own-export-top:
	@test -f $(OWN_TOP_DB) || { echo "missing $(OWN_TOP_DB)"; exit 2; }
	@if [ ! -f $(OWN_TOP_EXPORT).spef ] || [ $(OWN_TOP_DB) -nt $(OWN_TOP_EXPORT).spef ]; then \
	  mkdir -p $(dir $(OWN_TOP_EXPORT)); \
	  echo "export $(OWN_TOP_DB)"; \
	  OWN_DB=$(OWN_TOP_DB) OWN_NETLIST=$(OWN_TOP_EXPORT).v OWN_SPEF=$(OWN_TOP_EXPORT).spef \
	    OWN_EXTRA_LIBS="$(OWN_SRAM_LIBS) $(OWN_TILE_VIEWS)/dot_tile_ss.lib" \
	    $(OWN_OPENROAD) flow/own/export.tcl > $(OWN_TOP_EXPORT).export.log 2>&1; \
	fi

# scan shift
own-scan-tile: $(OWN_TILE_EXPORTED)
	$(OWN_RUN) $(OWN_REPORTS)/scan_tile.txt python3 flow/own/scan_shift.py $(OWN_TILE_NETLIST) \
	  --top dot_tile --work $(OWN_BUILD)/scan_tile

own-scan-top: $(OWN_TOP_EXPORTED) $(OWN_TILE_EXPORTED)
	$(OWN_RUN) $(OWN_REPORTS)/scan_top.txt python3 flow/own/scan_shift.py $(OWN_TOP_NETLIST) \
	  --top dot_engine --block $(OWN_TILE_NETLIST) $(addprefix --model ,$(OWN_SRAM_MODELS)) \
	  --work $(OWN_BUILD)/scan_top

# scan inputs in functional mode
# The top proof takes the tiles as macros and stops at their scan_in pins,
# which the tile proof covers.
own-scan-func-tile: $(OWN_TILE_EXPORTED)
	$(OWN_RUN) $(OWN_REPORTS)/scan_func_tile.txt python3 flow/own/scan_func.py $(OWN_TILE_NETLIST) --top dot_tile

own-scan-func-top: $(OWN_TOP_EXPORTED)
	$(OWN_RUN) $(OWN_REPORTS)/scan_func_top.txt python3 flow/own/scan_func.py $(OWN_TOP_NETLIST) \
	  --top dot_engine --block dot_tile

# four-state reset
own-xprop-tile:
	$(OWN_RUN) $(OWN_REPORTS)/xprop_tile.txt python3 flow/own/xprop.py --level dot_tile \
	  --work $(OWN_BUILD)/xprop_tile

own-xprop-top:
	$(OWN_RUN) $(OWN_REPORTS)/xprop_top.txt python3 flow/own/xprop.py --level dot_engine \
	  $(addprefix --model ,$(OWN_SRAM_MODELS)) --work $(OWN_BUILD)/xprop_top

# Vt share and utilization
own-vt-tile:
	$(OWN_RUN) $(OWN_REPORTS)/vt_tile.txt env OWN_DB=$(OWN_TILE_DB) $(OWN_OPENROAD) flow/own/vt_share.tcl

own-vt-top:
	$(OWN_RUN) $(OWN_REPORTS)/vt_top.txt env OWN_DB=$(OWN_TOP_DB) $(OWN_OPENROAD) flow/own/vt_share.tcl

own-utilization-tile:
	$(OWN_RUN) $(OWN_REPORTS)/utilization_tile.txt env OWN_DB=$(OWN_TILE_DB) \
	  $(OWN_OPENROAD) flow/own/utilization.tcl

own-utilization-top:
	$(OWN_RUN) $(OWN_REPORTS)/utilization_top.txt env OWN_DB=$(OWN_TOP_DB) \
	  $(OWN_OPENROAD) flow/own/utilization.tcl

# Clock report and flat timing, one sta session a corner and mode. Every
# session runs, and the target fails after them if any one missed.
OWN_TILE_STA = env OWN_DESIGN=dot_tile OWN_NETLIST=$(OWN_TILE_NETLIST) OWN_SPEF=$(OWN_TILE_SPEF)
OWN_TOP_STA = env OWN_DESIGN=dot_engine OWN_NETLIST=$(OWN_TOP_NETLIST) OWN_SPEF=$(OWN_TOP_SPEF) \
  OWN_BLOCK_NETLIST=$(OWN_TILE_NETLIST) OWN_BLOCK_SPEF=$(OWN_TILE_SPEF)

own-clock-tile: $(OWN_TILE_EXPORTED)
	status=0; \
	for corner in ss tt ff; do \
	  $(OWN_RUN) $(OWN_REPORTS)/clock_tile_$$corner.txt $(OWN_TILE_STA) OWN_CORNER=$$corner \
	    OWN_SDC=constraints/dot_tile_func.sdc $(OWN_STA) flow/own/clock_report.tcl || status=1; \
	done; \
	exit $$status

own-clock-top: $(OWN_TOP_EXPORTED) $(OWN_TILE_EXPORTED)
	status=0; \
	for corner in ss tt ff; do \
	  $(OWN_RUN) $(OWN_REPORTS)/clock_top_$$corner.txt $(OWN_TOP_STA) OWN_CORNER=$$corner \
	    OWN_SDC=constraints/dot_engine_func.sdc $(OWN_STA) flow/own/clock_report.tcl || status=1; \
	done; \
	exit $$status

own-timing-tile: $(OWN_TILE_EXPORTED)
	status=0; \
	for mode in func shift; do \
	  for corner in ss ff; do \
	    $(OWN_RUN) $(OWN_REPORTS)/timing_tile_$${mode}_$$corner.txt $(OWN_TILE_STA) OWN_CORNER=$$corner \
	      OWN_MODE=$$mode OWN_SDC=constraints/dot_tile_$$mode.sdc $(OWN_STA) flow/own/flat_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status

own-timing-top: $(OWN_TOP_EXPORTED) $(OWN_TILE_EXPORTED)
	status=0; \
	for mode in func shift; do \
	  for corner in ss ff; do \
	    $(OWN_RUN) $(OWN_REPORTS)/timing_top_$${mode}_$$corner.txt $(OWN_TOP_STA) OWN_CORNER=$$corner \
	      OWN_MODE=$$mode OWN_SDC=constraints/dot_engine_$$mode.sdc $(OWN_STA) flow/own/flat_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# Budget of scan_en in shift mode, the top flat and the tile alone at each
# corner. The tile alone gives the latest arrival at its pin that it takes.
own-scan-enable-top: $(OWN_TOP_EXPORTED) $(OWN_TILE_EXPORTED)
	status=0; \
	for corner in ss ff; do \
	  $(OWN_RUN) $(OWN_REPORTS)/scan_enable_top_$$corner.txt $(OWN_TOP_STA) OWN_CORNER=$$corner \
	    OWN_SDC=constraints/dot_engine_shift.sdc $(OWN_STA) flow/own/scan_enable_budget.tcl || status=2; \
	  $(OWN_RUN) $(OWN_REPORTS)/scan_enable_tile_$$corner.txt $(OWN_TILE_STA) OWN_CORNER=$$corner \
	    OWN_SDC=constraints/dot_tile_shift.sdc $(OWN_STA) flow/own/scan_enable_budget.tcl || status=2; \
	done; \
	exit $$status

# Bit slices
# The specification asks for the slice report after routing, so these
# targets read the final databases unless OWN_SLICE_STAGE names another
# stage. Registers are expected by their names in the synthesized netlists.
# The top's slices also take three settings, which the report measures
# against the database before it uses them.
OWN_SLICE_STAGE ?= 6_final
OWN_SLICE_TILE_DB ?= build/dot_tile/$(OWN_SLICE_STAGE).odb
OWN_SLICE_TOP_DB ?= build/dot_engine/$(OWN_SLICE_STAGE).odb
OWN_TILE_SYNTH ?= build/dot_tile/1_synth.v
OWN_TOP_SYNTH ?= build/dot_engine/1_synth.v
OWN_TOP_SETUP ?= flow/top/setup.tcl

own-slices-tile:
	$(OWN_RUN) $(OWN_REPORTS)/slices_tile.txt env OWN_DB=$(OWN_SLICE_TILE_DB) OWN_SYNTH_NETLIST=$(OWN_TILE_SYNTH) \
	  $(OWN_OPENROAD) flow/tile/slice_report.tcl

own-slices-top:
	$(OWN_RUN) $(OWN_REPORTS)/slices_top.txt env OWN_DB=$(OWN_SLICE_TOP_DB) OWN_SYNTH_NETLIST=$(OWN_TOP_SYNTH) \
	  OWN_SETUP=$(OWN_TOP_SETUP) $(OWN_OPENROAD) flow/top/slice_report.tcl

# The top's feeder slices drawn over its database, with the registers that
# the last slice report lists outside their slice in red
own-slices-picture:
	@test -f $(OWN_REPORTS)/slices_top.txt || { echo "missing $(OWN_REPORTS)/slices_top.txt"; exit 2; }
	mkdir -p $(OWN_BUILD)/slices runs/pictures
	PICTURE_DB=$(OWN_SLICE_TOP_DB) PICTURE_BOXES=$(OWN_BUILD)/slices/dot_engine.boxes \
	  $(OWN_OPENROAD) flow/lib/picture.tcl > $(OWN_BUILD)/slices/picture.log
	python3 flow/own/slice_picture.py $(OWN_BUILD)/slices/dot_engine.boxes $(OWN_REPORTS)/slices_top.txt \
	  runs/pictures/dot_engine_slices.png 400

# A stock clock tree on a copy of the placed tile, as data for the clock
# report until the flow builds its own tree. The failure tests build it
# when it is missing, and own-cts-sample builds it again.
OWN_SAMPLE := $(OWN_BUILD)/cts_sample

define OWN_SAMPLE_RECIPE
@test -f build/dot_tile/3_place.odb || { echo "missing build/dot_tile/3_place.odb"; exit 2; }
mkdir -p $(OWN_SAMPLE)
cp build/dot_tile/3_place.odb $(OWN_SAMPLE)/3_place.odb
OWN_DB=$(OWN_SAMPLE)/3_place.odb OWN_SDC=constraints/dot_tile_func.sdc OWN_OUT=$(OWN_SAMPLE)/dot_tile.odb \
  $(OWN_OPENROAD) flow/own/cts_sample.tcl > $(OWN_SAMPLE)/cts.log 2>&1
OWN_DB=$(OWN_SAMPLE)/dot_tile.odb OWN_NETLIST=$(OWN_SAMPLE)/dot_tile.v OWN_SPEF=$(OWN_SAMPLE)/dot_tile.spef \
  $(OWN_OPENROAD) flow/own/export.tcl > $(OWN_SAMPLE)/export.log 2>&1
endef

own-cts-sample:
	$(OWN_SAMPLE_RECIPE)

$(OWN_SAMPLE)/dot_tile.spef:
	$(OWN_SAMPLE_RECIPE)

# Failure tests: each check on a spoiled copy of its input must report a
# miss, and a check with a missing input must stop with an error. Where the
# unspoiled input may miss already, the test also looks for the line that
# the spoiling must change.
OWN_BAD := $(OWN_BUILD)/bad

own-bad: own-bad-scan own-bad-xprop own-bad-vt own-bad-utilization own-bad-clock own-bad-timing own-bad-missing \
  own-bad-slices own-bad-scan-func

own-bad-scan: $(OWN_TILE_EXPORTED)
	mkdir -p $(OWN_BAD)
	perl -0pe "s/(SDFHx\d_ASAP7_75t_\w+ [^;]*?\.SE\()[^)]*\)/\$${1}1'b0)/" $(OWN_TILE_NETLIST) > $(OWN_BAD)/dot_tile.v
	$(OWN_RUN) --expect-miss $(OWN_REPORTS)/bad_scan.txt python3 flow/own/scan_shift.py $(OWN_BAD)/dot_tile.v \
	  --top dot_tile --work $(OWN_BAD)/scan_tile
	grep -q "bits wrong" $(OWN_REPORTS)/bad_scan.txt

own-bad-scan-func: $(OWN_TILE_EXPORTED) $(OWN_TOP_EXPORTED)
	mkdir -p $(OWN_BAD)
	$(OWN_RUN) --expect-miss $(OWN_REPORTS)/bad_scan_func_high.txt python3 flow/own/scan_func.py \
	  $(OWN_TILE_NETLIST) --top dot_tile --scan-en 1
	perl -0pe "s/(SDFHx\d_ASAP7_75t_\w+ [^;]*?\.D\()[^)]*\)/\$${1}scan_in[1])/" $(OWN_TILE_NETLIST) \
	  > $(OWN_BAD)/scan_func_tile.v
	$(OWN_RUN) --expect-miss $(OWN_REPORTS)/bad_scan_func.txt python3 flow/own/scan_func.py \
	  $(OWN_BAD)/scan_func_tile.v --top dot_tile
	grep -q "^FAIL scan_in\[1\] reaches the next_state of .*pin D)" $(OWN_REPORTS)/bad_scan_func.txt
	perl -0pe "s/(dot_tile u_tile_3 [^;]*?\.scan_en\()[^)]*\)/\$${1}in_valid)/" $(OWN_TOP_NETLIST) \
	  > $(OWN_BAD)/scan_func_top.v
	$(OWN_RUN) --expect-miss $(OWN_REPORTS)/bad_scan_func_top.txt python3 flow/own/scan_func.py \
	  $(OWN_BAD)/scan_func_top.v --top dot_engine --block dot_tile
	grep -q "^FAIL scan_en of u_tile_3 is free" $(OWN_REPORTS)/bad_scan_func_top.txt

own-bad-xprop:
	mkdir -p $(OWN_BAD)
	sed "/b_valid <= 1'b0;/d" rtl/dot_pe.sv > $(OWN_BAD)/dot_pe.sv
	$(OWN_RUN) --expect-miss $(OWN_REPORTS)/bad_xprop.txt python3 flow/own/xprop.py --level dot_tile \
	  --replace rtl/dot_pe.sv=$(OWN_BAD)/dot_pe.sv --work $(OWN_BAD)/xprop_tile

own-bad-vt:
	mkdir -p $(OWN_BAD)
	OWN_DB=$(OWN_TILE_DB) OWN_SPOIL=vt OWN_OUT=$(OWN_BAD)/vt.odb $(OWN_OPENROAD) flow/own/spoil.tcl \
	  > $(OWN_BAD)/spoil_vt.log 2>&1
	$(OWN_RUN) --expect-miss $(OWN_REPORTS)/bad_vt.txt env OWN_DB=$(OWN_BAD)/vt.odb \
	  $(OWN_OPENROAD) flow/own/vt_share.tcl

own-bad-utilization:
	mkdir -p $(OWN_BAD)
	OWN_DB=$(OWN_TOP_DB) OWN_SPOIL=channel OWN_OUT=$(OWN_BAD)/channel.odb $(OWN_OPENROAD) flow/own/spoil.tcl \
	  > $(OWN_BAD)/spoil_channel.log 2>&1
	$(OWN_RUN) --expect-miss $(OWN_REPORTS)/bad_utilization.txt env OWN_DB=$(OWN_BAD)/channel.odb \
	  $(OWN_OPENROAD) flow/own/utilization.tcl

# The sample misses the row pairs with the stock tree, so this test also
# asks for the slew line itself to read MISS under a 20 ps clock-path limit,
# and then for the port register line with one port register clocked late.
own-bad-clock: $(OWN_SAMPLE)/dot_tile.spef
	mkdir -p $(OWN_BAD)
	cp constraints/dot_tile_func.sdc constraints/dot_tile_common.sdc $(OWN_BAD)/
	echo "set_max_transition 20 -clock_path [get_clocks clk]" >> $(OWN_BAD)/dot_tile_func.sdc
	$(OWN_RUN) --expect-miss $(OWN_REPORTS)/bad_clock.txt env OWN_DESIGN=dot_tile OWN_CORNER=ss \
	  OWN_NETLIST=$(OWN_SAMPLE)/dot_tile.v OWN_SPEF=$(OWN_SAMPLE)/dot_tile.spef \
	  OWN_SDC=$(OWN_BAD)/dot_tile_func.sdc $(OWN_STA) flow/own/clock_report.tcl
	grep -q "^slew.*MISS" $(OWN_REPORTS)/bad_clock.txt
	python3 flow/own/spoil_clock_pin.py $(OWN_SAMPLE)/dot_tile.v $(OWN_BAD)/dot_tile_port_clock.v \
	  --instance 'g_row[1].g_col[0].u_pe.b_data[0]'
	$(OWN_RUN) --expect-miss $(OWN_REPORTS)/bad_clock_port.txt env OWN_DESIGN=dot_tile OWN_CORNER=ss \
	  OWN_NETLIST=$(OWN_BAD)/dot_tile_port_clock.v OWN_SPEF=$(OWN_SAMPLE)/dot_tile.spef \
	  OWN_SDC=constraints/dot_tile_func.sdc $(OWN_STA) flow/own/clock_report.tcl
	grep -q "port registers against the mean.*MISS" $(OWN_REPORTS)/bad_clock_port.txt

# The sample passes in shift mode, and a 300 ps shift period must not.
own-bad-timing: $(OWN_SAMPLE)/dot_tile.spef
	mkdir -p $(OWN_BAD)
	cp constraints/dot_tile_shift.sdc constraints/dot_tile_common.sdc $(OWN_BAD)/
	sed -i 's/-period 10000/-period 300/' $(OWN_BAD)/dot_tile_shift.sdc
	$(OWN_RUN) --expect-miss $(OWN_REPORTS)/bad_timing.txt env OWN_DESIGN=dot_tile OWN_CORNER=ss OWN_MODE=shift \
	  OWN_NETLIST=$(OWN_SAMPLE)/dot_tile.v OWN_SPEF=$(OWN_SAMPLE)/dot_tile.spef \
	  OWN_SDC=$(OWN_BAD)/dot_tile_shift.sdc $(OWN_STA) flow/own/flat_timing.tcl

own-bad-missing: $(OWN_SAMPLE)/dot_tile.spef
	$(OWN_RUN) --expect-error $(OWN_REPORTS)/bad_missing_scan.txt python3 flow/own/scan_shift.py \
	  $(OWN_BAD)/none.v --top dot_tile --work $(OWN_BAD)/scan_none
	$(OWN_RUN) --expect-error $(OWN_REPORTS)/bad_missing_scan_func.txt python3 flow/own/scan_func.py \
	  $(OWN_BAD)/none.v --top dot_tile
	$(OWN_RUN) --expect-error $(OWN_REPORTS)/bad_missing_vt.txt env OWN_DB=$(OWN_BAD)/none.odb \
	  $(OWN_OPENROAD) flow/own/vt_share.tcl
	$(OWN_RUN) --expect-error $(OWN_REPORTS)/bad_missing_clock.txt env OWN_DESIGN=dot_tile OWN_CORNER=ss \
	  OWN_NETLIST=$(OWN_SAMPLE)/dot_tile.v OWN_SPEF=$(OWN_BAD)/none.spef \
	  OWN_SDC=constraints/dot_tile_func.sdc $(OWN_STA) flow/own/clock_report.tcl

# One register moved 20 um east on a copy of each level's database must be
# listed as a miss, and a database that does not exist or is no database
# must stop the report.
OWN_BAD_TILE_REGISTER := g_row[0].g_col[3].u_pe.acc[5]
OWN_BAD_TOP_REGISTER := u_row_feeder.valid_q[4]
OWN_LISTED = awk -v name='$(1)' '$$1 == name && $$NF == "MISS" { found = 1 } END { exit !found }' $(2)

own-bad-slices:
	mkdir -p $(OWN_BAD)
	OWN_DB=$(OWN_SLICE_TILE_DB) OWN_SPOIL=slice OWN_SPOIL_REGISTER='$(OWN_BAD_TILE_REGISTER)' \
	  OWN_OUT=$(OWN_BAD)/slice_tile.odb $(OWN_OPENROAD) flow/own/spoil.tcl > $(OWN_BAD)/spoil_slice_tile.log 2>&1
	$(OWN_RUN) --expect-miss $(OWN_REPORTS)/bad_slices_tile.txt env OWN_DB=$(OWN_BAD)/slice_tile.odb \
	  OWN_SYNTH_NETLIST=$(OWN_TILE_SYNTH) $(OWN_OPENROAD) flow/tile/slice_report.tcl
	$(call OWN_LISTED,$(OWN_BAD_TILE_REGISTER),$(OWN_REPORTS)/bad_slices_tile.txt)
	OWN_DB=$(OWN_SLICE_TOP_DB) OWN_SPOIL=slice OWN_SPOIL_REGISTER='$(OWN_BAD_TOP_REGISTER)' \
	  OWN_OUT=$(OWN_BAD)/slice_top.odb $(OWN_OPENROAD) flow/own/spoil.tcl > $(OWN_BAD)/spoil_slice_top.log 2>&1
	$(OWN_RUN) --expect-miss $(OWN_REPORTS)/bad_slices_top.txt env OWN_DB=$(OWN_BAD)/slice_top.odb \
	  OWN_SYNTH_NETLIST=$(OWN_TOP_SYNTH) OWN_SETUP=$(OWN_TOP_SETUP) $(OWN_OPENROAD) flow/top/slice_report.tcl
	$(call OWN_LISTED,$(OWN_BAD_TOP_REGISTER),$(OWN_REPORTS)/bad_slices_top.txt)
	$(OWN_RUN) --expect-error $(OWN_REPORTS)/bad_missing_slices_tile.txt env OWN_DB=$(OWN_BAD)/none.odb \
	  OWN_SYNTH_NETLIST=$(OWN_TILE_SYNTH) $(OWN_OPENROAD) flow/tile/slice_report.tcl
	$(OWN_RUN) --expect-error $(OWN_REPORTS)/bad_missing_slices_top.txt env OWN_DB=$(OWN_TOP_SYNTH) \
	  OWN_SYNTH_NETLIST=$(OWN_TOP_SYNTH) OWN_SETUP=$(OWN_TOP_SETUP) $(OWN_OPENROAD) flow/top/slice_report.tcl
