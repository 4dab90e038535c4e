# Timed clock switch check on the laid-out core clock mux: router, simulator

CLOCK_TIMED_DB ?= $(CURDIR)/build/dpd_tile/final.odb
CLOCK_TIMED_NETLIST ?= $(CURDIR)/build/dpd_tile/final.v
CLOCK_TIMED_SPEF ?= $(CURDIR)/build/dpd_tile/final.spef
CLOCK_TIMED_BUILD ?= $(CURDIR)/build/clock_timed
CLOCK_TIMED_MODE ?= wideband
CLOCK_TIMED_SEED ?= 1
# Leaf of the core tree: the latest register behind this clock gate, or
# the latest register of the whole tree when empty
CLOCK_TIMED_LEAF_GATE ?=
CLOCK_TIMED_THREADS ?= 4
CLOCK_TIMED_CORNERS := slow fast

CLOCK_TIMED_CUT := $(CLOCK_TIMED_BUILD)/cut
CLOCK_TIMED_BAD := $(CLOCK_TIMED_BUILD)/no_feedback
CLOCK_TIMED_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Inputs
# The layout can be given on the command line, so the steps below follow
# the sums of its files and not their dates.
$(CLOCK_TIMED_BUILD)/inputs.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(CLOCK_TIMED_DB) $(CLOCK_TIMED_SPEF) && echo '$(CLOCK_TIMED_MODE)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CLOCK_TIMED_BUILD)/leaf.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(CLOCK_TIMED_LEAF_GATE)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CLOCK_TIMED_BUILD)/netlist.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(CLOCK_TIMED_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SDF of the whole layout, one router session for each corner
$(CLOCK_TIMED_BUILD)/layout_%.sdf.gz: $(CLOCK_TIMED_BUILD)/inputs.sum scripts/clock_switch_sdf.tcl flow/libraries.tcl
	TIMING_CORNER=$* FLOW_DIR=$(CURDIR)/flow ODB_FILE=$(CLOCK_TIMED_DB) SPEF_FILE=$(CLOCK_TIMED_SPEF) \
	  MODE_SDC=$(CURDIR)/constraints/$(CLOCK_TIMED_MODE).sdc SDF_FILE=$(@:.sdf.gz=.new.sdf.gz) \
	  $(ROUTER_EXE) -no_init -no_splash -threads $(CLOCK_TIMED_THREADS) -exit scripts/clock_switch_sdf.tcl \
	  > $(CLOCK_TIMED_BUILD)/layout_$*.log 2>&1 || { tail -20 $(CLOCK_TIMED_BUILD)/layout_$*.log; exit 1; }
	grep -q '^clock_switch_sdf: $* written' $(CLOCK_TIMED_BUILD)/layout_$*.log
	mv $(@:.sdf.gz=.new.sdf.gz) $@

# Cut of the mux, its legs and one tree path, with its cell models and SDF
$(CLOCK_TIMED_CUT)/cut.json: $(CLOCK_TIMED_BUILD)/netlist.sum $(CLOCK_TIMED_BUILD)/layout_slow.sdf.gz \
  $(CLOCK_TIMED_BUILD)/layout_fast.sdf.gz scripts/clock_switch_cut.py $(CLOCK_TIMED_BUILD)/leaf.txt
	rm -rf $(CLOCK_TIMED_CUT)
	python3 scripts/clock_switch_cut.py --netlist $(CLOCK_TIMED_NETLIST) $(if $(CLOCK_TIMED_LEAF_GATE),--leaf-gate $(CLOCK_TIMED_LEAF_GATE)) \
	  $(foreach corner,$(CLOCK_TIMED_CORNERS),--sdf $(corner) $(CLOCK_TIMED_BUILD)/layout_$(corner).sdf.gz) \
	  --models $(CLOCK_TIMED_CELL_MODELS) --out $(CLOCK_TIMED_CUT) > $(CLOCK_TIMED_BUILD)/cut.log \
	  || { cat $(CLOCK_TIMED_BUILD)/cut.log; rm -f $@; exit 1; }
	head -2 $(CLOCK_TIMED_BUILD)/cut.log

