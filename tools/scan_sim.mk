# SCAN SHIFT SIMULATION

POPPY ?= poppy
SCAN_SIM_NETLIST ?= build/bank/pnr/final.v
SCAN_SIM_DIR ?= build/bank/scan_sim
SCAN_SIM_SEED ?= 1
SCAN_SIM_TIMEOUT ?= 1800

.PHONY: scan-sim-bank

scan-sim-bank: $(SCAN_SIM_NETLIST) flow/scripts/scan_shift.py flow/bank/targets.tcl
	@mkdir -p $(SCAN_SIM_DIR)
	python3 flow/scripts/scan_shift.py bench --netlist $(SCAN_SIM_NETLIST) --top amu_bank --out $(SCAN_SIM_DIR) \
	  --models $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(addprefix --macro ,$(sort $(wildcard tb/macros/*.v))) \
	  --targets flow/bank/targets.tcl --seed $(SCAN_SIM_SEED) --list-option=-nospecify --library-option=-v
	timeout $(SCAN_SIM_TIMEOUT) $(POPPY) sim -f $(SCAN_SIM_DIR)/files.f --top scan_shift_tb --seed $(SCAN_SIM_SEED) \
	  > $(SCAN_SIM_DIR)/sim.log 2>&1 || { tail -n 20 $(SCAN_SIM_DIR)/sim.log; exit 1; }
	python3 flow/scripts/scan_shift.py check --bench $(SCAN_SIM_DIR)/bench.json --log $(SCAN_SIM_DIR)/sim.log \
	  --report $(SCAN_SIM_DIR)/chains.tsv
