# dpd_tile build

THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := $(CURDIR)/build/dpd_tile
FLOW_WORK := $(CURDIR)/build/orfs
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/dpd_tile/base

# The platform sets its own list over the configuration, so the list goes
# on the flow's command line. DFFHQx4 and DFFLQx4 have no scan twin, and
# flops other than LVT are barred to keep the clock-to-output of the
# timing budget.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

include tools/tools.mk
include $(filter-out tools/tools.mk,$(sort $(wildcard tools/*.mk)))

.DEFAULT_GOAL := all
.PHONY: all synth floorplan place cts route final layout-picture early ci clean FORCE
.DELETE_ON_ERROR:

all: place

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
PLACE_INPUTS := flow/config.mk $(wildcard flow/post_global_place.tcl flow/scan_stitch.tcl)

$(BUILD)/.place.sum: FORCE $(BUILD)/floorplan.odb
	$(call checksum,$@,$(BUILD)/floorplan.odb $(PLACE_INPUTS) tools/tools.mk,$(DONT_USE_CELLS) $(THREADS))

# Placement ends with a timing repair, whose database then stands in for the
# stock flow's placed one, so that the clock tree starts from it.
$(BUILD)/placed.odb: $(BUILD)/.place.sum
	rm -f $(FLOW_RESULTS)/[3-6]_*
	$(call timed,place,$(call flow_run,place))
	$(call timed,place_repair,$(call flow_run,do-3_6_place_repair_timing))
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	cp $(FLOW_RESULTS)/3_place.odb $@
	$(call def_run,$@,$(BUILD)/placed.def)

place: $(BUILD)/placed.odb $(BUILD)/placed_wideband.rpt $(BUILD)/placed_narrowband.rpt

# Placed timing by mode
$(BUILD)/.placed_timing.sum: FORCE $(BUILD)/placed.odb
	$(call checksum,$@,$(BUILD)/placed.odb $(wildcard constraints/*.sdc) flow/stage_timing.tcl tools/tools.mk,$(THREADS))

$(BUILD)/placed_%.rpt: $(BUILD)/.placed_timing.sum
	ODB_FILE=$(BUILD)/placed.odb MODE_SDC=$(CURDIR)/constraints/$*.sdc \
	  $(call router_run,flow/stage_timing.tcl) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	sed -n '/^worst slack/,$$p' $@.log > $@.new
	grep -q '^worst slack max -*[0-9]' $@.new || { echo "no timed path in $@.log" >&2; exit 1; }
	mv $@.new $@
	head -14 $@

# Later stages
cts route final:
	@echo "$@ is not in the flow yet" >&2
	@exit 1

# Layout picture
layout-picture: $(BUILD)/placed.odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/placed.def IMAGE_FILE=$(CURDIR)/runs/dpd_tile_placed.png \
	  openroad -no_init -no_splash -exit flow/layout_picture.tcl

# Sign-off checks before routing
early: $(BUILD)/placed.odb
	signoff run signoff/dpd_tile.toml --early $(BUILD)/placed.def

ci: place early
	signoff run signoff/dpd_tile.toml --only lock,design,bench

clean:
	rm -rf $(BUILD) $(FLOW_WORK)
