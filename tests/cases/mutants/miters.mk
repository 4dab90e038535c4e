# Miter proofs of the surviving mutants by k-induction

MITER_CASES := tests/cases/mutants
MITER_DIR := build/mutant_miters
MITER_WALL ?= 1800

.PHONY: mutant-miters mutant-miters-bad

# Proof of one patch
# The patched copy of the RTL and the memory models renames the unit to
# <unit>_mutant, and the miter sets it beside the original. Only the
# expected verdict passes, a FAIL must come with its counterexample, and an
# UNKNOWN (a failed induction) with its induction trace. A case may name its
# patch in MITER_PATCH_<case> (default: the case's own name) and edit its
# miter and proof script with the sed arguments of MITER_EDIT_<case>.
# $(1) case, $(2) miter, $(3) unit, $(4) expected verdict
miter_patch = $(MITER_CASES)/$(or $(MITER_PATCH_$(1)),$(1)).patch

define miter_proof
	rm -rf $(MITER_DIR)/$(1)
	mkdir -p $(MITER_DIR)/$(1)
	cp -r rtl $(MITER_DIR)/$(1)/original
	cp -r rtl $(MITER_DIR)/$(1)/mutant
	cp models/*.sv $(MITER_DIR)/$(1)/original/
	cp models/*.sv $(MITER_DIR)/$(1)/mutant/
	patch -p2 -s -d $(MITER_DIR)/$(1)/mutant < $(call miter_patch,$(1))
	sed 's/^module $(3)\b/module $(3)_mutant/' $(MITER_DIR)/$(1)/mutant/$(3).sv > $(MITER_DIR)/$(1)/mutant/$(3)_mutant.sv
	grep -q '^module $(3)_mutant\b' $(MITER_DIR)/$(1)/mutant/$(3)_mutant.sv
	cp $(MITER_CASES)/$(2).sv $(MITER_CASES)/$(2).sby $(MITER_CASES)/formal_clock.v \
	  $(addprefix $(MITER_CASES)/,$(MITER_FILES_$(2))) $(MITER_DIR)/$(1)/
	$(if $(MITER_EDIT_$(1)),sed -i $(MITER_EDIT_$(1)) $(MITER_DIR)/$(1)/$(2).sv $(MITER_DIR)/$(1)/$(2).sby && \
	  ! { cmp -s $(MITER_CASES)/$(2).sv $(MITER_DIR)/$(1)/$(2).sv && cmp -s $(MITER_CASES)/$(2).sby $(MITER_DIR)/$(1)/$(2).sby; })
	$(if $(MITER_TAKE_$(2)),$(call miter_take,$(1),$(2),$(3)))
	$(if $(MITER_ABSTRACT_$(2)),$(call miter_abstract,$(1),$(2)))
	cd $(MITER_DIR)/$(1) && start=$$(date +%s) && \
	  { timeout $(MITER_WALL) sby -f $(2).sby > run.log 2>&1 || true; } && \
	  verdict=$$(cut -d' ' -f1 $(2)/status 2>/dev/null || echo NONE) && \
	  echo "$(1): $$verdict after $$(( $$(date +%s) - start )) s, depth $$(sed -n 's/^depth //p' $(2).sby)" > result.txt && \
	  grep -h 'failed assertion\|successful proof' run.log | sed 's/^.*summary: *//' >> result.txt; \
	  cat result.txt && \
	  test "$$verdict" = $(4) || { tail -8 run.log; echo "$(1): $$verdict, expected $(4)" >&2; exit 1; }
	$(if $(filter FAIL,$(4)),test -s $(MITER_DIR)/$(1)/$(2)/engine_0/trace.vcd)
	$(if $(filter UNKNOWN,$(4)),test -s $(MITER_DIR)/$(1)/$(2)/engine_0/trace_induct.vcd)
endef

# Formal views that a miter reads beside its own files
MITER_FILES_miter_output = formal_gain_ram.v
MITER_FILES_miter_window = formal_gain_ram.v
MITER_FILES_miter_gain = formal_gain_ram.v

# Lines that a miter takes from both copies of its unit, as a script for
# sed -n (a range that prints). The mutant's part must hold every line that
# the patch adds, and the two parts must differ.
MITER_TAKE_miter_mac = /^  \/\/ Training unit clocks/,/^  clock_gate u_cg_gram/p
MITER_TAKE_miter_basis_addr = /^  \/\/ Pack and write orders/,/^endmodule/{/^endmodule/!p}
MITER_TAKE_miter_basis_order0 = /^  \/\/ Order 0 is written/,/^  assign basis_wdata\[0\]/{/assign basis_wdata/!p}
MITER_TAKE_miter_output = /^  \/\/ Output select, mute and bypass/,/^  \/\/ East output register/{/East output register/!p}
MITER_TAKE_miter_gain = /^  \/\/ Gain memory inputs/,/^  \/\/ Window response/{/Window response/!p}

