# Simulator and layout commands of the scan, reset and Vt checks

RTL_SIMULATE = $(SIMULATOR) sim --threads 2 --build-threads 2 --seed 1
RTL_SIMULATE_RANDOM = $(RTL_SIMULATE) --two-state=random:$(1) --two-state-module acc_slice

# Gate runs are zero-delay, with the paths and timing checks of the kit's cell models off
GATE_SIMULATE = $(RTL_SIMULATE) -nospecify

WRITE_NETLIST = $(LAYOUT) -threads 1 -exit -no_init
