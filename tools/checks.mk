# FOUR-STATE SIMULATION
# The check scripts run these commands through sh. Each reads its file list from SIM_FILES, its top
# from SIM_TOP and any plusargs from SIM_ARGS.
CHECK_SIM_THREADS := 4
export CHECK_SIM := poppy sim -f "$$SIM_FILES" --top "$$SIM_TOP" --seed 1 --threads $(CHECK_SIM_THREADS) $$SIM_ARGS

# Netlists run at zero delay with the kit's cell models, whose specify blocks are left out.
export CHECK_GATE_SIM := $(CHECK_SIM) -nospecify
export CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# PLACED NETLIST
# $(call write_placed_netlist,ODB,NETLIST)
write_placed_netlist = ODB_FILE=$(1) NETLIST_FILE=$(2) $(call pnr_script,tests/scan/write_netlist.tcl) \
	> $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
