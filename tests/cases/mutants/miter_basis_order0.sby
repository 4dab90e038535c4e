[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal formal_clock.v
read_slang dpd_pkg.sv core_regs.sv capture_ctrl.sv basis_gen.sv train_seq.sv clock_gate.sv miter_basis_order0.sv --top miter_basis_order0
prep -top miter_basis_order0

[files]
original/dpd_pkg.sv
original/core_regs.sv
original/capture_ctrl.sv
original/basis_gen.sv
original/train_seq.sv
original/clock_gate.sv
basis_gen_original.svh
basis_gen_mutant.svh
miter_basis_order0.sv
formal_clock.v
