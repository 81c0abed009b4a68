`verilator_config

// The clock gate cell model holds its enable in a latch, as the cell does.
lint_off -rule LATCH -file "*tb/models/ICGx1_ASAP7_75t_R.v"
