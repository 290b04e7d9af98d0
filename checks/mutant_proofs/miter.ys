read_slang common.sv gold.sv mutant.sv miter.sv --top pair
hierarchy -top pair
proc
flatten
memory -nomap
memory_map
opt -fast
async2sync
techmap
opt -fast
dffunmap
opt_expr
opt_clean
setundef -zero -undriven -init
aigmap
opt_clean
stat
write_aiger -zinit -map miter.map miter.aig
