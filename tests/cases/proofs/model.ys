read_json miter.json
read_verilog -sv -formal harness.sv
prep -top harness
flatten
async2sync
chformal -assume -early
formalff -setundef -clk2ff -ff2anyinit
setundef -undriven -anyseq
opt -fast
techmap
opt -fast
dffunmap
aigmap
opt_clean
write_aiger -zinit miter.aig
