`verilator_config

// The clock gate cell model holds its enable in a latch, as the cell does.
lint_off -rule LATCH -file "*tb/models/ICGx1_ASAP7_75t_R.v"

// The package serves every unit, and no unit reads all of it.
lint_off -rule UNUSEDPARAM -file "*rtl/lzd_pkg.sv"

// The testbenches drive the design with nonblocking assignments from their initial blocks.
lint_off -rule INITIALDLY -file "*tests/unit/lane/tb_*"
