[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal formal_clock.v
read_slang dpd_pkg.sv sync_2ff.sv apb_regs.sv apb_regs_mutant.sv miter_apb.sv --top miter_apb
prep -top miter_apb

[files]
original/dpd_pkg.sv
original/sync_2ff.sv
original/apb_regs.sv
mutant/apb_regs_mutant.sv
miter_apb.sv
formal_clock.v
