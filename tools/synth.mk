# SYNTHESIS AND EQUIVALENCE

SYNTH_RTL ?= $(sort $(wildcard rtl/*.v))
SYNTH_THREADS ?= 4
SYNTH_TIMEOUT ?= 3600
EQCHECK_TIMEOUT ?= 7200

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
ASAP7_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
  SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
SYNTH_LIBS := $(addprefix $(ASAP7_LIB)/asap7sc7p5t_,$(subst %,LVT,$(ASAP7_GROUPS)) $(subst %,SLVT,$(ASAP7_GROUPS))) \
  $(ASAP7_LIB)/fakeregfile_64x64.lib $(ASAP7_LIB)/fakeregfile_128x64.lib
SYNTH_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_LEF)/fakeregfile_64x64.lef $(ASAP7_LEF)/fakeregfile_128x64.lef

BANK_SYNTH := build/bank/synth
TILE_SYNTH := build/tile/synth

# Modules kept as units in each level's netlist, which the tile's floorplan fences by name,
# and modules whose logic keeps its written form. The tile's reset synchronizers keep their
# test_mode multiplexer as one cell, which the functional case analysis cuts.
BANK_KEEP_HIERARCHY :=
BANK_DONT_TOUCH_MODULES :=
TILE_KEEP_HIERARCHY := amu_ingress amu_request_switch amu_response_switch amu_apb_regs \
  amu_pass_stage amu_reset_sync amu_clock_gate
TILE_DONT_TOUCH_MODULES := amu_reset_sync

BANK_EQ_NETLIST ?= $(BANK_SYNTH)/amu_bank.v
TILE_EQ_NETLIST ?= $(TILE_SYNTH)/amu_tile.v

export SYNTH_LIBS SYNTH_LEFS SYNTH_THREADS

.PHONY: synth-bank synth-tile eqcheck-bank eqcheck-tile cells FORCE

FORCE:

synth-bank: $(BANK_SYNTH)/amu_bank.v
synth-tile: $(TILE_SYNTH)/amu_tile.v

# INPUT STAMPS
# A stamp holds the sha256 of every input and is rewritten only when that content changes,
# so a new date alone never starts a synthesis.
define input_stamp
	@mkdir -p $(@D)
	@{ gatesyn --version && echo $(SYNTH_LIBS) $(SYNTH_LEFS) && sha256sum $(1); } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BANK_SYNTH)/inputs.sha256: FORCE
	$(call input_stamp,$(SYNTH_RTL) constraints/bank_func.sdc tools/synth.tcl tools/synth.mk)

$(TILE_SYNTH)/inputs.sha256: FORCE
	$(call input_stamp,$(SYNTH_RTL) constraints/tile_func.sdc tools/synth.tcl tools/synth.mk)

# NETLISTS
$(BANK_SYNTH)/amu_bank.v: $(BANK_SYNTH)/inputs.sha256
	rm -rf $(BANK_SYNTH)/stages
	SYNTH_TOP=amu_bank SYNTH_OUT=$(BANK_SYNTH) SYNTH_BLACKBOX= SYNTH_SDC=constraints/bank_func.sdc \
	SYNTH_KEEP_HIERARCHY="$(BANK_KEEP_HIERARCHY)" SYNTH_DONT_TOUCH_MODULES="$(BANK_DONT_TOUCH_MODULES)" \
	SYNTH_RTL="$(SYNTH_RTL)" timeout $(SYNTH_TIMEOUT) gatesyn --run-record $(BANK_SYNTH)/run.json tools/synth.tcl > $(BANK_SYNTH)/synth.log 2>&1 \
	  || { tail -n 30 $(BANK_SYNTH)/synth.log; rm -f $@; exit 1; }
	@cat $(BANK_SYNTH)/cells.txt

$(TILE_SYNTH)/amu_tile.v: $(TILE_SYNTH)/inputs.sha256
	rm -rf $(TILE_SYNTH)/stages
	SYNTH_TOP=amu_tile SYNTH_OUT=$(TILE_SYNTH) SYNTH_BLACKBOX=amu_bank SYNTH_SDC=constraints/tile_func.sdc \
	SYNTH_KEEP_HIERARCHY="$(TILE_KEEP_HIERARCHY)" SYNTH_DONT_TOUCH_MODULES="$(TILE_DONT_TOUCH_MODULES)" \
	SYNTH_RTL="$(SYNTH_RTL)" timeout $(SYNTH_TIMEOUT) gatesyn --run-record $(TILE_SYNTH)/run.json tools/synth.tcl > $(TILE_SYNTH)/synth.log 2>&1 \
	  || { tail -n 30 $(TILE_SYNTH)/synth.log; rm -f $@; exit 1; }
	@cat $(TILE_SYNTH)/cells.txt

cells: $(BANK_SYNTH)/amu_bank.v $(TILE_SYNTH)/amu_tile.v
	@cat $(BANK_SYNTH)/cells.txt
	@echo
	@cat $(TILE_SYNTH)/cells.txt

# EQUIVALENCE
eqcheck-bank: $(BANK_EQ_NETLIST) $(BANK_SYNTH)/amu_bank.v
	EQCHECK_TIMEOUT=$(EQCHECK_TIMEOUT) tools/eqcheck/run.sh amu_bank $(BANK_EQ_NETLIST) $(BANK_SYNTH)/eqcheck \
	  $(BANK_SYNTH)/stages "" clk $(SYNTH_RTL)

eqcheck-tile: $(TILE_EQ_NETLIST) $(TILE_SYNTH)/amu_tile.v
	EQCHECK_TIMEOUT=$(EQCHECK_TIMEOUT) tools/eqcheck/run.sh amu_tile $(TILE_EQ_NETLIST) $(TILE_SYNTH)/eqcheck \
	  $(TILE_SYNTH)/stages amu_bank "clk pclk" $(SYNTH_RTL)
