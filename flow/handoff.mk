# Hand-off views of both levels for chip integration

# The views come from the final files of each level's run. This fragment
# has no rule for them, so that the hand-off never starts a flow stage, and
# a missing database stops it.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_tmp
HANDOFF_TILE_RUN ?= $(BUILD)/dot_tile
HANDOFF_TOP_RUN ?= $(BUILD)/dot_engine
HANDOFF_TIMEOUT ?= 3600
HANDOFF_OPENROAD := timeout $(HANDOFF_TIMEOUT) openroad -threads 2 -no_init -no_splash -exit
HANDOFF_RUN_CHECK := OWN_TIMEOUT=$(HANDOFF_TIMEOUT) sh flow/own/run_check.sh
HANDOFF_FINAL := 6_final.odb 6_final.spef 6_final.v 6_final.gds
HANDOFF_SCRIPTS := flow/handoff/setup.tcl flow/handoff/pins.tcl flow/handoff/check.py flow/handoff/arcs.py \
  flow/handoff/manifest.py
HANDOFF_RCX := $(KIT)/rcx_patterns.rules

.PHONY: handoff handoff-bad

handoff: $(HANDOFF_WORK)/dot_tile.done $(HANDOFF_WORK)/dot_engine.done
	python3 flow/handoff/manifest.py $(HANDOFF) --rcx-rules $(HANDOFF_RCX) \
	  --level dot_tile=$(HANDOFF_TILE_RUN)=$(HANDOFF_WORK)/dot_tile \
	  --level dot_engine=$(HANDOFF_TOP_RUN)=$(HANDOFF_WORK)/dot_engine
	@ls -l $(HANDOFF)/dot_tile $(HANDOFF)/dot_engine

# Level recipes
# The views are made from a copy of the run, so that a run that moves on
# meanwhile cannot mix two databases. Each view has a session of its own
# on two threads: $(1) design, $(2) run folder.
define HANDOFF_SNAPSHOT
rm -rf $(HANDOFF_WORK)/$(1) $(HANDOFF)/$(1)
mkdir -p $(HANDOFF_WORK)/$(1)/logs $(HANDOFF)/$(1)
cp $(addprefix $(2)/,$(HANDOFF_FINAL)) $(HANDOFF_WORK)/$(1)/
endef

# $(1) design, $(2) settings, $(3) constraints, $(4) supply pin layer,
# $(5) further structures of the GDS, $(6) further environment
define HANDOFF_VIEWS
for view in lef ss ff; do \
  BUILD_DIR=$(HANDOFF_WORK)/$(1) LEVEL_SETUP=flow/handoff/setup.tcl HANDOFF_SETUP=$(2) \
    VIEW=$$view VIEW_FOLDER=$$view $(6) $(HANDOFF_OPENROAD) flow/lib/views.tcl \
    > $(HANDOFF_WORK)/$(1)/logs/views_$$view.log 2>&1 \
    || { tail -20 $(HANDOFF_WORK)/$(1)/logs/views_$$view.log; exit 1; }; \
done
cp $(HANDOFF_WORK)/$(1)/lef/$(1).lef $(HANDOFF_WORK)/$(1)/ss/$(1)_ss.lib $(HANDOFF_WORK)/$(1)/ff/$(1)_ff.lib \
  $(HANDOFF)/$(1)/
cp $(HANDOFF_WORK)/$(1)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
cp $(HANDOFF_WORK)/$(1)/6_final.v $(HANDOFF)/$(1)/$(1).v
cp $(HANDOFF_WORK)/$(1)/6_final.spef $(HANDOFF)/$(1)/$(1).spef
cp $(3) $(HANDOFF)/$(1)/
PINS_DB=$(HANDOFF_WORK)/$(1)/6_final.odb PINS_OUT=$(HANDOFF)/$(1)/$(1)_pins.rst \
  $(HANDOFF_OPENROAD) flow/handoff/pins.tcl > $(HANDOFF_WORK)/$(1)/logs/pins.log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/$(1)/logs/pins.log; exit 1; }
$(HANDOFF_RUN_CHECK) $(HANDOFF_WORK)/$(1)/logs/check.log python3 flow/handoff/check.py $(HANDOFF)/$(1) \
  --design $(1) --supply-layer $(4) --gds-cells $(5)
python3 flow/handoff/arcs.py $(HANDOFF)/$(1) --design $(1) --out $(HANDOFF)/$(1)/$(1)_arcs.rst
endef

# tile
$(HANDOFF_WORK)/hash/dot_tile: FORCE
	@$(STAMP) $@ $(addprefix $(HANDOFF_TILE_RUN)/,$(HANDOFF_FINAL)) $(dot_tile_SETUP) flow/lib/views.tcl \
	  $(dot_tile_SDC) $(dot_tile_CHECK_SDC) $(LIB_TCL) $(HANDOFF_SCRIPTS)

$(HANDOFF_WORK)/dot_tile.done: $(HANDOFF_WORK)/hash/dot_tile
	$(call HANDOFF_SNAPSHOT,dot_tile,$(HANDOFF_TILE_RUN))
	$(call HANDOFF_VIEWS,dot_tile,$(dot_tile_SETUP),$(dot_tile_SDC) $(dot_tile_CHECK_SDC),M6,,)
	touch $@

