# AMU tile build

SHELL := /bin/bash
.DEFAULT_GOAL := all
BUILD := build

# KIT AND FLOW FOLDERS
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

RTL_FILES := $(sort $(wildcard rtl/*.v))
MACRO_MODELS := $(sort $(wildcard tb/macros/*.v))

# TOOL RULES
include $(sort $(wildcard tools/*.mk))
-include model/model.mk

.PHONY: all lint bench ci ci-function ci-bank ci-tile design-json signoff clean

all: place-bank place-tile

SIGNOFF_JOBS ?= 4

# The checks of the sign-off command that CI runs on each routed level: legal placement and
# macros, a connected grid, routing rules and opens, and slack at every corner. Constraints,
# unconstrained endpoints and unmatched exceptions are judged by the early run. Pending rows
# still apply.
LAYOUT_CHECKS := placement,macros,grid,routing,slack
BANK_PLACED := $(BUILD)/bank/pnr/4_place
TILE_PLACED := $(BUILD)/tile/pnr/3_2_place

# DESIGN DESCRIPTIONS
# design.json and designs/bank.json are written by scripts/design_json.py; CI fails when the
# committed copies differ from what the script writes.
design-json:
	python3 scripts/design_json.py

# RTL LINT
lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME --top-module amu_tile \
	  $(RTL_FILES) $(MACRO_MODELS) tb/cells/*.v

# FUNCTION
bench:
	signoff run signoff/tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/tile.bench

# PLACED NETLISTS
# The equivalence check compares the netlist of the last layout stage with the RTL.
$(BANK_PLACED).v: $(BANK_PLACED).def flow/scripts/write_netlist.tcl
	NETLIST_DEF=$< NETLIST_OUT=$@ openroad -no_splash -exit flow/scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; rm -f $@; exit 1; }

$(TILE_PLACED).v: $(TILE_PLACED).def flow/scripts/write_netlist.tcl
	NETLIST_DEF=$< NETLIST_OUT=$@ NETLIST_EXTRA_LEFS=$(BUILD)/bank/views/amu_bank.lef \
	  openroad -no_splash -exit flow/scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; rm -f $@; exit 1; }

# CONTINUOUS INTEGRATION
ci: tools-present ci-function ci-bank ci-tile

ci-function:
	python3 scripts/design_json.py --check
	signoff run signoff/bank.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bank.function
	signoff run signoff/tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/tile.function
	$(MAKE) check-bench-figures BENCH_RUN=$(BUILD)/signoff/tile.function

ci-bank:
	$(MAKE) synth-bank
	$(MAKE) place-bank
	$(MAKE) check-bank
	$(MAKE) reset-check-bank
	python3 scripts/check_placed_slack.py bank $(BUILD)/bank/pnr/reports/4_place_timing.txt signoff/pending
	signoff run signoff/bank.toml -j $(SIGNOFF_JOBS) --early $(BANK_PLACED).def --out $(BUILD)/signoff/bank.early
	$(MAKE) finish-bank
	$(MAKE) check-bank-layout
	$(MAKE) scan-sim-bank
	$(MAKE) eqcheck-bank BANK_EQ_NETLIST=$(BUILD)/bank/pnr/final.v
	signoff run signoff/bank.toml -j $(SIGNOFF_JOBS) --only $(LAYOUT_CHECKS) --out $(BUILD)/signoff/bank.layout

ci-tile:
	$(MAKE) views-bank
	$(MAKE) synth-tile
	$(MAKE) place-tile
	python3 scripts/check_placed_slack.py tile $(BUILD)/tile/pnr/reports/place_timing.txt signoff/pending
	$(MAKE) $(TILE_PLACED).v
	$(MAKE) check-tile-layout TILE_LAYOUT_STAGES="floorplan:$(BUILD)/tile/pnr/1_floorplan.def placed:$(TILE_PLACED).def" \
	  TILE_ROUTED_NETLIST=$(TILE_PLACED).v
	$(MAKE) reset-check-tile
	$(MAKE) eqcheck-tile TILE_EQ_NETLIST=$(TILE_PLACED).v
	signoff run signoff/tile.toml -j $(SIGNOFF_JOBS) --early $(TILE_PLACED).def --out $(BUILD)/signoff/tile.early

# SIGN-OFF
# Every level from its RTL to GDS, each level's whole sign-off run, bank first, then the
# project's checks and the flat timing of the tile with its banks.
signoff:
	$(MAKE) synth-bank
	$(MAKE) layout-bank
	signoff run signoff/bank.toml -j $(SIGNOFF_JOBS)
	$(MAKE) synth-tile
	$(MAKE) layout-tile
	signoff run signoff/tile.toml -j $(SIGNOFF_JOBS)
	$(MAKE) checks
	$(MAKE) flat-timing

clean:
	rm -rf $(BUILD)/*
