read_verilog clock_gate_model.v
read_verilog reference/decimal_prefix_or.v reference/decimal_csa_tree.v reference/decimal_converter.v
read_verilog design/decimal_prefix_or.v design/decimal_csa_tree.v design/decimal_converter.v
hierarchy -check
proc
flatten
delete clock_gate decimal_prefix_or decimal_prefix_or_reference decimal_csa_tree decimal_csa_tree_reference
opt_clean

# every register cut into its output and next value, the sums and carries of stages 7 and 8 left out
expose -dff -evert-dff
delete -output w:s7_sum.d w:s7_carry.d w:s8_sum.d w:s8_carry.d
rename -hide w:s7_sum.d w:s7_carry.d w:s8_sum.d w:s8_carry.d w:low_* w:full_* w:u_low_tree.* w:u_full_tree.*
opt

equiv_make decimal_converter_reference decimal_converter equiv
hierarchy -top equiv
equiv_simple
equiv_status
equiv_status -assert
