# Hand-off views of the tile, built from the final layout
#
# The router (laypnr) writes every view; OpenROAD reads the LEF back; tclsh
# and Python write the SDC and compare slacks.

HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_WORK ?= $(CURDIR)/build/handoff_work
HANDOFF_ODB ?= $(BUILD)/final.odb
HANDOFF_DEF ?= $(BUILD)/final.def
HANDOFF_GDS ?= $(BUILD)/final.gds
HANDOFF_BANDS_DEF ?= $(BUILD)/routed.def
HANDOFF_CHAINS ?= $(BUILD)/scan_chains.txt
HANDOFF_SIGNOFF_TIMING ?=
# Own thread count, so that a hand-off build never changes the layout's
# stage checksums (THREADS is one of their inputs).
HANDOFF_THREADS ?= 4
handoff_run = $(ROUTER_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(1)

HANDOFF_MODES := wideband narrowband shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_CASES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SPEF := $(HANDOFF_DIR)/dpd_tile_SS.spef
HANDOFF_SDCS := $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/dpd_tile_$(case).sdc)
HANDOFF_LIBS := $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/dpd_tile_$(case).lib)
HANDOFF_VIEWS := $(HANDOFF_DIR)/dpd_tile.lef $(HANDOFF_SDCS) $(HANDOFF_LIBS)
HANDOFF_LARGE := $(HANDOFF_DIR)/dpd_tile.gds $(HANDOFF_DIR)/dpd_tile.odb $(HANDOFF_DIR)/dpd_tile.def \
  $(HANDOFF_DIR)/dpd_tile.v $(HANDOFF_DIR)/dpd_tile_physical.v $(HANDOFF_DIR)/scan_chains.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dpd_tile_$(corner).spef)

handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
handoff_session = HANDOFF_MODE=$(call handoff_mode,$(1)) HANDOFF_CORNER=$(call handoff_corner,$(1)) \
  HANDOFF_WORK=$(HANDOFF_WORK) ODB_FILE=$(HANDOFF_ODB) SPEF_FILE=$(HANDOFF_SPEF)

.PHONY: handoff handoff-views handoff-lef-check handoff-lef-check-bad context-check context-check-bad

handoff: $(HANDOFF_VIEWS) $(HANDOFF_LARGE) handoff-lef-check
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS) $(HANDOFF_LARGE))

# Layout as it stands
$(HANDOFF_DIR)/dpd_tile.odb: $(HANDOFF_ODB)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $< $@
$(HANDOFF_DIR)/dpd_tile.def: $(HANDOFF_DEF)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@
$(HANDOFF_DIR)/dpd_tile.gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@
$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_CHAINS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Netlists and abstract
$(HANDOFF_DIR)/dpd_tile.lef: $(HANDOFF_ODB) flow/handoff_views.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	ODB_FILE=$(HANDOFF_ODB) HANDOFF_WORK=$(HANDOFF_WORK) LEF_FILE=$@.new \
	  PHYSICAL_NETLIST=$(HANDOFF_DIR)/dpd_tile_physical.v LOGIC_NETLIST=$(HANDOFF_DIR)/dpd_tile.v \
	  $(call handoff_run,flow/handoff_views.tcl) > $(HANDOFF_WORK)/views.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }
	grep '^abstract:' $(HANDOFF_WORK)/views.log
	mv $@.new $@
$(HANDOFF_DIR)/dpd_tile.v $(HANDOFF_DIR)/dpd_tile_physical.v: $(HANDOFF_DIR)/dpd_tile.lef

# Parasitics
# One extraction serves the three corners, which the two links name.
$(HANDOFF_SPEF): $(HANDOFF_ODB) flow/handoff_extract.tcl flow/handoff_libraries.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	ODB_FILE=$(HANDOFF_ODB) SPEF_FILE=$@.new $(call handoff_run,flow/handoff_extract.tcl) \
	  > $(HANDOFF_WORK)/extract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/extract.log; exit 1; }
	mv $@.new $@
$(HANDOFF_DIR)/dpd_tile_TT.spef $(HANDOFF_DIR)/dpd_tile_FF.spef: $(HANDOFF_SPEF)
	ln -f $< $@

