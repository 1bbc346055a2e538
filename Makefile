# AMU tile build

SHELL := /bin/bash
.DEFAULT_GOAL := all
BUILD := build

RTL_FILES := $(sort $(wildcard rtl/*.v))
MACRO_MODELS := $(sort $(wildcard tb/macros/*.v))

# TOOL RULES
include $(sort $(wildcard tools/*.mk))
-include model/model.mk

.PHONY: all lint bench ci signoff clean

all: place-bank place-tile

# RTL LINT
lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME --top-module amu_tile \
	  $(RTL_FILES) $(MACRO_MODELS) tb/cells/*.v

# FUNCTION
bench:
	signoff run signoff/tile.toml --only lock,design,bench --out $(BUILD)/signoff/tile.bench

ci:
	.ci/checks

clean:
	rm -rf $(BUILD)/*
