# Clock gate and memory read monitor beside the testbench, with poppy

# The tile starts from random two-state values, as in sign-off's netlist
# runs, because in four states the words of capture memories that no run
# wrote stay unknown through a zero weight.

POWER_DIR ?= build/checks/power_intent
POWER_SEED ?= 1
POWER_THREADS ?= 4
POWER_BENCH ?= $(CURDIR)/tb/dpd_tile_tb.sv

POWER_SIM = poppy sim --top dpd_tile_tb --top power_intent -nospecify \
  --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) --seed $(POWER_SEED) \
  --two-state=random:$(POWER_SEED) --two-state-module dpd_tile \
  $(CHECK_CELL_MODELS) $(POWER_BENCH) $(CURDIR)/tb/power_intent.sv

# RTL of a folder, package first
POWER_RTL = rtl/dpd_pkg.sv $(filter-out rtl/dpd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
power_rtl = $(patsubst rtl/%,$(1)/%,$(POWER_RTL)) $(sort $(wildcard models/*.sv))

.PHONY: power-intent power-intent-mutants power-intent-bad

power-intent:
	python3 scripts/power_intent.py --log-dir $(POWER_DIR)/rtl -- $(POWER_SIM) $(call power_rtl,rtl)

# Patched copies that must fail, each on its own kind of miss, in the
# workload run unless another run is named: sign-off's surviving mutants 12
# and 107, mutant 7 of its draw with --seed 2, mutants 13 and 106 with
# --seed 4, mutant 105 with --seed 5, mutant 19 with --seed 6, mutants 20,
# 90 and 96 with --seed 7, and planted faults. Mutant 14 with --seed 7 is
# mutant 13 with --seed 4 and mutant 4 with --seed 7 is mutant 107.
POWER_MUTANTS = 12_enable_mac 107_basis_read s2_7_capture_busy s4_13_mac_test_enable \
  s4_106_gain_enable s5_105_enable_seq s6_19_basis_test_enable s7_20_gain_enable \
  s7_90_capture_enable s7_96_gram_busy
POWER_BAD = capture_gate_open basis_gate_open gram_gate_open ref_always_read weight_always_read \
  gram_always_enabled gain_reset_read gain_staging_read scan_gates_closed

POWER_PATCH_12_enable_mac = tests/cases/mutants/12_enable_mac.patch
POWER_PATCH_107_basis_read = tests/cases/mutants/107_basis_read.patch
POWER_PATCH_s2_7_capture_busy = tests/cases/mutants/s2_7_capture_busy.patch
POWER_PATCH_s4_13_mac_test_enable = tests/cases/mutants/s4_13_mac_test_enable.patch
POWER_PATCH_s4_106_gain_enable = tests/cases/mutants/s4_106_gain_enable.patch
POWER_PATCH_s5_105_enable_seq = tests/cases/mutants/s5_105_enable_seq.patch
POWER_PATCH_s6_19_basis_test_enable = tests/cases/mutants/s6_19_basis_test_enable.patch
POWER_PATCH_s7_20_gain_enable = tests/cases/mutants/s7_20_gain_enable.patch
POWER_PATCH_s7_90_capture_enable = tests/cases/mutants/s7_90_capture_enable.patch
POWER_PATCH_s7_96_gram_busy = tests/cases/mutants/s7_96_gram_busy.patch
$(foreach bad,$(POWER_BAD),$(eval POWER_PATCH_$(bad) = tests/cases/power_intent/$(bad).patch))

POWER_MISS_12_enable_mac = mac clock edge
POWER_MISS_107_basis_read = basis memory
POWER_MISS_s2_7_capture_busy = capture clock edge
POWER_MISS_s4_13_mac_test_enable = mac clock edge
POWER_MISS_s4_106_gain_enable = gain memory
POWER_MISS_s5_105_enable_seq = seq clock edge
POWER_MISS_s6_19_basis_test_enable = basis clock scan edge
POWER_MISS_s7_20_gain_enable = gain memory
POWER_MISS_s7_90_capture_enable = capture clock edge
POWER_MISS_s7_96_gram_busy = gram clock edge
POWER_MISS_capture_gate_open = capture clock edge
POWER_MISS_basis_gate_open = basis clock edge
POWER_MISS_gram_gate_open = gram clock edge
POWER_MISS_ref_always_read = ref memory
POWER_MISS_weight_always_read = weight memory
POWER_MISS_gram_always_enabled = gram memory
POWER_MISS_gain_reset_read = gain memory
POWER_MISS_gain_staging_read = gain memory
POWER_MISS_scan_gates_closed = mac clock scan edge

POWER_RUN_s6_19_basis_test_enable = test=scan_mode
POWER_RUN_scan_gates_closed = test=scan_mode

define power_bad_target
.PHONY: power-intent-bad-$(1)
power-intent-bad-$(1):
	rm -rf $(POWER_DIR)/$(1)
	mkdir -p $(POWER_DIR)/$(1)
	cp -r rtl $(POWER_DIR)/$(1)/rtl
	patch -p1 -s -d $(POWER_DIR)/$(1) < $(POWER_PATCH_$(1))
	python3 scripts/power_intent.py --log-dir $(POWER_DIR)/$(1) --only $(or $(POWER_RUN_$(1)),test=workload) \
	  -- $$(POWER_SIM) $$(call power_rtl,$(POWER_DIR)/$(1)/rtl) > $(POWER_DIR)/$(1)/judge.txt; \
	  status=$$$$?; cat $(POWER_DIR)/$(1)/judge.txt; test $$$$status -eq 1
	grep -q "misses reported, kind '$(POWER_MISS_$(1))" $(POWER_DIR)/$(1)/judge.txt
	@echo "power intent: $(1) failed the check, as it must"
endef
$(foreach bad,$(POWER_MUTANTS) $(POWER_BAD),$(eval $(call power_bad_target,$(bad))))

power-intent-mutants: $(addprefix power-intent-bad-,$(POWER_MUTANTS))

power-intent-bad: $(addprefix power-intent-bad-,$(POWER_BAD))
