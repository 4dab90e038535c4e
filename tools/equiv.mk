# Equivalence check of the synthesized and laid-out netlists with eqcheck

EQUIV_THREADS ?= 4
EQUIV_WALL ?= 900
EQUIV_LAYOUT_DB ?= $(CURDIR)/build/dpd_tile/placed.odb
EQUIV_SCAN_OUTPUTS ?= scan_out
EQUIV_EXE ?= /usr/local/bin/eqcheck
EQUIV_SYNTH_EXE ?= $(or $(SYNTH_EXE),/usr/local/bin/gatesyn)
EQUIV_ROUTER_EXE ?= $(or $(ROUTER_EXE),/usr/local/bin/laypnr)

# eqcheck refuses a path through a symbolic link, and build/ is one, so
# every run goes to the real folder. It also refuses inputs in its working
# folder, so each proof keeps them in in/ below.
EQUIV_DIR := $(shell readlink -f $(CURDIR)/build)/equiv

.PHONY: equiv-synth equiv-layout equiv-bad

# Libraries
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
EQUIV_MACROS = fakeram_256x128 fakeram7_256x32 fakeram7_64x28
EQUIV_LIBS = $(EQUIV_CELL_LIBS) $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

EQUIV_COMMA := ,
EQUIV_LIBERTY = $(subst ' ','$(EQUIV_COMMA) ',$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

# Layout cells without logic
EQUIV_PHYSICAL_CELLS = $(foreach vt,L R SL,$(foreach cell,TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10, \
  $(cell)_ASAP7_75t_$(vt)))
EQUIV_IGNORED = $(subst ' ','$(EQUIV_COMMA) ',$(strip $(foreach cell,$(EQUIV_PHYSICAL_CELLS),'$(cell)')))

# Synthesis with stages
# The flow's synthesis keeps no stages, so the same script runs again here
# with them. The stages guide the proof best where both runs give the same
# netlist, and equiv-synth notes when they do not.
EQUIV_RTL = rtl/dpd_pkg.sv $(filter-out rtl/dpd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
EQUIV_STAGE_RUN = $(EQUIV_DIR)/synth
EQUIV_FLOW_NETLIST = $(CURDIR)/build/dpd_tile/synth.v
EQUIV_SYNTH_NETLIST ?= $(if $(wildcard $(EQUIV_FLOW_NETLIST)),$(EQUIV_FLOW_NETLIST),$(EQUIV_STAGE_RUN)/synth.v)

$(EQUIV_STAGE_RUN)/synth.v: $(EQUIV_RTL) $(wildcard constraints/*.sdc) $(SYNTH_SDC) tools/synth.tcl tools/equiv_synth.tcl
	@test -n '$(DONT_USE_CELLS)' || { echo "DONT_USE_CELLS is not set" >&2; exit 1; }
	@test -f '$(SYNTH_SDC)' || { echo "no synthesis constraints '$(SYNTH_SDC)'" >&2; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	RTL_DIR=$(CURDIR)/rtl DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  $(EQUIV_SYNTH_EXE) $(CURDIR)/tools/equiv_synth.tcl $(@D)/stages $@ $(SYNTH_SDC) '$(SYNTH_SDC_DIR)' $(EQUIV_THREADS) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; rm -f $@; exit 1; }
	test -f $(@D)/stages/hints.lec

# Proof folder
# $(1) folder, $(2) options of the reference
define equiv_prepare
	@test $(words $(EQUIV_CELL_LIBS)) -eq 15 || { echo "expected 15 cell libraries in $(EQUIV_LIB_DIR)" >&2; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/in
	$(EQUIV_SYNTH_EXE) ref --top dpd_tile $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_MACROS)) \
	  $(2) -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(EQUIV_RTL) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	cp -r $(EQUIV_STAGE_RUN)/stages $(1)/in/stages
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' \
	  tools/equiv_job.yaml > $(1)/job.yaml
endef

# Proof run
# Only exit 0 is a pass. Exit 2 is no answer and can hide a real fault.
# The time-out backs up the tool's own budget.
# $(1) folder, $(2) exit status that the target expects
define equiv_run
	cd $(1) && start=$$(date +%s) && status=0 && \
	  { timeout $$(( $(EQUIV_WALL) + 300 )) $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; } && \
	  echo "exit $$status after $$(( $$(date +%s) - start )) s" > result.txt && \
	  sed -n 's/^.*Verdict: /verdict /p' run.log >> result.txt && cat result.txt && \
	  if [ $$status -ne $(2) ]; then tail -15 run.log; echo "$(1): exit $$status, expected $(2)" >&2; exit 1; fi
endef

# Synthesized netlist
equiv-synth: $(EQUIV_STAGE_RUN)/synth.v
	$(call equiv_prepare,$(EQUIV_DIR)/synth_proof,)
	cp $(EQUIV_SYNTH_NETLIST) $(EQUIV_DIR)/synth_proof/in/net.v
	@cmp -s $(EQUIV_SYNTH_NETLIST) $< || echo "note: $(EQUIV_SYNTH_NETLIST) differs from a synthesis of the current RTL"
	$(call equiv_run,$(EQUIV_DIR)/synth_proof,0)
	grep -q '^verdict EQUIVALENT (exit 0)' $(EQUIV_DIR)/synth_proof/result.txt

# Layout netlist
# The netlist is written again on every run, so that a database of another
# name but an older date is never missed. Scan is compared in functional
# mode. The scan outputs are taken off both designs because the RTL ties
# them low while the layout drives them from the chains.
# $(1) folder
define equiv_layout_job
	printf 'read_db %s\nwrite_verilog %s\n' $(EQUIV_LAYOUT_DB) $(1)/layout.v > $(1)/write_netlist.tcl
	$(EQUIV_ROUTER_EXE) -no_init -no_splash -threads $(EQUIV_THREADS) -exit $(1)/write_netlist.tcl \
	  > $(1)/write_netlist.log 2>&1 || { tail -20 $(1)/write_netlist.log; exit 1; }
	python3 scripts/strip_outputs.py --top dpd_tile $(addprefix --port ,$(EQUIV_SCAN_OUTPUTS)) \
	  $(1)/layout.v $(1)/in/net.v
	printf '%s\n' '' '# Functional mode' 'constants: {scan_en: 0, test_mode: 0}' \
	  "ignored_cells: [$(EQUIV_IGNORED)]" >> $(1)/job.yaml
endef

equiv-layout: $(EQUIV_STAGE_RUN)/synth.v $(EQUIV_LAYOUT_DB)
	$(call equiv_prepare,$(EQUIV_DIR)/layout_proof,$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)))
	$(call equiv_layout_job,$(EQUIV_DIR)/layout_proof)
	$(call equiv_run,$(EQUIV_DIR)/layout_proof,0)
	grep -q '^verdict EQUIVALENT (exit 0)' $(EQUIV_DIR)/layout_proof/result.txt

# Must fail: one gate behind an output port changed
equiv-bad: $(EQUIV_STAGE_RUN)/synth.v $(EQUIV_LAYOUT_DB)
	$(call equiv_prepare,$(EQUIV_DIR)/bad_proof,$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)))
	$(call equiv_layout_job,$(EQUIV_DIR)/bad_proof)
	python3 tests/cases/equiv_swap_gate.py $(EQUIV_DIR)/bad_proof/in/net.v $(EQUIV_DIR)/bad_proof/in/bad.v
	mv $(EQUIV_DIR)/bad_proof/in/bad.v $(EQUIV_DIR)/bad_proof/in/net.v
	$(call equiv_run,$(EQUIV_DIR)/bad_proof,1)
	grep -q '^verdict NOT-EQUIVALENT (exit 1)' $(EQUIV_DIR)/bad_proof/result.txt
	@echo "equiv-bad: the changed gate was found, as expected"
