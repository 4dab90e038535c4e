[options]
mode prove
depth 12
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal formal_clock.v formal_product.v
read_slang dpd_pkg.sv train_seq.sv mac_lane_abstract.sv mac_array.sv clock_gate.sv miter_mac.sv --top miter_mac
prep -top miter_mac

[files]
original/dpd_pkg.sv
original/train_seq.sv
mac_lane_abstract.sv
formal_product.v
original/mac_array.sv
original/clock_gate.sv
dpd_tile_original.svh
dpd_tile_mutant.svh
miter_mac.sv
formal_clock.v
