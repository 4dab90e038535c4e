[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal formal_clock.v
read_slang fakeram7_64x28.sv fakeram7_64x28_mutant.sv sram_64x28.sv actuator.sv miter_gain_model.sv --top miter_gain_model
prep -top miter_gain_model

[files]
original/fakeram7_64x28.sv
mutant/fakeram7_64x28_mutant.sv
original/sram_64x28.sv
original/actuator.sv
miter_gain_model.sv
formal_clock.v
