# Clock tree trial, insertion and skew report, SLVT share

ROUTER_EXE ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
CLOCK_THREADS ?= 4

CLOCK_BUILD := $(CURDIR)/build/clock
CLOCK_MODES := wideband narrowband

# Tree builder
# The router's tree builder spends skew on data paths unless -max_skew
# bounds it. It holds back about 48 ps for legalizing and routing, so any
# bound below that gives a fully balanced tree. With 20 ps, the rest of
# the 60 ps budget is left to the memory clock pins that are hung on after
# the tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20

.PHONY: clock-trial clock-report clock-phases vt-share clock-bad-inputs

# Trial of the clock tree stage
# The stock clock tree step runs with the flow's settings and hooks on a
# copy of the placed design, in a folder of its own.
CLOCK_PLACED ?= $(CURDIR)/build/dpd_tile/placed.odb
CLOCK_PLACED_SDC ?= $(CURDIR)/build/dpd_tile/synth.sdc
CLOCK_TRIAL := $(CLOCK_BUILD)/trial
CLOCK_TRIAL_RESULTS := $(CLOCK_TRIAL)/flow/results/asap7/dpd_tile/base

$(CLOCK_TRIAL)/4_1_cts.def: $(CLOCK_PLACED) flow/clock_legs.tcl flow/clock_sinks.tcl flow/post_cts.tcl flow/config.mk
	rm -rf $(CLOCK_TRIAL)
	mkdir -p $(CLOCK_TRIAL_RESULTS)
	cp $(CLOCK_PLACED) $(CLOCK_TRIAL_RESULTS)/3_place.odb
	cp $(CLOCK_PLACED_SDC) $(CLOCK_TRIAL_RESULTS)/3_place.sdc
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CLOCK_TRIAL)/flow OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(CLOCK_THREADS) \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' do-4_1_cts > $(CLOCK_TRIAL)/cts.log 2>&1 \
	  || { tail -20 $(CLOCK_TRIAL)/cts.log; exit 1; }
	grep -h -E '^clock_(legs|sinks):' $(CLOCK_TRIAL)/flow/logs/asap7/dpd_tile/base/4_1_cts.log
	printf 'read_db %s\nwrite_def %s\n' $(CLOCK_TRIAL_RESULTS)/4_1_cts.odb $@ > $(CLOCK_TRIAL)/write_def.tcl
	$(ROUTER_EXE) -no_init -no_splash -threads $(CLOCK_THREADS) -exit $(CLOCK_TRIAL)/write_def.tcl \
	  > $(CLOCK_TRIAL)/write_def.log 2>&1 || { tail -20 $(CLOCK_TRIAL)/write_def.log; exit 1; }

clock-trial: $(CLOCK_TRIAL)/4_1_cts.def

# Insertion and skew
# CLOCK_DESIGN is a DEF or a database of the router after the tree or
# routing, CLOCK_SPEF its extracted parasitics if there are any.
CLOCK_DESIGN ?= $(CLOCK_TRIAL_RESULTS)/4_1_cts.odb
CLOCK_SPEF ?=

clock-report:
	@mkdir -p $(CLOCK_BUILD)
	@status=0; for mode in $(CLOCK_MODES); do \
	  CLOCK_DESIGN=$(CLOCK_DESIGN) CLOCK_MODE=$$mode CLOCK_SPEF=$(CLOCK_SPEF) \
	    $(ROUTER_EXE) -no_init -no_splash -threads $(CLOCK_THREADS) -exit scripts/clock_report.tcl \
	    > $(CLOCK_BUILD)/clock_$$mode.log 2>&1 || status=1; \
	  grep -E '^(clock_report|[a-z]+ (insertion|skew)_ps)' $(CLOCK_BUILD)/clock_$$mode.log \
	    || { tail -5 $(CLOCK_BUILD)/clock_$$mode.log; status=1; }; \
	done; exit $$status

# Core clock phases at every sink
# One router session for each mode and corner, as in sign-off, because
# several corners in one session mix their clock latencies.
CLOCK_PHASE_MODES := wideband narrowband shift
CLOCK_PHASE_CORNERS := slow fast

clock-phases:
	@mkdir -p $(CLOCK_BUILD)
	@status=0; for mode in $(CLOCK_PHASE_MODES); do for corner in $(CLOCK_PHASE_CORNERS); do \
	  log=$(CLOCK_BUILD)/phases_$${mode}_$$corner.log; \
	  CLOCK_DESIGN=$(CLOCK_DESIGN) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SPEF=$(CLOCK_SPEF) \
	    $(ROUTER_EXE) -no_init -no_splash -threads $(CLOCK_THREADS) -exit scripts/clock_phases.tcl \
	    > $$log 2>&1 || status=1; \
	  grep -E '^(clock_phases: shortest|[a-z]+ [a-z]+ shortest_phase_ps)' $$log \
	    || { tail -5 $$log; status=1; }; \
	done; done; exit $$status

# SLVT share
CLOCK_DEF ?= $(CLOCK_TRIAL)/4_1_cts.def

vt-share:
	python3 scripts/vt_share.py $(CLOCK_DEF)

# Bad inputs
# Every check below must stop on its input. The tiny DEF has no clock mux,
# and the placed design has no tree yet.
clock-bad-inputs:
	@mkdir -p $(CLOCK_BUILD)/bad
	@! python3 scripts/vt_share.py tests/cases/vt_share_slvt_heavy.def
	@! python3 scripts/vt_share.py tests/cases/vt_share_truncated.def
	@! python3 scripts/vt_share.py $(CLOCK_BUILD)/bad/missing.def
	@! CLOCK_DESIGN=$(CURDIR)/tests/cases/clock_no_mux.def CLOCK_MODE=wideband \
	  $(ROUTER_EXE) -no_init -no_splash -threads $(CLOCK_THREADS) -exit scripts/clock_report.tcl \
	  > $(CLOCK_BUILD)/bad/no_mux.log 2>&1
	@grep -H 'clock_report: no core clock mux' $(CLOCK_BUILD)/bad/no_mux.log
	@! CLOCK_DESIGN=$(CURDIR)/tests/cases/clock_no_mux.def CLOCK_MODE=wideband CLOCK_CORNER=slow \
	  $(ROUTER_EXE) -no_init -no_splash -threads $(CLOCK_THREADS) -exit scripts/clock_phases.tcl \
	  > $(CLOCK_BUILD)/bad/phases_no_mux.log 2>&1
	@grep -H 'clock_phases: no core clock mux' $(CLOCK_BUILD)/bad/phases_no_mux.log
	@! CLOCK_DESIGN=$(CLOCK_PLACED) CLOCK_MODE=wideband \
	  $(ROUTER_EXE) -no_init -no_splash -threads $(CLOCK_THREADS) -exit scripts/clock_report.tcl \
	  > $(CLOCK_BUILD)/bad/no_tree.log 2>&1
	@grep -H 'clock_report: the core clock has no tree' $(CLOCK_BUILD)/bad/no_tree.log
	@RESULTS_DIR=$(CLOCK_BUILD)/bad \
	  $(ROUTER_EXE) -no_init -no_splash -threads $(CLOCK_THREADS) -exit tests/cases/clock_hooks_no_mux.tcl \
	  > $(CLOCK_BUILD)/bad/hooks.log 2>&1
	@grep -H -E '^clock_hooks_no_mux:' $(CLOCK_BUILD)/bad/hooks.log
	@echo "clock bad inputs: every case failed as it must"