$(CLOCK_TIMED_BAD)/cut.json: $(CLOCK_TIMED_CUT)/cut.json tests/cases/clock_switch_cut_no_feedback.py
	rm -rf $(CLOCK_TIMED_BAD)
	python3 tests/cases/clock_switch_cut_no_feedback.py --cut $(CLOCK_TIMED_CUT) --out $(CLOCK_TIMED_BAD)

# Simulation of a cut at each corner
# Typical SDF values are the layout's delays without the derates of the
# mode, which scale rises and falls alike. Timing checks only report, so
# the synchronizers' first stages take their asynchronous inputs without X.
# $(1) cut folder, $(2) results folder
clock_timed_sim = poppy sim $(CURDIR)/tb/clock_switch_timed_tb.sv $(1)/cut.v $(1)/cells.v -I $(1) \
  --top clock_switch_timed_tb -sdf typ:clock_switch_timed_tb.dut=$(1)/cut_{corner}.sdf \
  -tchk_report $(2)/timing_checks_{corner}.tsv --threads 1 --build-threads $(CLOCK_TIMED_THREADS) \
  --seed $(CLOCK_TIMED_SEED) +seed=$(CLOCK_TIMED_SEED)

# Every cell, arc and wire of the SDF must find its place in the cut
# $(1) results folder
clock_timed_annotated = for corner in $(CLOCK_TIMED_CORNERS); do \
  grep -E '^\[sdf\] .*\(0 not found, 0 CELLTYPE mismatch\).*0 unresolved.*parse errors 0' \
    $(1)/simulation_$$corner.log > /dev/null \
  || { echo "$$corner: SDF not fully annotated:"; grep -h '^\[sdf\]' $(1)/simulation_$$corner.log; status=2; }; \
done

# $(1) cut folder, $(2) results folder, $(3) options of the judge
clock_timed_check = mkdir -p $(2) && python3 scripts/clock_switch_timed.py --cut $(1)/cut.json \
  --corners $(CLOCK_TIMED_CORNERS) --log $(2)/simulation_{corner}.log \
  --violations $(2)/timing_checks_{corner}.tsv --ticks-per-ps 1000 $(3) -- $(call clock_timed_sim,$(1),$(2)) \
  | tee $(2)/check.txt; status=$${PIPESTATUS[0]}; \
  $(call clock_timed_annotated,$(2)); exit $$status

.PHONY: clock-switch-timed clock-switch-timed-switching clock-switch-timed-gated clock-switch-timed-bad

# Switch, phases and switch time of the laid-out mux
clock-switch-timed: SHELL := /bin/bash
clock-switch-timed: $(CLOCK_TIMED_CUT)/cut.json
	@$(call clock_timed_check,$(CLOCK_TIMED_CUT),$(CLOCK_TIMED_BUILD)/check,)

# The same run judged on the switches alone. The cells' own duty-cycle
# distortion is listed but does not fail it.
clock-switch-timed-switching: SHELL := /bin/bash
clock-switch-timed-switching: $(CLOCK_TIMED_CUT)/cut.json
	@$(call clock_timed_check,$(CLOCK_TIMED_CUT),$(CLOCK_TIMED_BUILD)/switching,--switching-only)

# The switches judged at a leaf behind the capture unit's clock gate, whose
# enable the cut holds high
clock-switch-timed-gated:
	$(MAKE) clock-switch-timed-switching CLOCK_TIMED_LEAF_GATE=u_cg_capture.u_icg \
	  CLOCK_TIMED_BUILD=$(CLOCK_TIMED_BUILD)_gated
	grep -H -E '^clock switch cut: .* leaf u_capture\.' $(CLOCK_TIMED_BUILD)_gated/cut.log

# Must fail: the laid-out mux without its feedback opens both legs
clock-switch-timed-bad: SHELL := /bin/bash
clock-switch-timed-bad: $(CLOCK_TIMED_BAD)/cut.json
	@( $(call clock_timed_check,$(CLOCK_TIMED_BAD),$(CLOCK_TIMED_BUILD)/bad,--switching-only) ) \
	  > $(CLOCK_TIMED_BUILD)/bad.txt; status=$$?; tail -4 $(CLOCK_TIMED_BUILD)/bad.txt; \
	  test $$status -eq 1 && grep -qE 'both legs open [1-9][0-9]* times' \
	  $(CLOCK_TIMED_BUILD)/bad/check.txt
	@echo "timed clock switch: the mux without feedback failed as it must"
