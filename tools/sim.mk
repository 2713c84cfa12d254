# Gate-level simulation

# Run a testbench on netlists: $(NETLIST_SIM) TOP FILE_LIST, exit 1 on an error
NETLIST_SIM := tools/netlist_sim.sh
SIM_THREADS ?= 1
export SIM_THREADS
