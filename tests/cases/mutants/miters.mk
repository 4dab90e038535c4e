# Miter proofs of the surviving mutants by k-induction

MITER_CASES := tests/cases/mutants
MITER_DIR := build/mutant_miters
MITER_WALL ?= 1800

.PHONY: mutant-miters mutant-miters-open mutant-miters-bad

# Proof of one patch
# The patched copy of the RTL renames the unit to <unit>_mutant, and the
# miter sets it beside the original. Only the expected verdict passes, and a
# FAIL must come with its counterexample.
# $(1) patch, $(2) miter, $(3) unit, $(4) expected verdict
define miter_proof
	rm -rf $(MITER_DIR)/$(1)
	mkdir -p $(MITER_DIR)/$(1)
	cp -r rtl $(MITER_DIR)/$(1)/original
	cp -r rtl $(MITER_DIR)/$(1)/mutant
	patch -p2 -s -d $(MITER_DIR)/$(1)/mutant < $(MITER_CASES)/$(1).patch
	sed 's/^module $(3)\b/module $(3)_mutant/' $(MITER_DIR)/$(1)/mutant/$(3).sv > $(MITER_DIR)/$(1)/mutant/$(3)_mutant.sv
	grep -q '^module $(3)_mutant\b' $(MITER_DIR)/$(1)/mutant/$(3)_mutant.sv
	cp $(MITER_CASES)/$(2).sv $(MITER_CASES)/$(2).sby $(MITER_CASES)/formal_clock.v $(MITER_DIR)/$(1)/
	$(if $(MITER_TAKE_$(2)),$(call miter_take,$(1),$(2),$(3)))
	cd $(MITER_DIR)/$(1) && start=$$(date +%s) && \
	  { timeout $(MITER_WALL) sby -f $(2).sby > run.log 2>&1 || true; } && \
	  verdict=$$(cut -d' ' -f1 $(2)/status 2>/dev/null || echo NONE) && \
	  echo "$(1): $$verdict after $$(( $$(date +%s) - start )) s, depth $$(sed -n 's/^depth //p' $(2).sby)" > result.txt && \
	  grep -h 'failed assertion\|successful proof' run.log | sed 's/^.*summary: *//' >> result.txt; \
	  cat result.txt && \
	  test "$$verdict" = $(4) || { tail -8 run.log; echo "$(1): $$verdict, expected $(4)" >&2; exit 1; }
	$(if $(filter FAIL,$(4)),test -s $(MITER_DIR)/$(1)/$(2)/engine_0/trace.vcd)
endef

# Lines that a miter takes from both copies of its unit, as a sed range. The
# mutant's part must hold every line that the patch adds, and the two parts
# must differ.
MITER_TAKE_miter_mac = /^  \/\/ Training unit clocks/,/^  clock_gate u_cg_gram/p

# $(1) patch, $(2) miter, $(3) unit
define miter_take
	for copy in original mutant; do \
	  sed -n '$(MITER_TAKE_$(2))' $(MITER_DIR)/$(1)/$$copy/$(3).sv > $(MITER_DIR)/$(1)/$(3)_$$copy.svh && \
	  test -s $(MITER_DIR)/$(1)/$(3)_$$copy.svh || exit 1; \
	done
	! cmp -s $(MITER_DIR)/$(1)/$(3)_original.svh $(MITER_DIR)/$(1)/$(3)_mutant.svh
	sed -n '/^+++/d; s/^+//p' $(MITER_CASES)/$(1).patch > $(MITER_DIR)/$(1)/added_lines.txt
	test -s $(MITER_DIR)/$(1)/added_lines.txt
	while IFS= read -r line; do \
	  grep -Fxq -- "$$line" $(MITER_DIR)/$(1)/$(3)_mutant.svh || { echo "$(1): the miter does not take '$$line'" >&2; exit 1; }; \
	done < $(MITER_DIR)/$(1)/added_lines.txt
endef

# Surviving mutants
MITER_PROOFS = 6_bank_wdata:miter_gram:gram_store 107_basis_read:miter_basis:train_seq

# Still open: the induction step of mutant 12 ends without an answer within
# the wall time (run r10), so this target ends without a PASS today
MITER_OPEN_PROOFS = 12_enable_mac:miter_mac:dpd_tile

# Must fail
MITER_BAD_PROOFS = 6_bank_wdata_bad:miter_gram:gram_store 107_basis_read_bad:miter_basis:train_seq 12_enable_mac_bad:miter_mac:dpd_tile

miter_field = $(word $(2),$(subst :, ,$(1)))

define miter_target
.PHONY: mutant-miter-$(call miter_field,$(1),1)
mutant-miter-$(call miter_field,$(1),1):
	$$(call miter_proof,$(call miter_field,$(1),1),$(call miter_field,$(1),2),$(call miter_field,$(1),3),$(2))
endef

$(foreach proof,$(MITER_PROOFS),$(eval $(call miter_target,$(proof),PASS)))
$(foreach proof,$(MITER_OPEN_PROOFS),$(eval $(call miter_target,$(proof),PASS)))
$(foreach proof,$(MITER_BAD_PROOFS),$(eval $(call miter_target,$(proof),FAIL)))

mutant-miters: $(foreach proof,$(MITER_PROOFS),mutant-miter-$(call miter_field,$(proof),1))

mutant-miters-open: $(foreach proof,$(MITER_OPEN_PROOFS),mutant-miter-$(call miter_field,$(proof),1))

mutant-miters-bad: $(foreach proof,$(MITER_BAD_PROOFS),mutant-miter-$(call miter_field,$(proof),1))
	@echo "mutant-miters-bad: every broken patch failed with a counterexample"
