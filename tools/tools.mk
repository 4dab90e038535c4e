# Team tools: synthesis, router, simulator and equivalence check

SYNTH_EXE := /usr/local/bin/gatesyn
ROUTER_EXE := /usr/local/bin/laypnr

# Synthesis
# $(1) netlist, $(2) SDC, $(3) folder that the SDC may read from
synth_run = RTL_DIR=$(CURDIR)/rtl DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  $(SYNTH_EXE) $(CURDIR)/tools/synth.tcl $(1) $(2) '$(3)' $(THREADS)

# Stock flow on the router
# The flow would run its own synthesis on each call unless both files
# of that step are marked old with -o.
# $(1) flow targets
flow_run = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(ROUTER_EXE) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc \
  $(1)

# Router session on one script
router_run = $(ROUTER_EXE) -no_init -no_splash -threads $(THREADS) -exit $(1)

# DEF of a stage
# OpenROAD reads no database that the router writes, so each stage is
# also handed on as DEF.
# $(1) database, $(2) DEF
def_run = ODB_FILE=$(1) DEF_FILE=$(2) $(call router_run,$(FLOW_HOME)/scripts/write_def.tcl)

# Parasitics of a routed database
# $(1) database, $(2) SPEF
extract_run = ODB_FILE=$(1) SPEF_FILE=$(2) $(call router_run,$(CURDIR)/flow/extract.tcl) \
  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# Timing ECO on a routed database
# $(1) database, $(2) its parasitics, $(3) new database
eco_run = ODB_FILE=$(1) SPEF_FILE=$(2) ECO_ODB_FILE=$(3) ECO_DRC_FILE=$(BUILD)/eco_drc.rpt \
  CONSTRAINTS_DIR=$(CURDIR)/constraints DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) $(call router_run,$(CURDIR)/flow/eco.tcl)
