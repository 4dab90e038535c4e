[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal formal_clock.v
read_slang dpd_pkg.sv core_regs.sv capture_ctrl.sv train_seq.sv mac_array.sv sram_256x128.sv sram_256x128_mutant.sv clock_gate.sv miter_capture.sv --top miter_capture
prep -top miter_capture

[files]
original/dpd_pkg.sv
original/core_regs.sv
original/capture_ctrl.sv
original/train_seq.sv
original/mac_array.sv
original/sram_256x128.sv
original/clock_gate.sv
mutant/sram_256x128_mutant.sv
miter_capture.sv
formal_clock.v