# Lanes whose products a miter takes abstract, as file:count (count is the
# number of products that abstract_products.py must replace)
MITER_ABSTRACT_miter_mac = mac_lane:8
MITER_ABSTRACT_miter_comb = mac_lane:8

# $(1) patch, $(2) miter
define miter_abstract
	python3 $(MITER_CASES)/abstract_products.py $(MITER_DIR)/$(1)/original/$(call miter_field,$(MITER_ABSTRACT_$(2)),1).sv \
	  $(MITER_DIR)/$(1)/$(call miter_field,$(MITER_ABSTRACT_$(2)),1)_abstract.sv $(call miter_field,$(MITER_ABSTRACT_$(2)),2)
	cp $(MITER_CASES)/formal_product.v $(MITER_DIR)/$(1)/
endef

# $(1) patch, $(2) miter, $(3) unit
define miter_take
	for copy in original mutant; do \
	  sed -n '$(MITER_TAKE_$(2))' $(MITER_DIR)/$(1)/$$copy/$(3).sv > $(MITER_DIR)/$(1)/$(3)_$$copy.svh && \
	  test -s $(MITER_DIR)/$(1)/$(3)_$$copy.svh || exit 1; \
	done
	! cmp -s $(MITER_DIR)/$(1)/$(3)_original.svh $(MITER_DIR)/$(1)/$(3)_mutant.svh
	sed -n '/^+++/d; s/^+//p' $(call miter_patch,$(1)) > $(MITER_DIR)/$(1)/added_lines.txt
	test -s $(MITER_DIR)/$(1)/added_lines.txt
	while IFS= read -r line; do \
	  grep -Fxq -- "$$line" $(MITER_DIR)/$(1)/$(3)_mutant.svh || { echo "$(1): the miter does not take '$$line'" >&2; exit 1; }; \
	done < $(MITER_DIR)/$(1)/added_lines.txt
endef

# Surviving mutants
MITER_PROOFS = 6_bank_wdata:miter_gram:gram_store 107_basis_read:miter_basis:train_seq 12_enable_mac:miter_mac:dpd_tile \
  s1_106_busy_seen_low:miter_apb:apb_regs s3_11_comb_valid:miter_comb:mac_array \
  s2_100_lane_valid:miter_writeback:gram_store s1_11_cap_read_issued:miter_capture:sram_256x128 \
  s3_22_basis_addr_reset:miter_basis_addr:basis_gen s5_16_cap_read_issued:miter_capture:sram_256x128 \
  s5_27_bypass_reset:miter_output:actuator s5_103_read_pipe_reset:miter_weight:weight_window \
  s4_91_window_wait_gram:miter_window:core_regs s6_0_window_wait_gain:miter_window:core_regs \
  s6_7_comb_done:miter_comb:mac_array s6_6_order0_addr_reset:miter_basis_order0:basis_gen \
  s7_21_gain_write_reset:miter_gain:actuator s6_18_gain_model_write:miter_gain_model:fakeram7_64x28

# Must fail
MITER_BAD_PROOFS = 6_bank_wdata_bad:miter_gram:gram_store 107_basis_read_bad:miter_basis:train_seq 12_enable_mac_bad:miter_mac:dpd_tile \
  s1_106_busy_seen_low_bad:miter_apb:apb_regs s3_11_comb_valid_bad:miter_comb:mac_array \
  s2_100_lane_valid_bad:miter_writeback:gram_store s1_11_cap_read_issued_bad:miter_capture:sram_256x128 \
  s1_11_no_spacing:miter_capture:sram_256x128 s3_22_basis_addr_reset_bad:miter_basis_addr:basis_gen \
  s5_16_no_spacing:miter_capture:sram_256x128 s5_27_bypass_reset_bad:miter_output:actuator \
  s5_103_read_pipe_reset_bad:miter_weight:weight_window s4_91_window_wait_gram_bad:miter_window:core_regs \
  s6_0_window_wait_gain_bad:miter_window:core_regs s6_7_comb_done_bad:miter_comb:mac_array \
  s6_6_order0_addr_reset_bad:miter_basis_order0:basis_gen s7_21_gain_write_reset_bad:miter_gain:actuator \
  s6_18_gain_model_write_bad:miter_gain_model:fakeram7_64x28

# Must not pass: mutant 12 with the copies' products free of each other (the
# agreement of the abstract products taken out). Its data assertions must
# then fail in the induction step; depth 4 finds that within minutes.
MITER_PATCH_12_products_free = 12_enable_mac
MITER_EDIT_12_products_free = -e 's/^    assume (!(original\.g_lane\[l\]\.u_lane\.name``_a /    assume (1'"'"'b1 || !(original.g_lane[l].u_lane.name``_a /' \
  -e 's/^depth 12$$/depth 4/'
