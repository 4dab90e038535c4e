# Scan shift simulation with poppy

BUILD ?= $(CURDIR)/build/dpd_tile
SCAN_DB ?= $(BUILD)/placed.odb
SCAN_BUILD ?= $(CURDIR)/build/scan/shift
SCAN_NETLIST ?= $(SCAN_BUILD)/stitched.v
SCAN_CHAIN_FILE ?= $(BUILD)/scan_chains.txt
SCAN_BROKEN_BUILD ?= $(CURDIR)/build/scan/broken
SCAN_BROKEN_CHAIN ?= 3
SCAN_SEED ?= 1
ROUTER_EXE ?= laypnr

# The bench raises $error on a failed chain, and poppy then exits 1
POPPY_SCAN = poppy sim --threads 4 -nospecify --seed $(SCAN_SEED) --top scan_shift_tb

.PHONY: scan_shift scan_shift_broken

# Netlist of the stitched database
$(SCAN_BUILD)/stitched.v: $(SCAN_DB)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_netlist.tcl
	$(ROUTER_EXE) -no_init -no_splash -threads 4 -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -20 $(@D)/write_netlist.log; rm -f $@; exit 1; }

scan_shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_FILE) --out $(SCAN_BUILD)
	$(POPPY_SCAN) -f $(SCAN_BUILD)/files.f -f $(SCAN_BUILD)/chains.f > $(SCAN_BUILD)/shift.log 2>&1; \
	  status=$$?; grep -E '^(chain|scan shift)' $(SCAN_BUILD)/shift.log; \
	  [ $$status -eq 0 ] || { tail -20 $(SCAN_BUILD)/shift.log; echo "poppy exit $$status"; exit 1; }
	python3 scripts/scan_shift.py check --log $(SCAN_BUILD)/shift.log --chains $(SCAN_CHAIN_FILE) --out $(SCAN_BUILD)

# Must fail: one SI of chain $(SCAN_BROKEN_CHAIN) skips a flop
scan_shift_broken: $(SCAN_NETLIST)
	python3 tests/cases/scan_broken_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_FILE) \
	  --chain $(SCAN_BROKEN_CHAIN) --out $(SCAN_BROKEN_BUILD)/broken.v
	python3 scripts/scan_shift.py prepare --netlist $(SCAN_BROKEN_BUILD)/broken.v --chains $(SCAN_CHAIN_FILE) \
	  --out $(SCAN_BROKEN_BUILD)
	$(POPPY_SCAN) -f $(SCAN_BROKEN_BUILD)/files.f -f $(SCAN_BROKEN_BUILD)/chains.f > $(SCAN_BROKEN_BUILD)/shift.log 2>&1; \
	  status=$$?; grep -E '^(chain|scan shift)' $(SCAN_BROKEN_BUILD)/shift.log; \
	  [ $$status -ne 0 ] || { echo "the broken chain passed"; exit 1; }
	grep -q '^chain $(SCAN_BROKEN_CHAIN) length [0-9]* FAIL' $(SCAN_BROKEN_BUILD)/shift.log
	! python3 scripts/scan_shift.py check --log $(SCAN_BROKEN_BUILD)/shift.log --chains $(SCAN_CHAIN_FILE) \
	  --out $(SCAN_BROKEN_BUILD)
	@echo "scan shift: broken chain $(SCAN_BROKEN_CHAIN) failed as expected"
