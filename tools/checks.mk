# Simulator of the project's own checks

# Run a file list in four states with the top module tb, the cells' specify blocks off
CHECKS_SIMULATOR = poppy sim --threads $(CHECKS_THREADS) -nospecify --top tb -f