# The top is timed with the tile views above, and with fast-corner copies
# of the SRAMs' typical view as its own flow makes them.
$(HANDOFF_WORK)/hash/dot_engine: $(HANDOFF_WORK)/dot_tile.done FORCE
	@$(STAMP) $@ $(addprefix $(HANDOFF_TOP_RUN)/,$(HANDOFF_FINAL)) \
	  $(addprefix $(HANDOFF)/dot_tile/,dot_tile.lef dot_tile_ss.lib dot_tile_ff.lib) \
	  $(foreach sram,$(SRAMS),$(SRAM_LIB_DIR)/$(sram).lib) $(TOP_SETUP) flow/lib/views.tcl \
	  $(TOP_SDC) $(TOP_SHIFT_SDC) $(LIB_TCL) $(HANDOFF_SCRIPTS)

$(HANDOFF_WORK)/dot_engine.done: $(HANDOFF_WORK)/hash/dot_engine
	$(call HANDOFF_SNAPSHOT,dot_engine,$(HANDOFF_TOP_RUN))
	mkdir -p $(HANDOFF_WORK)/dot_engine/views
	for sram in $(SRAMS); do \
	  sed "1s/library($$sram)/library($${sram}_ff)/" $(SRAM_LIB_DIR)/$$sram.lib \
	    > $(HANDOFF_WORK)/dot_engine/views/$${sram}_ff.lib; \
	  grep -q "^library($${sram}_ff)" $(HANDOFF_WORK)/dot_engine/views/$${sram}_ff.lib; \
	done
	$(call HANDOFF_VIEWS,dot_engine,$(TOP_SETUP),$(TOP_SDC) $(TOP_SHIFT_SDC),M9,dot_tile,TILE_VIEWS=$(HANDOFF)/dot_tile)
	touch $@

# Failure tests
# A hand-off without the tile's database must stop, the check must report
# each spoiled copy of the tile's views, and the table and manifest scripts
# must stop on a missing input or an unknown file.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

handoff-bad: $(HANDOFF_WORK)/dot_tile.done
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	if $(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_BAD)/out HANDOFF_WORK=$(HANDOFF_BAD)/work \
	  HANDOFF_TILE_RUN=$(HANDOFF_BAD)/none > $(HANDOFF_BAD)/no_database.log 2>&1; then \
	  echo "handoff passed without the tile database"; exit 1; \
	fi
	grep "missing input $(HANDOFF_BAD)/none/6_final.odb" $(HANDOFF_BAD)/no_database.log
	for spoil in arcs empty missing corner unparsed; do cp -al $(HANDOFF)/dot_tile $(HANDOFF_BAD)/$$spoil; done
	rm $(HANDOFF_BAD)/arcs/dot_tile_ff.lib
	sed '/timing_type : setup_rising;/d' $(HANDOFF)/dot_tile/dot_tile_ff.lib > $(HANDOFF_BAD)/arcs/dot_tile_ff.lib
	rm $(HANDOFF_BAD)/empty/dot_tile.lef
	touch $(HANDOFF_BAD)/empty/dot_tile.lef
	rm $(HANDOFF_BAD)/missing/dot_tile.v
	rm $(HANDOFF_BAD)/corner/dot_tile_ff.lib
	cp $(HANDOFF)/dot_tile/dot_tile_ss.lib $(HANDOFF_BAD)/corner/dot_tile_ff.lib
	rm $(HANDOFF_BAD)/unparsed/dot_tile_ss.lib
	sed '0,/direction : input;/s//direction input/' $(HANDOFF)/dot_tile/dot_tile_ss.lib \
	  > $(HANDOFF_BAD)/unparsed/dot_tile_ss.lib
	for spoil in arcs empty missing corner; do \
	  $(HANDOFF_RUN_CHECK) --expect-miss $(HANDOFF_BAD)/$$spoil.log python3 flow/handoff/check.py \
	    $(HANDOFF_BAD)/$$spoil --design dot_tile --supply-layer M6; \
	done
	grep -q "ff: [0-9]* inputs without setup and hold arcs" $(HANDOFF_BAD)/arcs.log
	grep -q "lef: dot_tile.lef is empty" $(HANDOFF_BAD)/empty.log
	grep -q "netlist: dot_tile.v is missing" $(HANDOFF_BAD)/missing.log
	grep -q "ff: clock-to-output .* is not below" $(HANDOFF_BAD)/corner.log
	$(HANDOFF_RUN_CHECK) --expect-error $(HANDOFF_BAD)/unparsed.log python3 flow/handoff/check.py \
	  $(HANDOFF_BAD)/unparsed --design dot_tile --supply-layer M6
	$(HANDOFF_RUN_CHECK) --expect-error $(HANDOFF_BAD)/pins.log env PINS_DB=$(HANDOFF_BAD)/none.odb \
	  PINS_OUT=$(HANDOFF_BAD)/pins.rst $(HANDOFF_OPENROAD) flow/handoff/pins.tcl
	$(HANDOFF_RUN_CHECK) --expect-error $(HANDOFF_BAD)/arcs_table.log python3 flow/handoff/arcs.py \
	  $(HANDOFF_BAD)/missing --design dot_engine --out $(HANDOFF_BAD)/arcs.rst
	mkdir -p $(HANDOFF_BAD)/manifest
	cp -al $(HANDOFF)/dot_tile $(HANDOFF_BAD)/manifest/dot_tile
	echo stray > $(HANDOFF_BAD)/manifest/dot_tile/notes.txt
	$(HANDOFF_RUN_CHECK) --expect-miss $(HANDOFF_BAD)/manifest.log python3 flow/handoff/manifest.py \
	  $(HANDOFF_BAD)/manifest --rcx-rules $(HANDOFF_RCX) --level dot_tile=$(HANDOFF_TILE_RUN)=$(HANDOFF_WORK)/dot_tile
	grep -q "notes.txt has no known origin" $(HANDOFF_BAD)/manifest.log
