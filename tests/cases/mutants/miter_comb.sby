[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_verilog -formal formal_product.v
read_slang dpd_pkg.sv train_seq.sv mac_lane_abstract.sv mac_array.sv mac_array_mutant.sv miter_comb.sv --top miter_comb
prep -top miter_comb

[files]
original/dpd_pkg.sv
original/train_seq.sv
mac_lane_abstract.sv
formal_product.v
original/mac_array.sv
mutant/mac_array_mutant.sv
miter_comb.sv
