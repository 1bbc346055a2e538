# BANK LAYOUT

LAYPNR ?= laypnr
OPENROAD ?= openroad
PYTHON_EXE ?= python3
PNR_THREADS ?= 4
ROUTE_THREADS ?= 8
PNR_TIMEOUT ?= 3600

BANK_PNR = build/bank/pnr
BANK_VIEWS = build/bank/views
BANK_PNR_NETLIST ?= build/bank/synth/amu_bank.v
BANK_PNR_SDC ?= constraints/bank_func.sdc
BANK_SDC_PARTS = $(BANK_PNR_SDC) $(filter-out $(BANK_PNR_SDC),$(wildcard $(dir $(BANK_PNR_SDC))*.sdc))
BANK_FLOW_COMMON = flow/lib/flow.tcl flow/bank/config.tcl flow/bank/setup.tcl tools/pnr.mk

.PHONY: floorplan-bank pdn-bank global-place-bank place-bank cts-bank groute-bank route-bank finish-bank \
  eco-bank views-bank picture-bank check-bank clocks-bank layout-bank FORCE

FORCE:

floorplan-bank: $(BANK_PNR)/1_floorplan.odb
pdn-bank: $(BANK_PNR)/2_pdn.odb
global-place-bank: $(BANK_PNR)/3_global_place.odb
place-bank: $(BANK_PNR)/4_place.odb
cts-bank: $(BANK_PNR)/5_cts.odb
groute-bank: $(BANK_PNR)/6_groute.odb
route-bank: $(BANK_PNR)/7_route.odb
finish-bank: $(BANK_PNR)/final.gds

# The whole layout: GDS, views for the tile, clock report, picture and scan shift
layout-bank: finish-bank views-bank clocks-bank picture-bank scan-sim-bank

# STAGE KEYS
# A key holds the sha256 of a stage's inputs and the key before it, and is
# rewritten only when that changes, so a new date alone redoes no stage.
# $(1) key file, $(2) files whose content it covers
define pnr_key
	@mkdir -p $(dir $(1))
	@{ $(LAYPNR) -version; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(1) stage, $(2) script, $(3) threads if not PNR_THREADS; runs one laypnr process on the bank
# and adds its wall time to the stage's report
define pnr_stage
	@mkdir -p $(BANK_PNR)/logs
	@start=$$(date +%s); PNR_RESULTS=$(BANK_PNR) BANK_NETLIST=$(BANK_PNR_NETLIST) BANK_SDC=$(BANK_PNR_SDC) \
	  timeout $(PNR_TIMEOUT) $(LAYPNR) -threads $(or $(3),$(PNR_THREADS)) -exit $(2) > $(BANK_PNR)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(BANK_PNR)/logs/$(1).log; rm -f $(BANK_PNR)/$(1).odb; exit 1; }; \
	  echo "$(1) wall_seconds $$(( $$(date +%s) - start ))" >> $(BANK_PNR)/reports/stage_times.txt
	@cat $(BANK_PNR)/reports/$(1).txt
endef

$(BANK_PNR)/1_floorplan.key: FORCE | $(BANK_PNR_NETLIST)
	$(call pnr_key,$@,$(BANK_PNR_NETLIST) $(BANK_SDC_PARTS) $(BANK_FLOW_COMMON) flow/bank/floorplan.tcl \
	  flow/scripts/scan_swap.tcl)

$(BANK_PNR)/2_pdn.key: $(BANK_PNR)/1_floorplan.key FORCE
	$(call pnr_key,$@,$< flow/bank/pdn.tcl)

$(BANK_PNR)/3_global_place.key: $(BANK_PNR)/2_pdn.key FORCE
	$(call pnr_key,$@,$< flow/bank/global_place.tcl flow/scripts/scan_stitch.tcl)

$(BANK_PNR)/4_place.key: $(BANK_PNR)/3_global_place.key FORCE
	$(call pnr_key,$@,$< flow/bank/place.tcl)

$(BANK_PNR)/5_cts.key: $(BANK_PNR)/4_place.key FORCE
	$(call pnr_key,$@,$< flow/bank/cts.tcl flow/scripts/clock_macros.tcl)

$(BANK_PNR)/6_groute.key: $(BANK_PNR)/5_cts.key FORCE
	$(call pnr_key,$@,$< flow/bank/groute.tcl)

$(BANK_PNR)/7_route.key: $(BANK_PNR)/6_groute.key FORCE
	$(call pnr_key,$@,$< flow/bank/route.tcl)

