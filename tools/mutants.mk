# Equivalence proofs of the surviving mutants with gatesyn and eqcheck

MUTANT_THREADS ?= 4
MUTANT_WALL ?= 600
MUTANT_EXE ?= /usr/local/bin/eqcheck
MUTANT_SYNTH_EXE ?= $(or $(SYNTH_EXE),/usr/local/bin/gatesyn)
MUTANT_CASES := tests/cases/mutants

# eqcheck refuses a path through a symbolic link, and build/ is one
MUTANT_DIR := $(shell readlink -f $(CURDIR)/build)/mutants

.PHONY: mutant-proofs mutant-proofs-bad

# Libraries
# The memory macros stay out: the proofs give their own view of them.
MUTANT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MUTANT_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(MUTANT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MUTANT_COMMA := ,
MUTANT_LIBERTY = $(subst ' ','$(MUTANT_COMMA) ',$(strip $(foreach lib,$(MUTANT_CELL_LIBS),'$(lib)')))

# Units
# apb: the APB slave alone. basis: the basis generator alone. gram: the
# Gram store behind its clock gate with its two bank memories. seq: the
# training sequencer alone. tile: the whole tile with the clock muxes as free
# clocks and every unit off the mutant's path as a box.
MUTANT_TILE_BOXES = apb_regs core_regs actuator capture_ctrl basis_gen gram_store weight_window \
  sram_256x32 ram_port_256x128

MUTANT_apb_TOP = apb_regs
MUTANT_apb_FILES = dpd_pkg.sv apb_regs.sv sync_2ff.sv
MUTANT_apb_VIEWS =
MUTANT_apb_BOXES =
MUTANT_apb_CLOCKS = 'clk_apb', 'clk_core'
MUTANT_apb_RESET = apb_rst_n: 0, core_rst_n: 0
MUTANT_apb_RESET_CYCLES = 4

MUTANT_basis_TOP = basis_gen
MUTANT_basis_FILES = dpd_pkg.sv basis_gen.sv
MUTANT_basis_VIEWS =
MUTANT_basis_BOXES =
MUTANT_basis_CLOCKS = 'clk'
MUTANT_basis_RESET = rst_n: 0
MUTANT_basis_RESET_CYCLES = 4

MUTANT_gram_TOP = gram_banks
MUTANT_gram_FILES = dpd_pkg.sv gram_store.sv sram_256x128.sv clock_gate.sv
MUTANT_gram_VIEWS = $(MUTANT_CASES)/gram_banks.sv $(MUTANT_CASES)/ram_views.sv
MUTANT_gram_BOXES = ram_port_256x128
MUTANT_gram_CLOCKS = 'clk'
MUTANT_gram_RESET = rst_n: 0, enable: 1
MUTANT_gram_RESET_CYCLES = 4

MUTANT_seq_TOP = train_seq
MUTANT_seq_FILES = dpd_pkg.sv train_seq.sv
MUTANT_seq_VIEWS =
MUTANT_seq_BOXES =
MUTANT_seq_CLOCKS = 'clk'
MUTANT_seq_RESET = rst_n: 0
MUTANT_seq_RESET_CYCLES = 4

MUTANT_tile_TOP = dpd_tile
MUTANT_tile_FILES = dpd_pkg.sv $(filter-out dpd_pkg.sv core_clock_mux.sv apb_clock_mux.sv,$(notdir $(sort $(wildcard rtl/*.sv))))
MUTANT_tile_VIEWS = $(MUTANT_CASES)/clock_views.sv $(MUTANT_CASES)/ram_views.sv
MUTANT_tile_BOXES = $(MUTANT_TILE_BOXES)
MUTANT_tile_CLOCKS = 'clk_w', 'pclk'
MUTANT_tile_RESET = rst_n: 0, presetn: 0
MUTANT_tile_RESET_CYCLES = 8

# Proof of one patch
# The reference is the original RTL, the candidate a synthesis of the
# patched copy. Only exit 0 is a pass, and exit 2 is no answer.
# $(1) name, $(2) unit, $(3) exit status that the target expects
define mutant_proof
	@test $(words $(MUTANT_CELL_LIBS)) -eq 15 || { echo "expected 15 cell libraries in $(MUTANT_LIB_DIR)" >&2; exit 1; }
	rm -rf $(MUTANT_DIR)/$(1)
	mkdir -p $(MUTANT_DIR)/$(1)/in
	cp -r rtl $(MUTANT_DIR)/$(1)/rtl
	patch -p1 -s -d $(MUTANT_DIR)/$(1) < $(MUTANT_CASES)/$(1).patch
	$(MUTANT_SYNTH_EXE) ref --top $(MUTANT_$(2)_TOP) $(addprefix --lib ,$(MUTANT_CELL_LIBS)) \
	  $(addprefix --blackbox ,$(MUTANT_$(2)_BOXES)) -o $(MUTANT_DIR)/$(1)/in/ref.v \
	  --findings $(MUTANT_DIR)/$(1)/in/findings.txt $(addprefix rtl/,$(MUTANT_$(2)_FILES)) $(MUTANT_$(2)_VIEWS) \
	  > $(MUTANT_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(MUTANT_DIR)/$(1)/ref.log; exit 1; }
	$(MUTANT_SYNTH_EXE) $(CURDIR)/tools/mutant_synth.tcl $(MUTANT_$(2)_TOP) $(MUTANT_DIR)/$(1)/in/net.v \
	  $(MUTANT_DIR)/$(1)/in/stages $(MUTANT_THREADS) \
	  '$(addprefix $(MUTANT_DIR)/$(1)/rtl/,$(MUTANT_$(2)_FILES)) $(MUTANT_$(2)_VIEWS)' '$(MUTANT_$(2)_BOXES)' \
	  > $(MUTANT_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(MUTANT_DIR)/$(1)/synth.log; exit 1; }
	$(if $(MUTANT_HINTS_$(1)),python3 tools/mutant_hints.py $(MUTANT_HINTS_$(1)) $(MUTANT_DIR)/$(1)/in/ref.v \
	  $(MUTANT_DIR)/$(1)/in/net.v $(MUTANT_DIR)/$(1)/in/stages/ladder.txt $(MUTANT_DIR)/$(1)/in/own.lec)
	sed -e "s|@LIBERTY@|$(MUTANT_LIBERTY)|" -e 's|@TOP@|$(MUTANT_$(2)_TOP)|' \
	  -e "s|@HINTS@|'in/stages'$(if $(MUTANT_HINTS_$(1)),$(MUTANT_COMMA) 'in/own.lec')|" \
	  -e "s|@CLOCKS@|$(MUTANT_$(2)_CLOCKS)|" -e 's|@RESET@|$(MUTANT_$(2)_RESET)|' \
	  -e 's|@RESET_CYCLES@|$(MUTANT_$(2)_RESET_CYCLES)|' \
	  -e 's|@THREADS@|$(MUTANT_THREADS)|' -e 's|@WALL@|$(MUTANT_WALL)|' \
	  tools/mutant_job.yaml > $(MUTANT_DIR)/$(1)/job.yaml
	cd $(MUTANT_DIR)/$(1) && start=$$(date +%s) && status=0 && \
	  { timeout $$(( $(MUTANT_WALL) + 300 )) $(MUTANT_EXE) --config job.yaml > run.log 2>&1 || status=$$?; } && \
	  echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s" > result.txt && \
	  sed -n 's/^.*Verdict: /verdict /p' run.log >> result.txt && cat result.txt && \
	  test $$status -eq $(3) || { tail -8 run.log; echo "$(1): exit $$status, expected $(3)" >&2; exit 1; }
endef

# Own hints: the relation between the two designs' registers where equal
# names do not give it, in eqcheck's hint language (tools/mutant_hints/).
# A broken variant is run with the hints of its mutant, which eqcheck does
# not believe but proves.
MUTANT_HINTS_6_bank_wdata = tools/mutant_hints/6_bank_wdata.lec
MUTANT_HINTS_6_bank_wdata_bad = tools/mutant_hints/6_bank_wdata.lec
MUTANT_HINTS_s1_106_busy_seen_low = tools/mutant_hints/s1_106_busy_seen_low.lec

# Surviving mutants, each proved equal to the RTL at its unit's ports
MUTANT_PROOFS = 27_ack_idle_decode:apb 6_bank_wdata:gram 12_enable_mac:tile 107_basis_read:tile \
  s1_106_busy_seen_low:apb s1_10_lane_i_default:gram s2_101_waiting_kept:seq \
  s3_29_power_multiply:basis s4_1_read_end:basis s4_21_power_multiply:basis \
  s4_24_decoded_b_top:seq s7_0_writeback_idle_hold:gram

# Must fail: the broken patches, at least one for each kind of unit
MUTANT_BAD_PROOFS = 27_ack_idle_first:apb 6_bank_wdata_bad:gram 107_basis_read_bad:tile \
  s2_101_waiting_kept_bad:seq s3_29_power_multiply_bad:basis s4_1_read_end_bad:basis \
  s4_21_power_multiply_bad:basis s4_24_decoded_b_top_bad:seq s7_0_writeback_idle_hold_bad:gram

# Survivors that do differ at their unit's ports, where the testbench is what
# misses them: the checker must show the difference (exit 1). No aggregate
# target runs them.
MUTANT_DIFFERENT = s3_98_seen_low_inverted:apb

mutant_name = $(word 1,$(subst :, ,$(1)))
mutant_unit = $(word 2,$(subst :, ,$(1)))

define mutant_target
.PHONY: mutant-proof-$(call mutant_name,$(1))
mutant-proof-$(call mutant_name,$(1)):
	$$(call mutant_proof,$(call mutant_name,$(1)),$(call mutant_unit,$(1)),$(2))
endef

$(foreach proof,$(MUTANT_PROOFS),$(eval $(call mutant_target,$(proof),0)))
$(foreach proof,$(MUTANT_BAD_PROOFS),$(eval $(call mutant_target,$(proof),1)))
$(foreach proof,$(MUTANT_DIFFERENT),$(eval $(call mutant_target,$(proof),1)))

mutant-proofs: $(foreach proof,$(MUTANT_PROOFS),mutant-proof-$(call mutant_name,$(proof)))

mutant-proofs-bad: $(foreach proof,$(MUTANT_BAD_PROOFS),mutant-proof-$(call mutant_name,$(proof))) mutant-hints-bad
	@echo "mutant-proofs-bad: every broken patch was found, as expected"

# The hint writer must stop on a bit that synthesis removed. It reads the
# designs of the mutant 6 proof, which mutant-proof-6_bank_wdata_bad builds.
.PHONY: mutant-hints-bad
mutant-hints-bad: mutant-proof-6_bank_wdata_bad
	@if python3 tools/mutant_hints.py tools/mutant_hints/bad_removed_bit.lec \
	  $(MUTANT_DIR)/6_bank_wdata_bad/in/ref.v $(MUTANT_DIR)/6_bank_wdata_bad/in/net.v \
	  $(MUTANT_DIR)/6_bank_wdata_bad/in/stages/ladder.txt $(MUTANT_DIR)/hints_bad.lec \
	  2> $(MUTANT_DIR)/hints_bad.log; then \
	  echo "mutant_hints.py wrote hints for a removed bit" >&2; exit 1; fi
	grep 'B{g_gram\[0\].u_gram_mem.rdata_q\[127\]}: removed by synthesis' $(MUTANT_DIR)/hints_bad.log
	@echo "mutant_hints.py stops on a removed bit, as it must"

# Probe of the clock gate reading
# eqcheck proves a hint relation between registers behind one clock gate,
# but not one between a register behind the gate and one on the free clock
# (tests/cases/mutants/gate_probe.sv). The proofs of mutants 12 and 107 need
# relations of that second kind. The target passes while both stand as
# found in run r13; should a later eqcheck prove the relation across the
# gate, it fails and says so, since the two mutants are then worth a new
# run with hints.
GATE_PROBE_DIR := $(MUTANT_DIR)/gate_probe
GATE_PROBE_WITHIN ?= tools/mutant_hints/gate_probe_within.lec
GATE_PROBE_ACROSS ?= tools/mutant_hints/gate_probe_across.lec

# $(1) case name, $(2) hint template
define gate_probe_open
	rm -rf $(GATE_PROBE_DIR)/$(1)
	mkdir -p $(GATE_PROBE_DIR)/$(1)/in
	cp -r $(GATE_PROBE_DIR)/design/in/. $(GATE_PROBE_DIR)/$(1)/in/
	python3 tools/mutant_hints.py $(2) $(GATE_PROBE_DIR)/$(1)/in/ref.v $(GATE_PROBE_DIR)/$(1)/in/net.v \
	  $(GATE_PROBE_DIR)/$(1)/in/stages/ladder.txt $(GATE_PROBE_DIR)/$(1)/in/own.lec
	sed -e "s|'in/stages'|'in/stages', 'in/own.lec'|" $(GATE_PROBE_DIR)/design/job.yaml > $(GATE_PROBE_DIR)/$(1)/job.yaml
	cd $(GATE_PROBE_DIR)/$(1) && timeout 600 $(MUTANT_EXE) open --config job.yaml $(GATE_PROBE_DIR)/$(1)/open.txt \
	  > open.log 2>&1 || { tail -5 open.log; echo "gate probe $(1): the checker did not run" >&2; exit 1; }
endef

.PHONY: mutant-gate-probe
mutant-gate-probe:
	@test $(words $(MUTANT_CELL_LIBS)) -eq 15 || { echo "expected 15 cell libraries in $(MUTANT_LIB_DIR)" >&2; exit 1; }
	rm -rf $(GATE_PROBE_DIR)
	mkdir -p $(GATE_PROBE_DIR)/design/in
	$(MUTANT_SYNTH_EXE) ref --top gate_probe $(addprefix --lib ,$(MUTANT_CELL_LIBS)) -o $(GATE_PROBE_DIR)/design/in/ref.v \
	  --findings $(GATE_PROBE_DIR)/design/in/findings.txt rtl/clock_gate.sv $(MUTANT_CASES)/gate_probe.sv \
	  > $(GATE_PROBE_DIR)/design/ref.log 2>&1 || { tail -20 $(GATE_PROBE_DIR)/design/ref.log; exit 1; }
	$(MUTANT_SYNTH_EXE) $(CURDIR)/tools/mutant_synth.tcl gate_probe $(GATE_PROBE_DIR)/design/in/net.v \
	  $(GATE_PROBE_DIR)/design/in/stages 2 '$(CURDIR)/rtl/clock_gate.sv $(CURDIR)/$(MUTANT_CASES)/gate_probe.sv' '' \
	  > $(GATE_PROBE_DIR)/design/synth.log 2>&1 || { tail -20 $(GATE_PROBE_DIR)/design/synth.log; exit 1; }
	sed -e "s|@LIBERTY@|$(MUTANT_LIBERTY)|" -e 's|@TOP@|gate_probe|' -e "s|@HINTS@|'in/stages'|" \
	  -e "s|@CLOCKS@|'clk'|" -e 's|@RESET@|rst_n: 0|' -e 's|@RESET_CYCLES@|4|' \
	  -e 's|@THREADS@|2|' -e 's|@WALL@|120|' tools/mutant_job.yaml > $(GATE_PROBE_DIR)/design/job.yaml
	$(call gate_probe_open,within,$(GATE_PROBE_WITHIN))
	$(call gate_probe_open,across,$(GATE_PROBE_ACROSS))
	@grep -q 'nothing is open' $(GATE_PROBE_DIR)/within/open.log || { grep -v 'at work' $(GATE_PROBE_DIR)/within/open.log | cut -c1-300; \
	  echo "gate probe: the relation behind the gate was not proved" >&2; exit 1; }
	@if grep -q 'nothing is open' $(GATE_PROBE_DIR)/across/open.log; then \
	  echo "gate probe: the checker now proves the relation across the clock gate; run mutants 12 and 107 with hints" >&2; exit 1; fi
	@grep -q 'false under this relation' $(GATE_PROBE_DIR)/across/open.log || { grep -v 'at work' $(GATE_PROBE_DIR)/across/open.log | cut -c1-300; \
	  echo "gate probe: the report on the relation across the gate was not read" >&2; exit 1; }
	@grep -m1 'false under this relation' $(GATE_PROBE_DIR)/across/open.log | cut -c1-200
	@echo "gate probe: behind the gate proved, across the gate not proved, as in run r13"

# The probe must fail where the relation across the gate is proved: here
# the across case is given the hints of the case behind the gate.
.PHONY: mutant-gate-probe-bad
mutant-gate-probe-bad:
	@if $(MAKE) --no-print-directory mutant-gate-probe GATE_PROBE_ACROSS=$(GATE_PROBE_WITHIN) \
	  > $(MUTANT_DIR)/gate_probe_bad.log 2>&1; then \
	  echo "the gate probe passed where the relation across the gate was proved" >&2; exit 1; fi
	grep 'now proves the relation across the clock gate' $(MUTANT_DIR)/gate_probe_bad.log
	@echo "mutant-gate-probe-bad: the probe failed on the proved relation, as it must"
