`verilator_config
// the cell models are the kit's behaviour, not design code
lint_off -rule LATCH -file "*tb/models/*"
// the package serves every unit, and no unit reads all of it
lint_off -rule UNUSEDPARAM -file "*lzd_pkg.sv"
