# Simulation of the training units' power intent beside the tile's testbench
#
# The monitor (tb/power_intent.sv) runs as a second root beside dpd_tile_tb
# in every run that design.json lists. The tile starts from random two-state
# values, as in sign-off's netlist runs, because in four states the words of
# capture memories that no run wrote stay unknown through a zero weight.

POWER_DIR ?= build/checks/power_intent
POWER_SEED ?= 1
POWER_THREADS ?= 4
POWER_MUTANTS = 12_enable_mac 107_basis_read

POWER_SIM = poppy sim --top dpd_tile_tb --top power_intent -nospecify \
  --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) --seed $(POWER_SEED) \
  --two-state=random:$(POWER_SEED) --two-state-module dpd_tile \
  $(CHECK_CELL_MODELS) $(CURDIR)/tb/dpd_tile_tb.sv $(CURDIR)/tb/power_intent.sv

# RTL, the package first, and the memory models; $(1) is the folder that holds
# the RTL's files (a patched copy has the same names)
POWER_RTL = rtl/dpd_pkg.sv $(filter-out rtl/dpd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
power_rtl = $(patsubst rtl/%,$(1)/%,$(POWER_RTL)) $(sort $(wildcard models/*.sv))

.PHONY: power-intent power-intent-mutants power-intent-mutant-%

power-intent:
	python3 scripts/power_intent.py --log-dir $(POWER_DIR)/rtl -- $(POWER_SIM) $(call power_rtl,rtl)

# Surviving mutants 12 (the MAC array's gate held open) and 107 (the basis
# memories read in every cycle) must each fail the check, in the workload run,
# on the kind of miss that each causes.
POWER_MISS_12_enable_mac = MAC array clock edge
POWER_MISS_107_basis_read = basis memory

power-intent-mutant-%:
	rm -rf $(POWER_DIR)/$*
	mkdir -p $(POWER_DIR)/$*
	cp -r rtl $(POWER_DIR)/$*/rtl
	patch -p1 -s -d $(POWER_DIR)/$* < tests/cases/mutants/$*.patch
	python3 scripts/power_intent.py --log-dir $(POWER_DIR)/$* --only test=workload \
	  -- $(POWER_SIM) $(call power_rtl,$(POWER_DIR)/$*/rtl) > $(POWER_DIR)/$*/judge.txt; \
	  status=$$?; cat $(POWER_DIR)/$*/judge.txt; test $$status -eq 1
	grep -q "misses reported, kind '$(POWER_MISS_$*)" $(POWER_DIR)/$*/judge.txt
	@echo "power intent: mutant $* failed the check, as it must"

power-intent-mutants: $(addprefix power-intent-mutant-,$(POWER_MUTANTS))