MITER_UNKNOWN_PROOFS = 12_products_free:miter_mac:dpd_tile

# The broken variant of mutant 106 runs with the ports' assertions alone,
# since it breaks the inner relation of req_seen_low_q long before a port
# shows it. The ports part only after a request is withdrawn over both
# synchronizers and a new one is raised, each edge two steps of the free
# clocks, so its base case runs deeper than the proof's 4 steps.
MITER_EDIT_s1_106_busy_seen_low_bad = -e '/^  \/\/ Inner state/,/^  end$$/d' -e 's/^depth 4$$/depth 16/'

# The broken variant of mutant 11 parts five edges after the reset, so its
# base case runs a little deeper than the proof
MITER_EDIT_s3_11_comb_valid_bad = -e 's/^depth 4$$/depth 8/'

# The clear of the broken variant of mutant 100 writes after both resets
# and three store edges, two steps each
MITER_EDIT_s2_100_lane_valid_bad = -e 's/^depth 4$$/depth 12/'

# The broken variant of mutant 11 (seed 1) runs with the lanes' assertions
# and no relation between the memories, so that its failure shows where a
# lane takes a sample. That needs a reset, a start over the command flops
# and five sequencer edges, two steps each.
MITER_EDIT_s1_11_cap_read_issued_bad = -e '/|| !running || (pass/d' -e '/`SAME(read_issued_q) || !seq_busy/d' -e 's/^depth 4$$/depth 24/'

# Must fail: mutant 11 (seed 1) with requests allowed in two cycles
# running, which the crossing never issues. A second start or an arm can
# then follow a start in the next cycle, before train_busy rises, and the
# relations between the commands and the sequencer fail.
MITER_PATCH_s1_11_no_spacing = s1_11_cap_read_issued
MITER_EDIT_s1_11_no_spacing = -e '/assume (!(cb_req && cb_req_prev));/d' -e 's/^depth 4$$/depth 16/'

# Mutant 16 (seed 5) is the change of mutant 11 (seed 1), and fails the same
# way without the spacing of requests
MITER_PATCH_s5_16_no_spacing = s5_16_cap_read_issued
MITER_EDIT_s5_16_no_spacing = $(MITER_EDIT_s1_11_no_spacing)

# Must not pass: mutant 100 without the sequencer's schedule, so that
# nothing keeps lane 4's flag set while the store writes back. The store's
# assertions must then fail in the induction step.
MITER_PATCH_s2_100_no_schedule = s2_100_lane_valid
MITER_EDIT_s2_100_no_schedule = -e '/^  \/\/ Lane 4 has a job/,/^  end$$/d'
MITER_UNKNOWN_PROOFS += s2_100_no_schedule:miter_writeback:gram_store

# The broken variant of mutant 22 (seed 3) runs with the memory pins'
# assertions and no relation of the pack state, so that its failure shows
# at a basis read of a training set. That needs a reset, a start over the
# command flops and two sequencer edges, two steps each.
MITER_EDIT_s3_22_basis_addr_reset_bad = -e '/^  \/\/ Pack state/,/^  end$$/d' -e 's/^depth 4$$/depth 12/'

# The broken variant of mutant 6 (seed 6) fails the same way at order 0
MITER_EDIT_s6_6_order0_addr_reset_bad = -e '/^  \/\/ Order 0 state/,/^  end$$/d' -e 's/^depth 4$$/depth 12/'

# The broken variant of mutant 27 (seed 5) runs with the stage's outputs
# alone, without the relation of the two bypass flags, so that its failure
# shows at the output of the first valid sample after a reset: a reset and
# nine edges of the valid pipeline, two steps each (step 19).
MITER_EDIT_s5_27_bypass_reset_bad = -e '/^  \/\/ The copies of CTRL.bypass differ only/,/^  end$$/d' -e 's/^depth 4$$/depth 20/'

# The broken variant of mutant 103 (seed 5) runs with the ports' assertions
# alone, so that its failure shows at the acknowledge of a weight read: a
# reset, a request over the crossing and four register edges, two steps each
MITER_EDIT_s5_103_read_pipe_reset_bad = -e '/^  \/\/ Inner state/,/^  end$$/d' -e 's/^depth 8$$/depth 28/'

# Must fail: mutant 103 (seed 5) with requests free of the crossing, which
# then can come in the cycle after a reset edge. The weight read that was
# in the pipe before the reset then completes that request at once. The
# reset takes two edges through the synchronizer and lasts two or more.
MITER_PATCH_s5_103_free_request = s5_103_read_pipe_reset
MITER_EDIT_s5_103_free_request = -e 's/^    \.cb_req         (cb_req),$$/    .cb_req         (),/' \
  -e 's/^  \/\/ Core registers and weight window of both copies$$/  assign cb_req = request_free;\n\n&/' \
  -e '/^  \/\/ Inner state/,/^  end$$/d' -e 's/^depth 8$$/depth 24/'
