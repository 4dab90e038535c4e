[options]
mode prove
depth 8
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal formal_clock.v formal_gain_ram.v
read_slang dpd_pkg.sv sync_2ff.sv reset_sync.sv apb_regs.sv core_regs.sv core_regs_mutant.sv sram_64x28.sv actuator.sv weight_window.sv gram_store.sv clock_gate.sv miter_window.sv --top miter_window
prep -top miter_window

[files]
original/dpd_pkg.sv
original/sync_2ff.sv
original/reset_sync.sv
original/apb_regs.sv
original/core_regs.sv
mutant/core_regs_mutant.sv
original/sram_64x28.sv
original/actuator.sv
original/weight_window.sv
original/gram_store.sv
original/clock_gate.sv
miter_window.sv
formal_clock.v
formal_gain_ram.v
