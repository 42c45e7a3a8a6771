read_verilog -sv -formal decimal_miter.sv
read_verilog clock_gate_model.v
read_verilog reference/decimal_prefix_or.v reference/decimal_csa_tree.v reference/decimal_converter.v
read_verilog design/decimal_prefix_or.v design/decimal_csa_tree.v design/decimal_converter.v
hierarchy -check -top decimal_converter_miter
proc
flatten
opt_clean
opt -full
opt_merge -share_all
opt -full
async2sync
dffunmap
opt_clean
stat
write_smt2 -wires miter.smt2
