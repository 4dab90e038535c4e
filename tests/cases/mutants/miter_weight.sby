[options]
mode prove
depth 8
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal formal_clock.v
read_slang dpd_pkg.sv sync_2ff.sv reset_sync.sv apb_regs.sv core_regs.sv weight_window.sv weight_window_mutant.sv miter_weight.sv --top miter_weight
prep -top miter_weight

[files]
original/dpd_pkg.sv
original/sync_2ff.sv
original/reset_sync.sv
original/apb_regs.sv
original/core_regs.sv
original/weight_window.sv
mutant/weight_window_mutant.sv
miter_weight.sv
formal_clock.v
