[options]
mode prove
depth 16
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal formal_clock.v
read_slang dpd_pkg.sv train_seq.sv train_seq_mutant.sv sram_256x128.sv clock_gate.sv miter_basis.sv --top miter_basis
prep -top miter_basis

[files]
original/dpd_pkg.sv
original/train_seq.sv
original/sram_256x128.sv
original/clock_gate.sv
mutant/train_seq_mutant.sv
miter_basis.sv
formal_clock.v
