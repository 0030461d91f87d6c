# AIG of the settle harness. Registers without an initial value start anywhere, and the
# unrolling takes their first values as inputs.
read_rtlil gold.il
read_verilog settle.sv
prep -top settle
memory_map
opt_clean
async2sync
formalff -clk2ff -ff2anyinit
setundef -undriven -anyseq
flatten
opt -fast
techmap
opt -fast
simplemap
dffunmap
aigmap
opt_clean
write_aiger -zinit settle.aig
