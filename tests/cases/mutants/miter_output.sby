[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal formal_clock.v formal_gain_ram.v
read_slang sram_64x28.sv actuator.sv miter_output.sv --top miter_output
prep -top miter_output

[files]
original/sram_64x28.sv
original/actuator.sv
actuator_original.svh
actuator_mutant.svh
miter_output.sv
formal_clock.v
formal_gain_ram.v
