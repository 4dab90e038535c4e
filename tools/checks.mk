# Synthesis and simulation commands of the clock switch and reset checks

CHECKS_DIR ?= build/checks
CHECK_SEED ?= 1
CHECK_THREADS ?= 4
CHECK_SIM_ARGS ?=

ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

CHECK_SS_LIBS = \
  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz

CHECK_CELL_MODELS = \
  $(ASAP7_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(ASAP7_CELL_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  $(ASAP7_CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(ASAP7_CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(ASAP7_CELL_MODELS)/asap7sc7p5t_OA_RVT_TT_201020.v

CLOCK_MUX_SUPPORT = rtl/clock_gate.sv rtl/sync_2ff.sv

# Mux netlists
# The instantiated clock gates and join cells are kept as written, and every
# register is kept so that the netlist has the flops of the RTL.
CLOCK_SWITCH_NETLIST = $(CHECKS_DIR)/clock_switch/core_clock_mux.v
CLOCK_SWITCH_BAD_NETLIST = $(CHECKS_DIR)/clock_switch_bad/core_clock_mux.v

CHECK_SYNTH = mkdir -p $(@D) && \
  gatesyn --top core_clock_mux $(addprefix --lib ,$(CHECK_SS_LIBS)) \
  --keep-cells --same-polarity --registers keep --threads $(CHECK_THREADS) \
  --stat $(@D)/cells.txt -o $@ $^ > $(@D)/synthesis.log 2>&1 \
  || { tail -20 $(@D)/synthesis.log; rm -f $@; exit 1; }

$(CLOCK_SWITCH_NETLIST): rtl/core_clock_mux.sv $(CLOCK_MUX_SUPPORT)
	$(CHECK_SYNTH)

$(CLOCK_SWITCH_BAD_NETLIST): tests/cases/core_clock_mux_no_feedback.sv $(CLOCK_MUX_SUPPORT)
	$(CHECK_SYNTH)

# Netlist simulation of the switch
# The kit has cell models at TT only. With timing off they are purely
# functional, so they serve the SS netlist as well.
CLOCK_SWITCH_SIM = poppy sim tb/clock_switch_tb.sv $(CHECK_CELL_MODELS) \
  -nospecify --top clock_switch_tb --threads 1 --build-threads $(CHECK_THREADS) \
  --seed $(CHECK_SEED) +seed=$(CHECK_SEED) $(CHECK_SIM_ARGS)

# RTL simulation of the APB clock mux
# The mux is built from cells of the kit, so its RTL runs on their models.
APB_CLOCK_MUX_SUPPORT = rtl/clock_gate.sv rtl/sync_2ff.sv

TEST_MODE_SWITCH_SIM = poppy sim tb/test_mode_switch_tb.sv $(CHECK_CELL_MODELS) \
  -nospecify --top test_mode_switch_tb --threads 1 --build-threads $(CHECK_THREADS) \
  --seed $(CHECK_SEED) +seed=$(CHECK_SEED) $(CHECK_SIM_ARGS)

# RTL simulation of the tile from X
XCHECK_RTL = rtl/dpd_pkg.sv $(filter-out rtl/dpd_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard models/*.sv))
XCHECK_BAD_RTL = $(filter-out rtl/reset_sync.sv,$(XCHECK_RTL)) tests/cases/reset_sync_no_reset.sv
XCHECK_RESET_VALUES_BAD_RTL = $(filter-out rtl/core_regs.sv,$(XCHECK_RTL)) tests/cases/core_regs_loop_delay_reset.sv

XCHECK_SIM = poppy sim tb/xcheck_tb.sv \
  $(ASAP7_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(ASAP7_CELL_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  $(ASAP7_CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  -nospecify --top xcheck_tb --threads 1 --build-threads $(CHECK_THREADS) \
  --seed $(CHECK_SEED) +seed=$(CHECK_SEED) $(CHECK_SIM_ARGS)

# Targets

.PHONY: checks clock-switch clock-switch-bad clock-switch-reset-race clock-switch-scan-clk clock-switch-test-exit \
  clock-switch-test-exit-running clock-switch-test-entry-early test-mode-switch test-mode-switch-bad \
  test-mode-switch-entry-early xcheck xcheck-bad xcheck-reset-values-bad bench-mutants reset-paths reset-paths-bad

checks: clock-switch clock-switch-bad clock-switch-mutants clock-switch-reset-race clock-switch-scan-clk \
  clock-switch-test-exit clock-switch-test-exit-running clock-switch-test-entry-early test-mode-switch \
  test-mode-switch-bad test-mode-switch-entry-early test-mode-switch-mutants xcheck xcheck-bad xcheck-reset-values-bad \
  bench-mutants reset-paths reset-paths-bad

# Clock switch at random phase, netlist of the core clock mux
clock-switch: $(CLOCK_SWITCH_NETLIST)
	python3 scripts/clock_switch.py --log $(CHECKS_DIR)/clock_switch/simulation.log -- $(CLOCK_SWITCH_SIM) $<

# Must fail: the mux without its cross-coupled feedback
clock-switch-bad: $(CLOCK_SWITCH_BAD_NETLIST)
	python3 scripts/clock_switch.py --log $(CHECKS_DIR)/clock_switch_bad/simulation.log -- $(CLOCK_SWITCH_SIM) $<; \
	  test $$? -eq 1
	@echo "clock switch: the mux without feedback failed as it must"

# Must fail: patched muxes, surviving mutants of sign-off's mutant check,
# which the testbench's runs do not see. A mutant runs the random switches
# unless it names another run below.
CLOCK_SWITCH_MUTANTS = s2_6_open_n_sync s2_11_closed_n s3_8_reset_hold_w s4_8_closed_n_enable \
  s5_13_closed_n_meta s6_15_open_w_enable

# The clk_w leg runs on the faster clock and closes before the clk_n leg can
# open in every plain switch, so this mutant shows only when a reset cuts a
# switch to clk_n short. Its switches end sooner, so fewer resets land
# inside one, and the run leaves out that minimum to fail on faults alone.
CLOCK_SWITCH_MUTANT_CHECK_s6_15_open_w_enable = --min-switches 0 --min-resets 0 --min-resets-on-w 0
CLOCK_SWITCH_MUTANT_RUN_s6_15_open_w_enable = $(CLOCK_SWITCH_RACE_RUN)

define clock_switch_mutant
$(CHECKS_DIR)/clock_switch_$(1)/core_clock_mux.v: tests/cases/mutants/$(1).patch rtl/core_clock_mux.sv $(CLOCK_MUX_SUPPORT)
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp -r rtl $$(@D)/rtl
	patch -p1 -s -d $$(@D) < $$<
	gatesyn --top core_clock_mux $$(addprefix --lib ,$$(CHECK_SS_LIBS)) \
	  --keep-cells --same-polarity --registers keep --threads $$(CHECK_THREADS) \
	  --stat $$(@D)/cells.txt -o $$@ $$(@D)/rtl/core_clock_mux.sv $$(CLOCK_MUX_SUPPORT) > $$(@D)/synthesis.log 2>&1 \
	  || { tail -20 $$(@D)/synthesis.log; rm -f $$@; exit 1; }

.PHONY: clock-switch-mutant-$(1)
clock-switch-mutant-$(1): $(CHECKS_DIR)/clock_switch_$(1)/core_clock_mux.v
	python3 scripts/clock_switch.py --log $(CHECKS_DIR)/clock_switch_$(1)/simulation.log $$(CLOCK_SWITCH_MUTANT_CHECK_$(1)) \
	  -- $$(CLOCK_SWITCH_SIM) $$(CLOCK_SWITCH_MUTANT_RUN_$(1)) $$<; \
	  test $$$$? -eq 1
	@echo "clock switch: mutant $(1) failed as it must"
endef
$(foreach mutant,$(CLOCK_SWITCH_MUTANTS),$(eval $(call clock_switch_mutant,$(mutant))))

.PHONY: clock-switch-mutants
clock-switch-mutants: $(addprefix clock-switch-mutant-,$(CLOCK_SWITCH_MUTANTS))

# Resets that land inside a switch to clk_n
CLOCK_SWITCH_RACE_RUN = +switches=0 +aborted=250

clock-switch-reset-race: $(CLOCK_SWITCH_NETLIST)
	python3 scripts/clock_switch.py --log $(CHECKS_DIR)/clock_switch_race/simulation.log \
	  --min-switches 0 --min-resets 0 --min-resets-on-w 0 --min-aborted 150 -- $(CLOCK_SWITCH_SIM) $(CLOCK_SWITCH_RACE_RUN) $<

# scan_clk running from power-up with test_mode low
clock-switch-scan-clk: $(CLOCK_SWITCH_NETLIST)
	python3 scripts/clock_switch.py --log $(CHECKS_DIR)/clock_switch_scan_clk/simulation.log \
	  -- $(CLOCK_SWITCH_SIM) +scan_clk_running $<

# test_mode up and down under reset, leaving test mode with scan_clk held
# low from before the fall of test_mode until two clk_w cycles after it
CLOCK_SWITCH_EXITS = 150
CLOCK_SWITCH_EXIT_ARGS = --min-switches 0 --min-resets 0 --min-resets-on-w 0 --min-exits $(CLOCK_SWITCH_EXITS)

# About half the entries find scan_clk held low since the last exit or
# power-up. The must-fail runs leave out that minimum, so that they fail on
# faults alone.
clock-switch-test-exit: $(CLOCK_SWITCH_NETLIST)
	python3 scripts/clock_switch.py --log $(CHECKS_DIR)/clock_switch_test_exit/simulation.log $(CLOCK_SWITCH_EXIT_ARGS) \
	  --min-stale-entries 50 \
	  -- $(CLOCK_SWITCH_SIM) +switches=0 +exits=$(CLOCK_SWITCH_EXITS) $<

# Must fail: test_mode falls with scan_clk running
clock-switch-test-exit-running: $(CLOCK_SWITCH_NETLIST)
	python3 scripts/clock_switch.py --log $(CHECKS_DIR)/clock_switch_test_exit_running/simulation.log \
	  $(CLOCK_SWITCH_EXIT_ARGS) -- $(CLOCK_SWITCH_SIM) +switches=0 +exits=$(CLOCK_SWITCH_EXITS) \
	  +exit_scan_clk_running $<; \
	  test $$? -eq 1
	@echo "clock switch: leaving test mode with scan_clk running failed as it must"

# Must fail: scan_clk, held low since the last exit, rises within two clk_w
# cycles after test_mode rises
clock-switch-test-entry-early: $(CLOCK_SWITCH_NETLIST)
	python3 scripts/clock_switch.py --log $(CHECKS_DIR)/clock_switch_test_entry_early/simulation.log \
	  $(CLOCK_SWITCH_EXIT_ARGS) -- $(CLOCK_SWITCH_SIM) +switches=0 +exits=$(CLOCK_SWITCH_EXITS) \
	  +entry_scan_clk_early $<; \
	  test $$? -eq 1
	@echo "clock switch: starting scan_clk early after entering test mode failed as it must"

# test_mode up and down at random phase with pclk running, RTL of the APB
# clock mux. About half the entries find scan_clk held low since the last
# exit or power-up. The must-fail runs leave out that minimum, so that they
# fail on faults alone.
test-mode-switch:
	python3 scripts/test_mode_switch.py --log $(CHECKS_DIR)/test_mode_switch/simulation.log --min-stale-entries 50 \
	  -- $(TEST_MODE_SWITCH_SIM) rtl/apb_clock_mux.sv $(APB_CLOCK_MUX_SUPPORT)

# Must fail: scan_clk, held low since the last exit, rises within one pclk
# cycle after test_mode rises
test-mode-switch-entry-early:
	python3 scripts/test_mode_switch.py --log $(CHECKS_DIR)/test_mode_switch_entry_early/simulation.log \
	  -- $(TEST_MODE_SWITCH_SIM) +entry_scan_clk_early rtl/apb_clock_mux.sv $(APB_CLOCK_MUX_SUPPORT); \
	  test $$? -eq 1
	@echo "test_mode switch: starting scan_clk early after entering test mode failed as it must"

# Must fail: legs that are plain AND gates on test_mode
test-mode-switch-bad:
	python3 scripts/test_mode_switch.py --log $(CHECKS_DIR)/test_mode_switch_bad/simulation.log \
	  -- $(TEST_MODE_SWITCH_SIM) tests/cases/apb_clock_mux_plain.sv; \
	  test $$? -eq 1
	@echo "test_mode switch: the mux without clock gates failed as it must"

# Must fail: patched muxes, surviving mutants of sign-off's mutant check,
# whose change shows only when test_mode moves with the clocks running
TEST_MODE_SWITCH_MUTANTS = s4_19_enable_s_direct s5_90_test_mode_p s7_104_enable_p

define test_mode_switch_mutant
.PHONY: test-mode-switch-mutant-$(1)
test-mode-switch-mutant-$(1):
	rm -rf $(CHECKS_DIR)/test_mode_switch_$(1) && mkdir -p $(CHECKS_DIR)/test_mode_switch_$(1)
	cp -r rtl $(CHECKS_DIR)/test_mode_switch_$(1)/rtl
	patch -p1 -s -d $(CHECKS_DIR)/test_mode_switch_$(1) < tests/cases/mutants/$(1).patch
	python3 scripts/test_mode_switch.py --log $(CHECKS_DIR)/test_mode_switch_$(1)/simulation.log \
	  -- $$(TEST_MODE_SWITCH_SIM) $(CHECKS_DIR)/test_mode_switch_$(1)/rtl/apb_clock_mux.sv $$(APB_CLOCK_MUX_SUPPORT); \
	  test $$$$? -eq 1
	@echo "test_mode switch: mutant $(1) failed as it must"
endef
$(foreach mutant,$(TEST_MODE_SWITCH_MUTANTS),$(eval $(call test_mode_switch_mutant,$(mutant))))

.PHONY: test-mode-switch-mutants
test-mode-switch-mutants: $(addprefix test-mode-switch-mutant-,$(TEST_MODE_SWITCH_MUTANTS))

# Four-state reset of the whole tile
xcheck:
	python3 scripts/xcheck.py --log $(CHECKS_DIR)/xcheck/simulation.log -- $(XCHECK_SIM) $(XCHECK_RTL)

# Must fail: reset synchronizer without its asynchronous clear
xcheck-bad:
	python3 scripts/xcheck.py --log $(CHECKS_DIR)/xcheck_bad/simulation.log -- $(XCHECK_SIM) $(XCHECK_BAD_RTL); \
	  test $$? -eq 1
	@echo "four-state reset check: the broken reset synchronizer failed as it must"

# Must fail on LOOP_DELAY, which resets to 16 instead of 0
XCHECK_RESET_VALUES_BAD_DIR = $(CHECKS_DIR)/xcheck_reset_values_bad

xcheck-reset-values-bad:
	mkdir -p $(XCHECK_RESET_VALUES_BAD_DIR)
	python3 scripts/xcheck.py --log $(XCHECK_RESET_VALUES_BAD_DIR)/simulation.log \
	  -- $(XCHECK_SIM) $(XCHECK_RESET_VALUES_BAD_RTL) > $(XCHECK_RESET_VALUES_BAD_DIR)/judge.txt; \
	  status=$$?; cat $(XCHECK_RESET_VALUES_BAD_DIR)/judge.txt; test $$status -eq 1
	grep -q '0x010c LOOP_DELAY.delay read 0x010, expected 0x000$$' $(XCHECK_RESET_VALUES_BAD_DIR)/judge.txt
	@echo "four-state reset check: LOOP_DELAY out of reset at 16 failed as it must"

# Must fail: testbench runs on patched RTL, surviving mutants of sign-off's
# mutant check drawn with other seeds, each in the run whose test kills it
BENCH_MUTANTS_DIR = $(CHECKS_DIR)/bench_mutants
BENCH_MUTANTS = 103_raw_core_reset s1_98_status_psel s1_25_writeback_busy s3_0_capture_write_reset s3_98_seen_low_inverted \
  s5_108_writeback_tail s5_29_writeback_pipe_reset s7_107_writeback_active_reset \
  s7_109_gain_window_active s6_102_unmapped_window s6_108_raise_timed_out s7_23_pack_partial_write
BENCH_MUTANT_RUN_103_raw_core_reset = timeout
BENCH_MUTANT_SAYS_103_raw_core_reset = read of 0004 gave 00000006, expected 00000001
BENCH_MUTANT_RUN_s1_98_status_psel = timeout
BENCH_MUTANT_SAYS_s1_98_status_psel = apb_prdata is 00000006 outside the last cycle of a read
BENCH_MUTANT_RUN_s1_25_writeback_busy = accumulate
BENCH_MUTANT_SAYS_s1_25_writeback_busy = last Gram word read
BENCH_MUTANT_RUN_s3_0_capture_write_reset = resets
BENCH_MUTANT_SAYS_s3_0_capture_write_reset = read of 4880 gave
BENCH_MUTANT_RUN_s3_98_seen_low_inverted = late_ack
BENCH_MUTANT_SAYS_s3_98_seen_low_inverted = reset write 17.0
BENCH_MUTANT_RUN_s5_108_writeback_tail = accumulate
BENCH_MUTANT_SAYS_s5_108_writeback_tail = TRAIN_CYCLES 28710, expected 28711 at 6 lanes
BENCH_MUTANT_RUN_s5_29_writeback_pipe_reset = scan_mode
BENCH_MUTANT_SAYS_s5_29_writeback_pipe_reset = Gram word 2 slice 0 read
BENCH_MUTANT_RUN_s7_107_writeback_active_reset = scan_mode
BENCH_MUTANT_SAYS_s7_107_writeback_active_reset = Gram word 3 slice 0 read
BENCH_MUTANT_RUN_s7_109_gain_window_active = sweep
BENCH_MUTANT_SAYS_s7_109_gain_window_active = output fa67 0932 for input f6df 0ead
BENCH_MUTANT_RUN_s6_102_unmapped_window = sweep
BENCH_MUTANT_SAYS_s6_102_unmapped_window = write of 0200 took 4 wait states, not 0
BENCH_MUTANT_RUN_s6_108_raise_timed_out = late_ack
BENCH_MUTANT_SAYS_s6_108_raise_timed_out = idle point 61: A read again 15550aaa
BENCH_MUTANT_RUN_s7_23_pack_partial_write = resets
BENCH_MUTANT_SAYS_s7_23_pack_partial_write = read of 4040 gave

BENCH_MUTANT_SIM = poppy sim --top dpd_tile_tb -nospecify --threads 2 --build-threads $(CHECK_THREADS) \
  --seed 1 --two-state=random:1 --two-state-module dpd_tile $(CHECK_CELL_MODELS) $(CURDIR)/tb/dpd_tile_tb.sv

define bench_mutant
.PHONY: bench-mutant-$(1)
bench-mutant-$(1):
	rm -rf $(BENCH_MUTANTS_DIR)/$(1) && mkdir -p $(BENCH_MUTANTS_DIR)/$(1)
	cp -r rtl $(BENCH_MUTANTS_DIR)/$(1)/rtl
	patch -p1 -s -d $(BENCH_MUTANTS_DIR)/$(1) < tests/cases/mutants/$(1).patch
	$$(BENCH_MUTANT_SIM) $$(patsubst rtl/%,$(BENCH_MUTANTS_DIR)/$(1)/rtl/%,$$(XCHECK_RTL)) \
	  +test=$(BENCH_MUTANT_RUN_$(1)) +period_ns=0.714 > $(BENCH_MUTANTS_DIR)/$(1)/simulation.log 2>&1; \
	  grep -m3 'BENCH' $(BENCH_MUTANTS_DIR)/$(1)/simulation.log
	@grep -q 'BENCH FAIL $(BENCH_MUTANT_SAYS_$(1))' $(BENCH_MUTANTS_DIR)/$(1)/simulation.log \
	  || { echo "bench: mutant $(1) was not killed in test=$(BENCH_MUTANT_RUN_$(1))" >&2; exit 1; }
	@echo "bench: mutant $(1) failed test=$(BENCH_MUTANT_RUN_$(1)), as it must"
endef
$(foreach mutant,$(BENCH_MUTANTS),$(eval $(call bench_mutant,$(mutant))))

.PHONY: bench-mutants
bench-mutants: $(addprefix bench-mutant-,$(BENCH_MUTANTS))

# Raw reset paths of the tile netlist, in a router session at SS
RESET_PATHS_NETLIST ?= $(BUILD)/synth.v
RESET_PATHS_DIR = $(CHECKS_DIR)/reset_paths
RESET_PATHS_BAD_DIR = $(CHECKS_DIR)/reset_paths_bad

# $(1) netlist, $(2) log
reset_paths_run = RESET_PATHS_NETLIST=$(1) $(ROUTER_EXE) -no_init -no_splash -threads $(CHECK_THREADS) \
  -exit scripts/reset_paths.tcl > $(2) 2>&1

# A failing run lists over a thousand endpoints, so the terminal gets the
# first ten of them and the log keeps the rest.
# $(1) log
reset_paths_show = awk '/^reset_paths: outside / && ++outside > 10 { next } /^reset_paths/ { print } \
  END { if (outside > 10) printf "reset_paths: %d more endpoints outside in %s\n", outside - 10, FILENAME }' $(1)

reset-paths: $(RESET_PATHS_NETLIST)
	@mkdir -p $(RESET_PATHS_DIR)
	@$(call reset_paths_run,$(abspath $<),$(RESET_PATHS_DIR)/reset_paths.log); status=$$?; \
	  $(call reset_paths_show,$(RESET_PATHS_DIR)/reset_paths.log); \
	  test $$status -eq 0 && grep -q '^reset_paths PASS$$' $(RESET_PATHS_DIR)/reset_paths.log

# Must fail: the tile with the synchronizer that asserts its reset
# without a clock, synthesized as in the build from a copy of the RTL
$(RESET_PATHS_BAD_DIR)/synth.v: tests/cases/reset_sync_async_assert.sv $(wildcard rtl/*.sv constraints/*.sdc) \
  tools/synth.tcl tools/tools.mk
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	cp rtl/*.sv $(@D)/rtl/
	cp $< $(@D)/rtl/reset_sync.sv
	RTL_DIR=$(abspath $(@D)/rtl) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  $(SYNTH_EXE) $(CURDIR)/tools/synth.tcl $(abspath $@) $(SYNTH_SDC) '$(SYNTH_SDC_DIR)' $(CHECK_THREADS) \
	  > $(@D)/synthesis.log 2>&1 || { tail -20 $(@D)/synthesis.log; rm -f $@; exit 1; }

reset-paths-bad: $(RESET_PATHS_BAD_DIR)/synth.v
	@$(call reset_paths_run,$(abspath $<),$(RESET_PATHS_BAD_DIR)/reset_paths.log); status=$$?; \
	  $(call reset_paths_show,$(RESET_PATHS_BAD_DIR)/reset_paths.log); \
	  test $$status -eq 1
	@grep -q -E '^reset_paths: [0-9]+ endpoints, [0-9]+ at synchronizer first stages, [0-9]+ in the APB slave from presetn, [1-9][0-9]* outside them' \
	  $(RESET_PATHS_BAD_DIR)/reset_paths.log
	@grep -q -E '^reset_paths: outside u_core_rst_sync\.meta_q\S*/RESETN \(from rst_n; recovery' \
	  $(RESET_PATHS_BAD_DIR)/reset_paths.log
	@echo "reset paths: the synchronizer with asynchronous assertion failed as it must"