MITER_BAD_PROOFS += s5_103_free_request:miter_weight:weight_window

# The broken variant of mutant 91 (seed 4) runs with the ports' assertions
# alone, so that its failure shows at a Gram read that is never
# acknowledged: a reset, a request over the crossing and the read's seven
# edges, two steps each
MITER_EDIT_s4_91_window_wait_gram_bad = -e '/^  \/\/ Inner state/,/^  end$$/d' -e 's/^depth 8$$/depth 28/'

# The broken variant of mutant 0 (seed 6) fails the same way at a gain
# access, which takes fewer edges than a Gram read
MITER_EDIT_s6_0_window_wait_gain_bad = $(MITER_EDIT_s4_91_window_wait_gram_bad)

# The broken variant of mutant 18 (seed 6) powers up with memory 0 idle,
# so that its failure shows at a read of the actuator after the reset, which
# also writes the word: a reset and three edges of the transmit pipeline,
# two steps each
MITER_EDIT_s6_18_gain_model_write_bad = -e 's/^      assume (!(write && !enable));/      assume (!enable);/' \
  -e 's/^depth 4$$/depth 12/'

miter_field = $(word $(2),$(subst :, ,$(1)))

define miter_target
.PHONY: mutant-miter-$(call miter_field,$(1),1)
mutant-miter-$(call miter_field,$(1),1):
	$$(call miter_proof,$(call miter_field,$(1),1),$(call miter_field,$(1),2),$(call miter_field,$(1),3),$(2))
endef

$(foreach proof,$(MITER_PROOFS),$(eval $(call miter_target,$(proof),PASS)))
$(foreach proof,$(MITER_BAD_PROOFS),$(eval $(call miter_target,$(proof),FAIL)))
$(foreach proof,$(MITER_UNKNOWN_PROOFS),$(eval $(call miter_target,$(proof),UNKNOWN)))

mutant-miters: $(foreach proof,$(MITER_PROOFS),mutant-miter-$(call miter_field,$(proof),1))

mutant-miters-bad: $(foreach proof,$(MITER_BAD_PROOFS) $(MITER_UNKNOWN_PROOFS),mutant-miter-$(call miter_field,$(proof),1)) mutant-abstract-bad
	@echo "mutant-miters-bad: every broken patch failed with a counterexample"

# The abstraction of the products must stop on a lane that it cannot take
# whole: a count other than the lane's, a multiplication that its pattern
# misses, and an operand wider than formal_product takes. Each must fail
# with its own message.
ABSTRACT_BAD = $(MITER_DIR)/abstract_bad

.PHONY: mutant-abstract-bad
mutant-abstract-bad:
	rm -rf $(ABSTRACT_BAD)
	mkdir -p $(ABSTRACT_BAD)
	! python3 $(MITER_CASES)/abstract_products.py rtl/mac_lane.sv $(ABSTRACT_BAD)/count.sv 7 2> $(ABSTRACT_BAD)/count.log
	grep -q '8 products in rtl/mac_lane.sv, expected 7' $(ABSTRACT_BAD)/count.log
	sed 's/acc_i <= (first_product/acc_i <= 2 * (first_product/' rtl/mac_lane.sv > $(ABSTRACT_BAD)/left.sv
	! cmp -s rtl/mac_lane.sv $(ABSTRACT_BAD)/left.sv
	! python3 $(MITER_CASES)/abstract_products.py $(ABSTRACT_BAD)/left.sv $(ABSTRACT_BAD)/left_abstract.sv 8 2> $(ABSTRACT_BAD)/left.log
	grep -q 'a multiplication is left' $(ABSTRACT_BAD)/left.log
	sed 's/logic signed \[15:0\] a_i;/logic signed [19:0] a_i;/' rtl/mac_lane.sv > $(ABSTRACT_BAD)/wide.sv
	! cmp -s rtl/mac_lane.sv $(ABSTRACT_BAD)/wide.sv
	python3 $(MITER_CASES)/abstract_products.py $(ABSTRACT_BAD)/wide.sv $(ABSTRACT_BAD)/wide_abstract.sv 8
	! yosys -p 'read_verilog -formal $(MITER_CASES)/formal_product.v; read_slang rtl/dpd_pkg.sv $(ABSTRACT_BAD)/wide_abstract.sv --top mac_lane' > $(ABSTRACT_BAD)/wide.log 2>&1
	grep -q 'an operand of real_ii_high is wider than formal_product takes' $(ABSTRACT_BAD)/wide.log
	@echo "mutant-abstract-bad: each bad lane stopped the abstraction"
