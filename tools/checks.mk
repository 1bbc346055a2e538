# PROJECT CHECKS
# Each target reads databases that other targets build and never builds them, so a missing
# database fails its check.

CHECKS_DIR ?= $(BUILD)/checks
CHECKS_OPENROAD ?= openroad
CHECKS_POPPY ?= poppy
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 1800
CHECKS_ASAP7 := $(FLOW_HOME)/platforms/asap7
CHECKS_CELL_LEFS := $(addprefix $(CHECKS_ASAP7)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_64x64.lef fakeregfile_128x64.lef)
CHECKS_MACRO_MODELS := $(sort $(wildcard tb/macros/*.v))
CHECKS_BANK_LEF ?= $(BUILD)/bank/views/amu_bank.lef
# The simulator's file list: timing checks of the cell models off, cell models read as libraries
POPPY_LIST_OPTIONS := --list-option=-nospecify --library-option=-v

.PHONY: checks check-bank-layout check-tile-layout scan-sim-tile reset-check-bank reset-check-tile \
  check-bench-figures check-bank-layout-stages check-tile-layout-stages

checks:
	@status=0; for target in check-bank-layout check-tile-layout ir-tile scan-sim-tile reset-check-bank reset-check-tile \
	  check-bench-figures; do $(MAKE) --no-print-directory $$target || { echo "FAIL $$target"; status=1; }; done; \
	  exit $$status

# LAYOUT
# $(1) level, $(2) targets file, $(3) stage:database pairs, $(4) environment of the level
define check_layout
	@mkdir -p $(CHECKS_DIR)/$(1)
	@status=0; for stage in $(3); do \
	  log=$(CHECKS_DIR)/$(1)/layout_$${stage%%:*}.log; \
	  env $(4) BLOCK_TARGETS=$(2) CHECK_STAGE=$${stage%%:*} CHECK_DEF=$${stage#*:} \
	    timeout $(CHECKS_TIMEOUT) $(CHECKS_OPENROAD) -no_splash -threads $(CHECKS_THREADS) \
	    -exit flow/scripts/check_floorplan.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|stage|floorplan:)' $$log; \
	  grep -q '^floorplan: ' $$log || tail -n 5 $$log; \
	  grep -q '^floorplan: .* 0 failed$$' $$log || status=1; \
	done; exit $$status
endef

BANK_LAYOUT_STAGES ?= floorplan:$(BUILD)/bank/pnr/1_floorplan.def routed:$(BUILD)/bank/pnr/final.def
BANK_ROUTED_NETLIST ?= $(BUILD)/bank/pnr/final.v
TILE_LAYOUT_STAGES ?= floorplan:$(BUILD)/tile/pnr/1_floorplan.def placed:$(BUILD)/tile/pnr/3_2_place.def \
  routed:$(BUILD)/tile/pnr/final.def
TILE_ROUTED_NETLIST ?= $(BUILD)/tile/pnr/final.v

check-bank-layout:
	@status=0; \
	$(MAKE) --no-print-directory check-bank-layout-stages || status=1; \
	python3 scripts/check_slvt.py --targets flow/bank/targets.tcl --netlist $(BANK_ROUTED_NETLIST) --top amu_bank \
	  $(addprefix --lef ,$(CHECKS_CELL_LEFS)) || status=1; \
	exit $$status

check-bank-layout-stages:
	$(call check_layout,bank,flow/bank/targets.tcl,$(BANK_LAYOUT_STAGES),BLOCK_CONFIG=flow/bank/config.tcl)

check-tile-layout:
	@status=0; \
	$(MAKE) --no-print-directory check-tile-layout-stages || status=1; \
	python3 scripts/check_slvt.py --targets flow/tile/targets.tcl --netlist $(TILE_ROUTED_NETLIST) --top amu_tile \
	  $(addprefix --lef ,$(CHECKS_CELL_LEFS) $(CHECKS_BANK_LEF)) || status=1; \
	exit $$status

check-tile-layout-stages:
	$(call check_layout,tile,flow/tile/targets.tcl,$(TILE_LAYOUT_STAGES),CHECK_EXTRA_LEFS=$(CHECKS_BANK_LEF) \
	  CHECK_SETTINGS="$(wildcard flow/tile/*.tcl)")

# SCAN SHIFT THROUGH THE TILE
# The banks' own chains run through u_bank0 to u_bank3, so the bank's routed netlist is read
# with the tile's. A chain over the limit, up to SCAN_TILE_LONGEST flops, is told from a broken
# one; a longer one shows as broken.
SCAN_TILE_NETLISTS ?= $(TILE_ROUTED_NETLIST) $(BANK_ROUTED_NETLIST)
SCAN_TILE_DIR ?= $(CHECKS_DIR)/scan_tile
SCAN_TILE_LONGEST ?= 1000
SCAN_TILE_SEED ?= 1
SCAN_TILE_TIMEOUT ?= 3600

scan-sim-tile:
	@mkdir -p $(SCAN_TILE_DIR)
	python3 flow/scripts/scan_shift.py bench $(addprefix --netlist ,$(SCAN_TILE_NETLISTS)) --top amu_tile \
	  --out $(SCAN_TILE_DIR) --models $(CHECKS_ASAP7)/verilog/stdcell $(addprefix --macro ,$(CHECKS_MACRO_MODELS)) \
	  --targets flow/tile/targets.tcl --longest $(SCAN_TILE_LONGEST) --window 100 --clock clk --clock pclk \
	  --seed $(SCAN_TILE_SEED) $(POPPY_LIST_OPTIONS)
	timeout $(SCAN_TILE_TIMEOUT) $(CHECKS_POPPY) sim -f $(SCAN_TILE_DIR)/files.f --top scan_shift_tb \
	  --seed $(SCAN_TILE_SEED) --threads $(CHECKS_THREADS) > $(SCAN_TILE_DIR)/sim.log 2>&1 \
	  || { tail -n 20 $(SCAN_TILE_DIR)/sim.log; exit 1; }
	python3 flow/scripts/scan_shift.py check --bench $(SCAN_TILE_DIR)/bench.json --log $(SCAN_TILE_DIR)/sim.log \
	  --report $(SCAN_TILE_DIR)/chains.tsv

# FOUR-STATE RESET
# Every flop and SRAM output starts unknown. Data inputs stay unknown, the handshake inputs are
# held low and the mesh stop's ready rises two cycles after the core reset.
RESET_IDLE_INPUTS := --low '*valid' --low '*credit' --low apb_psel --low apb_penable --low apb_pwrite \
  --low scan_en --low test_mode --raised 'rsp*_ready'
BANK_RESET_NETLISTS ?= $(BUILD)/bank/synth/amu_bank.v
TILE_RESET_NETLISTS ?= $(BUILD)/tile/synth/amu_tile.v $(BUILD)/bank/synth/amu_bank.v

# $(1) level, $(2) top, $(3) view (rtl or gates), $(4) bench options
define reset_check
	@mkdir -p $(CHECKS_DIR)/reset_$(1)_$(3)
	python3 scripts/reset_check.py bench --top $(2) --targets flow/$(1)/targets.tcl --out $(CHECKS_DIR)/reset_$(1)_$(3) \
	  $(addprefix --macro ,$(CHECKS_MACRO_MODELS)) $(RESET_IDLE_INPUTS) $(POPPY_LIST_OPTIONS) $(4)
	timeout $(CHECKS_TIMEOUT) $(CHECKS_POPPY) sim -f $(CHECKS_DIR)/reset_$(1)_$(3)/files.f --top reset_check_tb --seed 1 \
	  --threads $(CHECKS_THREADS) > $(CHECKS_DIR)/reset_$(1)_$(3)/sim.log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/reset_$(1)_$(3)/sim.log; exit 1; }
	python3 scripts/reset_check.py check --bench $(CHECKS_DIR)/reset_$(1)_$(3)/bench.json \
	  --log $(CHECKS_DIR)/reset_$(1)_$(3)/sim.log
endef

reset-check-bank:
	$(call reset_check,bank,amu_bank,rtl,--design designs/bank.json $(addprefix --macro ,$(wildcard tb/cells/*.v)))
	$(call reset_check,bank,amu_bank,gates,$(addprefix --netlist ,$(BANK_RESET_NETLISTS)) \
	  --models $(CHECKS_ASAP7)/verilog/stdcell)

reset-check-tile:
	$(call reset_check,tile,amu_tile,rtl,--design design.json $(addprefix --macro ,$(wildcard tb/cells/*.v)))
	$(call reset_check,tile,amu_tile,gates,$(addprefix --netlist ,$(TILE_RESET_NETLISTS)) \
	  --models $(CHECKS_ASAP7)/verilog/stdcell)

# TESTBENCH FIGURES
# With BENCH_RUN set, the figures of that sign-off bench run are judged and nothing is run.
BENCH_RUN ?=
BENCH_FIGURES_DIR ?= $(CHECKS_DIR)/bench

check-bench-figures:
ifeq ($(BENCH_RUN),)
	@mkdir -p $(CHECKS_DIR)
	signoff run signoff/tile.toml -j $(CHECKS_THREADS) --only bench --out $(BENCH_FIGURES_DIR) \
	  > $(CHECKS_DIR)/bench.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/bench.log; exit 1; }
	python3 scripts/check_bench_figures.py --targets flow/tile/targets.tcl --run $(BENCH_FIGURES_DIR)
else
	python3 scripts/check_bench_figures.py --targets flow/tile/targets.tcl --run $(BENCH_RUN)
endif
