# Simulator of the workload run on the netlists

# Run a file list with the testbench and the port trace as tops, the cells' specify blocks off
NETLIST_WORKLOAD_SIMULATOR = $(SIMULATE) --threads $(NETLIST_WORKLOAD_THREADS) --build-threads $(NETLIST_WORKLOAD_THREADS) \
  -nospecify --top lzd_tb --top netlist_workload_probe -f
