[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc yices

[script]
read_slang dpd_pkg.sv train_seq.sv gram_store.sv gram_store_mutant.sv miter_writeback.sv --top miter_writeback
prep -top miter_writeback

[files]
original/dpd_pkg.sv
original/train_seq.sv
original/gram_store.sv
mutant/gram_store_mutant.sv
miter_writeback.sv
