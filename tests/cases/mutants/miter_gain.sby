[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal formal_clock.v formal_gain_ram.v
read_slang sram_64x28.sv miter_gain.sv --top miter_gain
prep -top miter_gain

[files]
original/sram_64x28.sv
actuator_original.svh
actuator_mutant.svh
miter_gain.sv
formal_clock.v
formal_gain_ram.v