$(BANK_PNR)/final.key: $(BANK_PNR)/7_route.key FORCE
	$(call pnr_key,$@,$< flow/bank/finish.tcl)

# STAGES
$(BANK_PNR)/1_floorplan.odb: $(BANK_PNR)/1_floorplan.key
	$(call pnr_stage,1_floorplan,flow/bank/floorplan.tcl)

$(BANK_PNR)/2_pdn.odb: $(BANK_PNR)/2_pdn.key $(BANK_PNR)/1_floorplan.odb
	$(call pnr_stage,2_pdn,flow/bank/pdn.tcl)

$(BANK_PNR)/3_global_place.odb: $(BANK_PNR)/3_global_place.key $(BANK_PNR)/2_pdn.odb
	$(call pnr_stage,3_global_place,flow/bank/global_place.tcl)

$(BANK_PNR)/4_place.odb: $(BANK_PNR)/4_place.key $(BANK_PNR)/3_global_place.odb
	$(call pnr_stage,4_place,flow/bank/place.tcl)
	@sed -n '/GRT-0096/,/GRT-0014/p' $(BANK_PNR)/logs/4_place.log > $(BANK_PNR)/reports/4_place_congestion.txt
	@cat $(BANK_PNR)/reports/4_place_congestion.txt

$(BANK_PNR)/5_cts.odb: $(BANK_PNR)/5_cts.key $(BANK_PNR)/4_place.odb
	$(call pnr_stage,5_cts,flow/bank/cts.tcl)
	@cat $(BANK_PNR)/reports/5_cts_corners.txt

$(BANK_PNR)/6_groute.odb: $(BANK_PNR)/6_groute.key $(BANK_PNR)/5_cts.odb
	$(call pnr_stage,6_groute,flow/bank/groute.tcl)
	@cat $(BANK_PNR)/reports/6_groute_corners.txt

$(BANK_PNR)/7_route.odb: $(BANK_PNR)/7_route.key $(BANK_PNR)/6_groute.odb
	$(call pnr_stage,7_route,flow/bank/route.tcl,$(ROUTE_THREADS))

$(BANK_PNR)/final.odb: $(BANK_PNR)/final.key $(BANK_PNR)/7_route.odb
	$(call pnr_stage,final,flow/bank/finish.tcl)
	@cat $(BANK_PNR)/reports/final_corners.txt

# ECO
# A repair round on the sign-off parasitics of the routed bank. It rewrites final.odb, final.def
# and final.v in place, keeping the earlier ones as final_before_eco.*, so finish-bank then
# streams the GDS again.
BANK_ECO_SPEF ?= build/signoff/bank.slack/parasitics

eco-bank: export PNR_ECO_SPEF = $(BANK_ECO_SPEF)
eco-bank: $(BANK_PNR)/final.odb
	$(call pnr_stage,eco,flow/bank/eco.tcl,$(ROUTE_THREADS))
	@cat $(BANK_PNR)/reports/eco_corners.txt

# GDS
# Cells stay instances of the kit's layouts; the register files have no layout.
ASAP7 := $(FLOW_HOME)/platforms/asap7
BANK_GDS_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7)/lef/fakeregfile_128x64.lef $(ASAP7)/lef/fakeregfile_64x64.lef
BANK_GDS_CELLS = $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BANK_PNR)/final.gds: $(BANK_PNR)/final.odb flow/scripts/def_to_gds.py
	@start=$$(date +%s); timeout 1200 $(PYTHON_EXE) flow/scripts/def_to_gds.py --def $(BANK_PNR)/final.def --out $@ \
	  --tech $(ASAP7)/KLayout/asap7.lyt $(addprefix --lef ,$(BANK_GDS_LEFS)) $(addprefix --gds ,$(BANK_GDS_CELLS)) \
	  --allow-empty 'fakeregfile_.*' > $(BANK_PNR)/logs/gds.log 2>&1 || { tail -n 20 $(BANK_PNR)/logs/gds.log; rm -f $@; exit 1; }; \
	  echo "gds wall_seconds $$(( $$(date +%s) - start ))" >> $(BANK_PNR)/reports/stage_times.txt
	@tail -n 1 $(BANK_PNR)/logs/gds.log

# VIEWS FOR THE TILE
# One run a corner, so that no view takes another corner's delays.
BANK_VIEW_STAGE ?= final
BANK_VIEW_FILES = $(BANK_VIEWS)/amu_bank.lef $(BANK_VIEWS)/amu_bank_SS.lib $(BANK_VIEWS)/amu_bank_FF.lib $(BANK_VIEWS)/amu_bank_TT.lib