# Mean clock arrivals at the port registers, from the committed constraints
.SECONDARY: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/arrival_$(case).txt)
$(HANDOFF_WORK)/arrival_%.txt: $(HANDOFF_SPEF) $(wildcard constraints/*.sdc) flow/handoff_arrivals.tcl flow/handoff_libraries.tcl
	$(call handoff_session,$*) MODE_SDC=$(CURDIR)/constraints/$(call handoff_mode,$*).sdc ARRIVAL_FILE=$@.new \
	  $(call handoff_run,flow/handoff_arrivals.tcl) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.new $@

# Stand-alone constraints
$(HANDOFF_DIR)/dpd_tile_%.sdc: $(HANDOFF_WORK)/arrival_%.txt $(HANDOFF_DIR)/dpd_tile.v scripts/handoff_sdc.tcl $(wildcard constraints/*.sdc)
	tclsh scripts/handoff_sdc.tcl $(call handoff_mode,$*) $(call handoff_corner,$*) $< $(HANDOFF_DIR)/dpd_tile.v $@.new
	mv $@.new $@

# Timing models, a session each
$(HANDOFF_DIR)/dpd_tile_%.lib: $(HANDOFF_DIR)/dpd_tile_%.sdc $(HANDOFF_SPEF) flow/handoff_model.tcl flow/handoff_libraries.tcl \
  tools/handoff_output_hook.tcl
	$(call handoff_session,$*) HANDOFF_SDC=$< LIBERTY_FILE=$@.new HANDOFF_OUTPUT_HOOK=$(CURDIR)/tools/handoff_output_hook.tcl \
	  $(call handoff_run,flow/handoff_model.tcl) > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1; }
	grep -h '^worst slack' $(HANDOFF_WORK)/model_$*.log | sed 's/^/$*: /'
	mv $@.new $@

# LEF read back
handoff-lef-check: $(HANDOFF_DIR)/dpd_tile.lef
	LEF_FILE=$< BANDS_DEF=$(HANDOFF_BANDS_DEF) openroad -no_init -no_splash -exit flow/handoff_lef_check.tcl \
	  > $(HANDOFF_WORK)/lef_check.log 2>&1 || { grep '^lef check\|^Error' $(HANDOFF_WORK)/lef_check.log; exit 1; }
	grep '^lef check' $(HANDOFF_WORK)/lef_check.log

# The check must stop on an abstract that covers a band.
handoff-lef-check-bad: $(HANDOFF_DIR)/dpd_tile.lef
	mkdir -p $(HANDOFF_WORK)/bad
	python3 tests/cases/lef_band_covered.py $< $(HANDOFF_WORK)/bad/dpd_tile.lef
	if LEF_FILE=$(HANDOFF_WORK)/bad/dpd_tile.lef BANDS_DEF=$(HANDOFF_BANDS_DEF) \
	  openroad -no_init -no_splash -exit flow/handoff_lef_check.tcl > $(HANDOFF_WORK)/bad/lef_check.log 2>&1; then \
	  echo "lef check passed an abstract that covers a band"; exit 1; fi
	grep '^lef check: M7 obstruction .* covers the band 19.824' $(HANDOFF_WORK)/bad/lef_check.log
	@echo "lef check stops on the covered band, as it must"

# Views for the repository
handoff-views: $(HANDOFF_VIEWS)
	mkdir -p views
	cp $(HANDOFF_VIEWS) views/

# Context check
# The tile's own port slacks, with the hand-off SDC and its drivers
$(HANDOFF_WORK)/tile_%.rpt: $(HANDOFF_DIR)/dpd_tile_%.sdc $(HANDOFF_SPEF) flow/handoff_ports.tcl flow/handoff_groups.tcl
	$(call handoff_session,$*) HANDOFF_SDC=$< PORT_REPORT=$@.new \
	  $(call handoff_run,flow/handoff_ports.tcl) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.new $@

# The same ports at the context top, through the LEF and the model
$(HANDOFF_WORK)/context_%.rpt: $(HANDOFF_DIR)/dpd_tile_%.lib $(HANDOFF_DIR)/dpd_tile.lef tests/context/context.tcl \
  tests/context/dpd_context.v flow/handoff_groups.tcl
	HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  LEF_FILE=$(HANDOFF_DIR)/dpd_tile.lef LIBERTY_FILE=$< HANDOFF_SDC=$(HANDOFF_DIR)/dpd_tile_$*.sdc PORT_REPORT=$@.new \
	  $(call handoff_run,tests/context/context.tcl) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.new $@

HANDOFF_PORT_REPORTS := $(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/tile_$(case).rpt $(HANDOFF_WORK)/context_$(case).rpt)

context-check: $(HANDOFF_PORT_REPORTS) scripts/context_check.py
	python3 scripts/context_check.py $(HANDOFF_WORK) $(if $(HANDOFF_SIGNOFF_TIMING),--signoff $(HANDOFF_SIGNOFF_TIMING))

# A model without the setup arc of tx_i[0] must fail the check on that port.
context-check-bad: $(HANDOFF_PORT_REPORTS) scripts/context_check.py tests/cases/model_drop_arc.py
	mkdir -p $(HANDOFF_WORK)/bad
	cp $(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/context_$(case).rpt) $(HANDOFF_WORK)/bad/
	python3 tests/cases/model_drop_arc.py $(HANDOFF_DIR)/dpd_tile_wideband_SS.lib $(HANDOFF_WORK)/bad/dpd_tile_wideband_SS.lib
	HANDOFF_MODE=wideband HANDOFF_CORNER=SS LEF_FILE=$(HANDOFF_DIR)/dpd_tile.lef \
	  LIBERTY_FILE=$(HANDOFF_WORK)/bad/dpd_tile_wideband_SS.lib HANDOFF_SDC=$(HANDOFF_DIR)/dpd_tile_wideband_SS.sdc \
	  PORT_REPORT=$(HANDOFF_WORK)/bad/context_wideband_SS.rpt \
	  $(call handoff_run,tests/context/context.tcl) > $(HANDOFF_WORK)/bad/context.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/bad/context.log; exit 1; }
	if python3 scripts/context_check.py $(HANDOFF_WORK) --model-reports $(HANDOFF_WORK)/bad \
	  > $(HANDOFF_WORK)/bad/context_check.log; then \
	  echo "context check passed a model without an arc"; exit 1; fi
	grep '^FAIL wideband SS tx_i\[0\] setup: no path in the model' $(HANDOFF_WORK)/bad/context_check.log
	@echo "context check stops on the missing arc, as it must"
