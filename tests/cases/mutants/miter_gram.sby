[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang dpd_pkg.sv gram_store.sv gram_store_mutant.sv miter_gram.sv --top miter_gram
prep -top miter_gram

[files]
original/dpd_pkg.sv
original/gram_store.sv
mutant/gram_store_mutant.sv
miter_gram.sv
