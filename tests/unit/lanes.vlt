`verilator_config
// kit cell models carry specify blocks and unused pins
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
// type and reserved descriptor bits are decoded upstream
lint_off -rule UNUSEDSIGNAL -file "*rtl/decimal_converter.v" -match "*'descriptor'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/timestamp_parser.v" -match "*'descriptor'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/timestamp_parser.v" -match "*'format_mask'*"
// a scan's last node only feeds the bit beside it
lint_off -rule UNUSEDSIGNAL -file "*rtl/decimal_converter.v" -match "*'text_up_to'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/decimal_converter.v" -match "*'text_from'*"
// rows past a level's count are padding, and carries out of the top bit wrap
lint_off -rule UNUSEDSIGNAL -file "*rtl/decimal_csa_tree.v"
// the tree levels share one vector, each level reads only the one below
lint_off -rule UNOPTFLAT -file "*rtl/decimal_csa_tree.v"
