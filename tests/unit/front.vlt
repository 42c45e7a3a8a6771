`verilator_config
// the type table write compares a two-bit address field with the integer loop index
lint_off -rule WIDTHEXPAND -file "*rtl/field_scheduler.v" -match "*LHS's SEL generates 2 bits*"
