# dpd_tile build

THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := $(CURDIR)/build/dpd_tile
FLOW_WORK := $(CURDIR)/build/orfs
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/dpd_tile/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/dpd_tile/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/dpd_tile/base

# The flow configuration and the scan stitch write into this build folder
export TILE_BUILD = $(BUILD)
export SCAN_CHAIN_FILE = $(BUILD)/scan_chains.txt

# The platform sets its own list over the configuration, so the list goes
# on the flow's command line. DFFHQx4 and DFFLQx4 have no scan twin, and
# flops other than LVT are barred to keep the clock-to-output of the
# timing budget.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# Settings of routing and the final steps, which the ECO shares
include flow/route.mk

include tools/tools.mk
include $(filter-out tools/tools.mk,$(sort $(wildcard tools/*.mk)))
include tests/cases/mutants/miters.mk

.DEFAULT_GOAL := all
.PHONY: drc-draws all synth floorplan place cts route eco final layout-picture routed-picture early ci ci-flow flow-check signoff lanes-check clean power-intent-judge-bad FORCE
.DELETE_ON_ERROR:

all: place cts route final

# Input checksums
# A stage runs again when the sums of its inputs change, not their dates.
# $(1) stamp, $(2) files, $(3) settings
define checksum
	@mkdir -p $(BUILD)
	@{ sha256sum $(2) && echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Stage time
# $(1) stage, $(2) commands
timed = start=$$(date +%s) && $(2) && echo "$(1) $$(( $$(date +%s) - start )) s" > $(BUILD)/$(1).time

# Stage timing by mode and corner
# Each report comes from a session of its own with one corner loaded, as in
# sign-off, because several corners in one session mix their clock latencies.
MODES := wideband narrowband shift
TIMING_CORNERS := slow fast
stage_reports = $(foreach mode,$(MODES),$(foreach corner,$(TIMING_CORNERS),$(BUILD)/$(1)_$(mode)_$(corner).rpt))

# $(1) stage, $(2) database, $(3) parasitics of a routed stage
define stage_timing
$(BUILD)/.$(1)_timing.sum: FORCE $(2) $(3)
	$$(call checksum,$$@,$(2) $(3) $(wildcard constraints/*.sdc) flow/stage_timing.tcl flow/libraries.tcl tools/tools.mk,$(THREADS))

$(BUILD)/$(1)_%.rpt: $(BUILD)/.$(1)_timing.sum
	STAGE=$(1) ODB_FILE=$(2) SPEF_FILE=$(3) MODE=$$(word 1,$$(subst _, ,$$*)) \
	  MODE_SDC=$(CURDIR)/constraints/$$(word 1,$$(subst _, ,$$*)).sdc TIMING_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  $$(call router_run,flow/stage_timing.tcl) > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	sed -n '/^timing $(1) /,$$$$p' $$@.log > $$@.new
	grep -q '^worst slack max -*[0-9]' $$@.new || { echo "no timed path in $$@.log" >&2; exit 1; }
	mv $$@.new $$@
	head -5 $$@
endef

# Synthesis
RTL := rtl/dpd_pkg.sv $(filter-out rtl/dpd_pkg.sv,$(sort $(wildcard rtl/*.sv)))

ifneq ($(wildcard constraints/wideband.sdc),)
SYNTH_SDC := $(CURDIR)/constraints/wideband.sdc
SYNTH_SDC_DIR := /opt/signoff
else
SYNTH_SDC := $(BUILD)/clock_only.sdc
SYNTH_SDC_DIR :=
endif

$(BUILD)/clock_only.sdc:
	@mkdir -p $(BUILD)
	echo 'create_clock -name clk_w -period 714 [get_ports clk_w]' > $@

$(BUILD)/.synth.sum: FORCE $(if $(SYNTH_SDC_DIR),,$(BUILD)/clock_only.sdc)
	$(call checksum,$@,$(RTL) $(if $(SYNTH_SDC_DIR),$(wildcard constraints/*.sdc),$(SYNTH_SDC)) tools/synth.tcl tools/tools.mk,$(DONT_USE_CELLS) $(THREADS))

# The flow gets the constraints through a one-line SDC, because the mode
# files find their parts next to themselves.
$(BUILD)/synth.v: $(BUILD)/.synth.sum
	$(call timed,synth,$(call synth_run,$@,$(SYNTH_SDC),$(SYNTH_SDC_DIR)) > $(BUILD)/synth.log 2>&1) \
	  || { tail -20 $(BUILD)/synth.log; exit 1; }
	echo 'source $(SYNTH_SDC)' > $(BUILD)/synth.sdc
	cat $(BUILD)/synth.summary

synth: $(BUILD)/synth.v

# Floorplan
FLOORPLAN_INPUTS := flow/config.mk $(wildcard flow/floorplan.mk flow/pre_floorplan.tcl \
  flow/macro_place.tcl flow/io_pins.tcl flow/pdn.tcl flow/m7_bands.tcl flow/scan_swap.tcl \
  flow/post_floorplan.tcl)

$(BUILD)/.floorplan.sum: FORCE $(BUILD)/synth.v
	$(call checksum,$@,$(BUILD)/synth.v $(wildcard constraints/*.sdc) $(FLOORPLAN_INPUTS) tools/tools.mk,$(DONT_USE_CELLS) $(THREADS))

$(BUILD)/floorplan.odb: $(BUILD)/.floorplan.sum
	rm -f $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/[2-6]_*
	mkdir -p $(FLOW_RESULTS)
	cp $(BUILD)/synth.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(BUILD)/synth.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(call timed,floorplan,$(call flow_run,floorplan))
	cp $(FLOW_RESULTS)/2_floorplan.odb $@
	$(call def_run,$@,$(BUILD)/floorplan.def)

floorplan: $(BUILD)/floorplan.odb

# Placement
PLACE_INPUTS := flow/config.mk $(wildcard flow/post_global_place.tcl flow/scan_stitch.tcl flow/pre_resize.tcl)

$(BUILD)/.place.sum: FORCE $(BUILD)/floorplan.odb
	$(call checksum,$@,$(BUILD)/floorplan.odb $(PLACE_INPUTS) tools/tools.mk,$(DONT_USE_CELLS) $(THREADS))

# Placement ends with a timing repair, whose database then stands in for the
# stock flow's placed one, so that the clock tree starts from it.
$(BUILD)/placed.odb: $(BUILD)/.place.sum
	rm -f $(FLOW_RESULTS)/[3-6]_*
	$(call timed,place,$(call flow_run,place))
	$(call timed,place_repair,$(call flow_run,do-3_6_place_repair_timing))
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	cp $(FLOW_RESULTS)/3_place.sdc $(BUILD)/placed.sdc
	cp $(FLOW_RESULTS)/3_place.odb $@
	$(call def_run,$@,$(BUILD)/placed.def)

place: $(BUILD)/placed.odb $(call stage_reports,placed)

$(eval $(call stage_timing,placed,$(BUILD)/placed.odb,))
$(eval $(call stage_timing,cts,$(BUILD)/cts.odb,))
$(eval $(call stage_timing,routed,$(BUILD)/routed.odb,$(BUILD)/routed.spef))
$(eval $(call stage_timing,final,$(BUILD)/final.odb,$(BUILD)/final.spef))

# Clock tree
# STOCK_TREE=1 builds the stock tree without the clock structure hooks, for
# a run while those do not match the netlist.
STOCK_TREE ?= 0
CTS_HOOKS := $(if $(filter 1,$(STOCK_TREE)),PRE_CTS_TCL= POST_CTS_TCL=$(CURDIR)/flow/post_cts_stock.tcl)
CTS_INPUTS := flow/config.mk $(wildcard flow/route.mk flow/pre_cts.tcl flow/scan_enable.tcl flow/port_buffers.tcl flow/clock_legs.tcl flow/clock_sinks.tcl \
  flow/post_cts.tcl flow/post_cts_stock.tcl tools/clock.mk)

$(BUILD)/.cts.sum: FORCE $(BUILD)/placed.odb
	$(call checksum,$@,$(BUILD)/placed.odb $(BUILD)/placed.sdc $(CTS_INPUTS) tools/tools.mk,$(DONT_USE_CELLS) $(THREADS) $(STOCK_TREE))

$(BUILD)/cts.odb: $(BUILD)/.cts.sum
	rm -f $(FLOW_RESULTS)/[4-6]_*
	cp $(BUILD)/placed.odb $(FLOW_RESULTS)/3_place.odb
	cp $(BUILD)/placed.sdc $(FLOW_RESULTS)/3_place.sdc
	$(call timed,cts,$(call flow_run,do-cts $(CTS_HOOKS)))
	cp $(FLOW_RESULTS)/4_cts.sdc $(BUILD)/cts.sdc
	cp $(FLOW_RESULTS)/4_cts.odb $@
	$(call def_run,$@,$(BUILD)/cts.def)

cts: $(BUILD)/cts.odb $(call stage_reports,cts)

# Routing
# Detailed routing starts only from a global route without overflow, which
# the stock step makes sure of, and with setup at the slow corner no worse
# than GRT_SETUP_FLOOR ps (5% of the clk_w period), because a larger miss
# would be left to an ECO round on the routed database.
GRT_SETUP_FLOOR ?= -36
ROUTE_INPUTS := flow/config.mk flow/extract.tcl $(wildcard flow/route.mk flow/pre_global_route.tcl \
  flow/post_global_route.tcl flow/post_fillcell.tcl)

$(BUILD)/.route.sum: FORCE $(BUILD)/cts.odb
	$(call checksum,$@,$(BUILD)/cts.odb $(BUILD)/cts.sdc $(ROUTE_INPUTS) tools/tools.mk,$(DONT_USE_CELLS) $(THREADS) $(GRT_SETUP_FLOOR))

$(BUILD)/routed.odb: $(BUILD)/.route.sum
	rm -f $(FLOW_RESULTS)/[5-6]_*
	cp $(BUILD)/cts.odb $(FLOW_RESULTS)/4_cts.odb
	cp $(BUILD)/cts.sdc $(FLOW_RESULTS)/4_cts.sdc
	$(call timed,global_route,$(call flow_run,do-5_1_grt))
	STAGE=grt ODB_FILE=$(FLOW_RESULTS)/5_1_grt.odb MODE=wideband MODE_SDC=$(CURDIR)/constraints/wideband.sdc \
	  TIMING_CORNER=slow $(call router_run,flow/stage_timing.tcl) > $(BUILD)/grt_wideband_slow.rpt 2>&1 \
	  || { tail -20 $(BUILD)/grt_wideband_slow.rpt; exit 1; }
	awk -v floor=$(GRT_SETUP_FLOOR) '/^worst slack max/ { found = 1; print; if ($$4 < floor) bad = 1 } \
	  END { if (!found) print "no setup slack in the report"; exit !found || bad }' $(BUILD)/grt_wideband_slow.rpt \
	  || { echo "setup after global routing is below $(GRT_SETUP_FLOOR) ps, detailed routing not started" >&2; exit 1; }
	$(call timed,detail_route,$(call flow_run,do-5_2_route))
	cp $(FLOW_LOGS)/5_2_route.log $(BUILD)/detail_route.log
	cp $(FLOW_REPORTS)/5_route_drc.rpt $(BUILD)/route_drc.rpt
	$(call timed,fill,$(call flow_run,do-5_3_fillcell do-5_route do-5_route.sdc))
	cp $(FLOW_RESULTS)/5_route.sdc $(BUILD)/routed.sdc
	cp $(FLOW_RESULTS)/5_route.odb $@
	$(call def_run,$@,$(BUILD)/routed.def)
	$(call extract_run,$@,$(BUILD)/routed.spef)

$(BUILD)/routed.spef $(BUILD)/routed.def: $(BUILD)/routed.odb

route: $(BUILD)/routed.odb $(call stage_reports,routed)

# Timing ECO
ECO_INPUTS := flow/eco.tcl flow/libraries.tcl flow/post_fillcell.tcl flow/config.mk $(wildcard flow/route.mk constraints/*.sdc)

$(BUILD)/.eco.sum: FORCE $(BUILD)/routed.odb
	$(call checksum,$@,$(BUILD)/routed.odb $(BUILD)/routed.spef $(ECO_INPUTS) tools/tools.mk,$(THREADS))

$(BUILD)/eco.odb: $(BUILD)/.eco.sum
	$(call timed,eco,$(call eco_run,$(BUILD)/routed.odb,$(BUILD)/routed.spef,$@) > $(BUILD)/eco.log 2>&1) \
	  || { tail -20 $(BUILD)/eco.log; exit 1; }
	grep '^eco:' $(BUILD)/eco.log

eco: $(BUILD)/eco.odb

# Final report and GDS
# The ECO database stands in for the stock flow's routed one, so that its
# final steps read it.
FINAL_INPUTS := flow/config.mk $(wildcard flow/route.mk flow/pre_final_report.tcl)

$(BUILD)/.final.sum: FORCE $(BUILD)/eco.odb
	$(call checksum,$@,$(BUILD)/eco.odb $(BUILD)/routed.sdc $(FINAL_INPUTS) tools/tools.mk,$(THREADS))

$(BUILD)/final.odb: $(BUILD)/.final.sum
	rm -f $(FLOW_RESULTS)/6_*
	cp $(BUILD)/eco.odb $(FLOW_RESULTS)/5_route.odb
	cp $(BUILD)/routed.sdc $(FLOW_RESULTS)/5_route.sdc
	$(call timed,final_report,$(call flow_run,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))
	$(call timed,gds,$(call flow_run,do-gds))
	cp $(FLOW_RESULTS)/6_final.def $(BUILD)/final.def
	cp $(FLOW_RESULTS)/6_final.gds $(BUILD)/final.gds
	cp $(FLOW_RESULTS)/6_final.v $(BUILD)/final.v
	cp $(FLOW_RESULTS)/6_final.spef $(BUILD)/final.spef
	cp $(FLOW_RESULTS)/6_final.odb $@

$(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb

final: $(BUILD)/final.odb $(call stage_reports,final)

# Layout pictures
layout-picture: $(BUILD)/placed.odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/placed.def IMAGE_FILE=$(CURDIR)/runs/dpd_tile_placed.png \
	  openroad -no_init -no_splash -exit flow/layout_picture.tcl

routed-picture: $(BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/final.def IMAGE_FILE=$(CURDIR)/runs/dpd_tile_routed.png \
	  openroad -no_init -no_splash -exit flow/layout_picture.tcl

# Sign-off checks before routing
early: $(BUILD)/placed.odb
	signoff run signoff/dpd_tile.toml --early $(BUILD)/placed.def --out build/signoff/early

# Continuous integration
# The flow runs at full size through detailed routing. The placed design is
# held to the floorplan targets and the routed one to the conditions that
# no landing may break.
ci:
	bash scripts/ci.sh

ci-flow: final flow-check

# Floorplan and flow conditions on the built layout, without rebuilding it
flow-check:
	python3 scripts/check_floorplan.py $(BUILD)/placed.def
	python3 scripts/check_flow.py --def $(BUILD)/final.def --bands-def $(BUILD)/routed.def --chains $(BUILD)/scan_chains.txt --drc $(BUILD)/route_drc.rpt \
	  --route-log $(BUILD)/detail_route.log --timing $(call stage_reports,final) \
	  --pending signoff/pending --config signoff/dpd_tile.toml

# Lane count
# The RTL accepts 2, 3, 4 and 6 lanes. Elaboration must stop on 5 and pass
# on the others.
LANES_BUILD := $(CURDIR)/build/lanes
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

lanes-check:
	@for lanes in 2 3 4 5 6; do \
	  mkdir -p $(LANES_BUILD)/$$lanes; \
	  sed -E "s/(parameter int MAC_LANES = )[0-9]+;/\1$$lanes;/" rtl/dpd_pkg.sv > $(LANES_BUILD)/$$lanes/dpd_pkg.sv; \
	  verilator --lint-only -Wno-fatal -Werror-USERFATAL -Werror-USERERROR --top-module dpd_tile \
	    $(LANES_BUILD)/$$lanes/dpd_pkg.sv $(filter-out rtl/dpd_pkg.sv,$(RTL)) models/*.sv \
	    $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CELL_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	    $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	    > $(LANES_BUILD)/$$lanes/lint.log 2>&1; \
	  status=$$?; \
	  if [ $$lanes -eq 5 ]; then \
	    [ $$status -ne 0 ] && grep -q 'MAC_LANES must be' $(LANES_BUILD)/$$lanes/lint.log \
	      || { echo "lanes 5: elaboration did not stop"; exit 1; }; \
	    echo "lanes 5: elaboration stops as it must"; \
	  else \
	    [ $$status -eq 0 ] || { tail -5 $(LANES_BUILD)/$$lanes/lint.log; echo "lanes $$lanes: elaboration failed"; exit 1; }; \
	    echo "lanes $$lanes: elaborates"; \
	  fi; \
	done

# Whole sign-off
# The command judges the final layout in every mode and corner; the own
# checks then measure the targets that it does not. Every check runs even
# after a failure, and the target fails if any of them failed.
signoff: final handoff
	@status=0; \
	signoff run signoff/dpd_tile.toml || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) clock-switch-timed || status=1; \
	$(MAKE) clock-switch-timed-bad || status=1; \
	$(MAKE) clock-switch-timed-gated || status=1; \
	$(MAKE) scan_shift scan_shift_broken SCAN_DB=$(BUILD)/final.odb || status=1; \
	$(MAKE) clock-report CLOCK_DESIGN=$(BUILD)/final.odb CLOCK_SPEF=$(BUILD)/final.spef || status=1; \
	$(MAKE) clock-phases CLOCK_DESIGN=$(BUILD)/final.odb CLOCK_SPEF=$(BUILD)/final.spef || status=1; \
	$(MAKE) vt-share CLOCK_DEF=$(BUILD)/final.def || status=1; \
	$(MAKE) flow-check || status=1; \
	$(MAKE) context-check context-check-bad handoff-lef-check-bad || status=1; \
	$(MAKE) -k -j2 mutant-proofs mutant-proofs-bad || status=1; \
	$(MAKE) mutant-miters mutant-miters-bad || status=1; \
	$(MAKE) mutant-gate-probe mutant-gate-probe-bad || status=1; \
	$(MAKE) power-intent power-intent-mutants power-intent-bad power-intent-judge-bad || status=1; \
	exit $$status

# Sign-off's DRC on more windows
# The whole sign-off runs the deck on a fifth of the die's windows; each seed
# draws another fifth. Each run takes about 22 minutes on 4 cores, and two
# run at a time. The tally places every clip on the window grid.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10

drc-draws: final
	@status=0; \
	printf '%s\n' $(DRC_SEEDS) | xargs -P 2 -I SEED sh -c \
	  'signoff run signoff/dpd_tile.toml --only drc --seed SEED -j 4 --out build/signoff/drc-seedSEED \
	  > build/signoff/drc-seedSEED.log 2>&1' || status=1; \
	for seed in $(DRC_SEEDS); do grep -h '^SIGNOFF' build/signoff/drc-seed$$seed.log || status=1; \
	  grep -q '^PASS  drc' build/signoff/drc-seed$$seed.log || status=1; done; \
	$(PYTHON_EXE) scripts/drc_windows.py --csv build/drc_windows.csv build/signoff/dpd_tile \
	  $(addprefix build/signoff/drc-seed,$(DRC_SEEDS)) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD) $(FLOW_WORK)

# Integration tables from the final layout and its sign-off
# RUN and COMMIT name the run and the layout's commit in the tables.
integration-tables:
	python3 scripts/integration_tables.py --run $(RUN) --commit $(COMMIT)

integration-tables-bad:
	$(MAKE) -C tests/cases/integration_tables

# Must fail: the power intent judge on stored logs, one whose monitor saw no
# edge or read in any window (a dead signal) and one with a short summary
POWER_JUDGE_BAD = build/checks/power_intent_judge_bad

power-intent-judge-bad:
	mkdir -p $(POWER_JUDGE_BAD)
	python3 scripts/power_intent.py --log-dir $(POWER_JUDGE_BAD)/dead \
	  -- python3 tests/cases/power_intent/replay.py tests/cases/power_intent/dead_monitor.log \
	  > $(POWER_JUDGE_BAD)/dead.txt; test $$? -eq 1
	grep -q 'never moves' $(POWER_JUDGE_BAD)/dead.txt
	python3 scripts/power_intent.py --log-dir $(POWER_JUDGE_BAD)/short \
	  -- python3 tests/cases/power_intent/replay.py tests/cases/power_intent/short_summary.log \
	  > $(POWER_JUDGE_BAD)/short.txt; test $$? -eq 2
	grep -q 'summary line without the expected fields' $(POWER_JUDGE_BAD)/short.txt
	@echo "power intent judge: the dead monitor failed and the short summary gave no result, as they must"