views-bank: $(BANK_VIEW_FILES)

$(BANK_VIEWS)/views.key: $(BANK_PNR)/$(BANK_VIEW_STAGE).key FORCE
	$(call pnr_key,$@,$< flow/bank/views.tcl)

$(BANK_VIEWS)/amu_bank_%.lib: $(BANK_VIEWS)/views.key $(BANK_PNR)/$(BANK_VIEW_STAGE).odb
	@mkdir -p $(BANK_VIEWS)/logs
	PNR_RESULTS=$(BANK_PNR) PNR_VIEWS=$(BANK_VIEWS) PNR_VIEW_STAGE=$(BANK_VIEW_STAGE) PNR_CORNER=$* \
	  BANK_SDC=$(BANK_PNR_SDC) timeout $(PNR_TIMEOUT) $(LAYPNR) -threads $(PNR_THREADS) -exit flow/bank/views.tcl \
	  > $(BANK_VIEWS)/logs/views_$*.log 2>&1 || { tail -n 30 $(BANK_VIEWS)/logs/views_$*.log; rm -f $@; exit 1; }

$(BANK_VIEWS)/amu_bank.lef: $(BANK_VIEWS)/amu_bank_SS.lib
	@test -s $@ || { echo "no abstract written"; exit 1; }

# CLOCK REPORT
# Insertion delay and spread at the registers one level from the ports, one run a corner
BANK_CLOCK_STAGE ?= final

clocks-bank: $(BANK_PNR)/reports/clocks_$(BANK_CLOCK_STAGE)_SS.txt $(BANK_PNR)/reports/clocks_$(BANK_CLOCK_STAGE)_FF.txt
	@cat $^

$(BANK_PNR)/reports/clocks_$(BANK_CLOCK_STAGE)_%.txt: $(BANK_PNR)/$(BANK_CLOCK_STAGE).odb flow/bank/clocks.tcl \
  flow/scripts/clock_report.tcl
	PNR_RESULTS=$(BANK_PNR) PNR_CLOCK_STAGE=$(BANK_CLOCK_STAGE) PNR_CORNER=$* BANK_SDC=$(BANK_PNR_SDC) \
	  timeout $(PNR_TIMEOUT) $(LAYPNR) -threads $(PNR_THREADS) -exit flow/bank/clocks.tcl \
	  > $(BANK_PNR)/logs/clocks_$(BANK_CLOCK_STAGE)_$*.log 2>&1 \
	  || { tail -n 30 $(BANK_PNR)/logs/clocks_$(BANK_CLOCK_STAGE)_$*.log; rm -f $@; exit 1; }

# PICTURE AND CHECK
BANK_PICTURE_STAGE ?= final

picture-bank: $(BANK_PNR)/amu_bank_$(BANK_PICTURE_STAGE).png

$(BANK_PNR)/amu_bank_%.png: $(BANK_PNR)/%.odb flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen BLOCK_CONFIG=flow/bank/config.tcl PICTURE_DEF=$(BANK_PNR)/$*.def PICTURE_PNG=$@ \
	  timeout 600 $(OPENROAD) -no_splash -threads $(PNR_THREADS) -exit flow/scripts/picture.tcl \
	  > $(BANK_PNR)/logs/picture_$*.log 2>&1 || { tail -n 20 $(BANK_PNR)/logs/picture_$*.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }

# The check runs on the floorplan, which holds the starting utilization, and
# on the placed design, which holds the chains.
check-bank: $(BANK_PNR)/1_floorplan.odb $(BANK_PNR)/4_place.odb
	@status=0; for stage in floorplan:1_floorplan placed:4_place; do \
	  BLOCK_CONFIG=flow/bank/config.tcl BLOCK_TARGETS=flow/bank/targets.tcl CHECK_STAGE=$${stage%%:*} \
	    CHECK_DEF=$(BANK_PNR)/$${stage##*:}.def timeout 600 $(OPENROAD) -no_splash -threads $(PNR_THREADS) \
	    -exit flow/scripts/check_floorplan.tcl > $(BANK_PNR)/logs/check_$${stage%%:*}.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO|stage|floorplan:)' $(BANK_PNR)/logs/check_$${stage%%:*}.log; \
	  grep -q '^floorplan: .* 0 failed$$' $(BANK_PNR)/logs/check_$${stage%%:*}.log || status=1; \
	done; exit $$status
