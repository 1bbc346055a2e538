# TILE PLACE AND ROUTE (laypnr, which runs OpenROAD Tcl)

TILE_PNR := $(BUILD)/tile/pnr
TILE_FLOW := flow/tile
TILE_NETLIST ?= $(BUILD)/tile/synth/amu_tile.v
TILE_SDC ?= constraints/tile_func.sdc
TILE_BANK_LEF ?= $(BUILD)/bank/views/amu_bank.lef
TILE_BANK_LIB_SS ?= $(BUILD)/bank/views/amu_bank_SS.lib
TILE_BANK_LIB_FF ?= $(BUILD)/bank/views/amu_bank_FF.lib
TILE_BANK_LIB_TT ?= $(BUILD)/bank/views/amu_bank_TT.lib
TILE_BANK_GDS ?= $(BUILD)/bank/pnr/final.gds
TILE_THREADS ?= 4
TILE_ROUTE_THREADS ?= 8
TILE_STAGE_TIMEOUT ?= 5400
TILE_ROUTE_TIMEOUT ?= 10800
# Nets that the router's checker, run afresh on the routed tile, marked (flow/tile/reroute.tcl)
TILE_REROUTE_NETS ?= flow/tile/reroute_nets.txt
# Ends that the sign-off's fast-corner sessions read short of hold (flow/tile/hold_pad.tcl)
TILE_HOLD_ENDS ?= flow/tile/hold_ends.txt

TILE_ENV := TILE_FLOW=$(CURDIR)/$(TILE_FLOW) TILE_RESULTS=$(abspath $(TILE_PNR)) \
  TILE_NETLIST=$(abspath $(TILE_NETLIST)) TILE_SDC=$(abspath $(TILE_SDC)) \
  TILE_BANK_LEF=$(abspath $(TILE_BANK_LEF)) TILE_BANK_LIB_SS=$(abspath $(TILE_BANK_LIB_SS)) \
  TILE_BANK_LIB_FF=$(abspath $(TILE_BANK_LIB_FF)) TILE_THREADS=$(TILE_THREADS) TILE_ECO_STEPS=$(CURDIR)/tools/pnr_eco.tcl \
  TILE_REROUTE_NETS=$(abspath $(TILE_REROUTE_NETS)) TILE_HOLD_ENDS=$(abspath $(TILE_HOLD_ENDS)) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

# Each stage's inputs are hashed, and its .sha file is rewritten only when the hash changes, so
# a stage reruns when its scripts, its inputs or an earlier stage change, never for a new date.
TILE_SDC_FILES = $(TILE_SDC) $(filter-out $(TILE_SDC),$(wildcard $(dir $(TILE_SDC))*.sdc))
TILE_COMMON := flow/lib/flow.tcl $(TILE_FLOW)/setup.tcl tools/pnr_tile.mk
TILE_INPUTS_1_floorplan := $(TILE_COMMON) $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/pins.tcl $(TILE_FLOW)/reset_mux.tcl \
  $(TILE_FLOW)/scan_swap.tcl $(TILE_FLOW)/scan_trace.tcl $(TILE_NETLIST) $(TILE_SDC_FILES) $(TILE_BANK_LEF) $(TILE_BANK_LIB_SS) \
  $(TILE_BANK_LIB_FF)
TILE_INPUTS_2_pdn := $(TILE_COMMON) $(TILE_FLOW)/pdn.tcl $(TILE_FLOW)/grid.tcl $(TILE_PNR)/1_floorplan.sha
TILE_INPUTS_3_1_scan := $(TILE_COMMON) $(TILE_FLOW)/scan_stitch.tcl $(TILE_FLOW)/scan_trace.tcl \
  $(TILE_PNR)/2_pdn.sha
TILE_INPUTS_3_2_place := $(TILE_COMMON) $(TILE_FLOW)/place.tcl $(TILE_FLOW)/place_report.tcl \
  $(TILE_FLOW)/scan_trace.tcl $(TILE_FLOW)/fences.tcl $(TILE_FLOW)/path_report.tcl $(TILE_PNR)/3_1_scan.sha
TILE_INPUTS_3_3_groute := $(TILE_COMMON) $(TILE_FLOW)/groute.tcl $(TILE_FLOW)/route_layers.tcl \
  $(TILE_PNR)/3_2_place.sha
TILE_INPUTS_4_cts := $(TILE_COMMON) $(TILE_FLOW)/cts.tcl $(TILE_FLOW)/fences.tcl $(TILE_FLOW)/clock_balance.tcl \
  $(TILE_FLOW)/clock_srams.tcl $(TILE_FLOW)/clock_groups.tcl $(TILE_FLOW)/scan_trace.tcl \
  $(TILE_FLOW)/scan_reorder.tcl flow/scripts/clock_macros.tcl $(TILE_PNR)/3_2_place.sha
TILE_INPUTS_5_groute := $(TILE_COMMON) $(TILE_FLOW)/global_route.tcl $(TILE_FLOW)/route_layers.tcl \
  $(TILE_FLOW)/fences.tcl $(TILE_FLOW)/clock_balance.tcl $(TILE_FLOW)/clock_groups.tcl $(TILE_FLOW)/vt_recover.tcl $(TILE_FLOW)/grid.tcl \
  flow/scripts/clock_macros.tcl $(TILE_PNR)/4_cts.sha
TILE_INPUTS_6_route := $(TILE_COMMON) $(TILE_FLOW)/route.tcl $(TILE_PNR)/5_groute.sha
TILE_INPUTS_6_1_route := $(TILE_COMMON) $(TILE_FLOW)/route_again.tcl $(TILE_FLOW)/route_markers.tcl $(TILE_PNR)/6_route.sha
TILE_INPUTS_6_2_eco := $(TILE_COMMON) $(TILE_FLOW)/eco.tcl $(TILE_FLOW)/eco_common.tcl $(TILE_FLOW)/fences.tcl $(TILE_FLOW)/route_markers.tcl tools/pnr_eco.tcl \
  $(TILE_PNR)/6_1_route.sha
TILE_INPUTS_6_3_timing := $(TILE_COMMON) $(TILE_FLOW)/timing_eco.tcl $(TILE_FLOW)/eco_common.tcl $(TILE_FLOW)/fences.tcl $(TILE_FLOW)/route_markers.tcl \
  tools/pnr_eco.tcl $(TILE_PNR)/6_2_eco.sha
TILE_INPUTS_6_4_reroute := $(TILE_COMMON) $(TILE_FLOW)/reroute.tcl $(TILE_FLOW)/route_markers.tcl $(TILE_REROUTE_NETS) \
  $(TILE_PNR)/6_3_timing.sha
TILE_INPUTS_6_5_hold := $(TILE_COMMON) $(TILE_FLOW)/hold_pad.tcl $(TILE_FLOW)/eco_common.tcl $(TILE_FLOW)/fences.tcl \
  $(TILE_FLOW)/route_markers.tcl tools/pnr_eco.tcl $(TILE_HOLD_ENDS) $(TILE_PNR)/6_4_reroute.sha
TILE_INPUTS_6_6_clock := $(TILE_COMMON) $(TILE_FLOW)/clock_eco.tcl $(TILE_FLOW)/eco_common.tcl $(TILE_FLOW)/fences.tcl \
  $(TILE_FLOW)/route_markers.tcl flow/scripts/clock_report.tcl tools/pnr_eco.tcl $(TILE_PNR)/6_5_hold.sha
TILE_INPUTS_final := $(TILE_COMMON) $(TILE_FLOW)/finish.tcl $(TILE_PNR)/6_6_clock.sha

TILE_STAGES := 1_floorplan 2_pdn 3_1_scan 3_2_place 3_3_groute 4_cts 5_groute 6_route 6_1_route 6_2_eco 6_3_timing 6_4_reroute 6_5_hold 6_6_clock final
TILE_SCRIPT_1_floorplan := floorplan.tcl
TILE_SCRIPT_2_pdn := pdn.tcl
TILE_SCRIPT_3_1_scan := scan_stitch.tcl
TILE_SCRIPT_3_2_place := place.tcl
TILE_SCRIPT_3_3_groute := groute.tcl
TILE_SCRIPT_4_cts := cts.tcl
TILE_SCRIPT_5_groute := global_route.tcl
TILE_SCRIPT_6_route := route.tcl
TILE_SCRIPT_6_1_route := route_again.tcl
TILE_SCRIPT_6_2_eco := eco.tcl
TILE_SCRIPT_6_3_timing := timing_eco.tcl
TILE_SCRIPT_6_4_reroute := reroute.tcl
TILE_SCRIPT_6_5_hold := hold_pad.tcl
TILE_SCRIPT_6_6_clock := clock_eco.tcl
TILE_SCRIPT_final := finish.tcl

# The detailed route runs on more threads and for longer than the other stages.
TILE_STAGE_THREADS_6_route := $(TILE_ROUTE_THREADS)
TILE_STAGE_TIMEOUT_6_route := $(TILE_ROUTE_TIMEOUT)
TILE_STAGE_THREADS_6_1_route := $(TILE_ROUTE_THREADS)
TILE_STAGE_TIMEOUT_6_1_route := $(TILE_ROUTE_TIMEOUT)
TILE_STAGE_THREADS_6_2_eco := $(TILE_ROUTE_THREADS)
TILE_STAGE_TIMEOUT_6_2_eco := $(TILE_ROUTE_TIMEOUT)
TILE_STAGE_THREADS_6_3_timing := $(TILE_ROUTE_THREADS)
TILE_STAGE_TIMEOUT_6_3_timing := $(TILE_ROUTE_TIMEOUT)
TILE_STAGE_THREADS_6_4_reroute := $(TILE_ROUTE_THREADS)
TILE_STAGE_TIMEOUT_6_4_reroute := $(TILE_ROUTE_TIMEOUT)
TILE_STAGE_THREADS_6_5_hold := $(TILE_ROUTE_THREADS)
TILE_STAGE_TIMEOUT_6_5_hold := $(TILE_ROUTE_TIMEOUT)
TILE_STAGE_THREADS_6_6_clock := $(TILE_ROUTE_THREADS)
TILE_STAGE_TIMEOUT_6_6_clock := $(TILE_ROUTE_TIMEOUT)

.PHONY: floorplan-tile pdn-tile scan-tile place-tile groute-tile cts-tile global-route-tile route-tile \
  eco-tile timing-eco-tile reroute-tile hold-tile clock-eco-tile finish-tile gds-tile clocks-tile image-tile layout-tile ir-tile clean-tile tile-hash-force

floorplan-tile: $(TILE_PNR)/1_floorplan.odb
pdn-tile: $(TILE_PNR)/2_pdn.odb
scan-tile: $(TILE_PNR)/3_1_scan.odb
place-tile: $(TILE_PNR)/3_2_place.odb
groute-tile: $(TILE_PNR)/3_3_groute.odb
cts-tile: $(TILE_PNR)/4_cts.odb
global-route-tile: $(TILE_PNR)/5_groute.odb
route-tile: $(TILE_PNR)/6_1_route.odb
eco-tile: $(TILE_PNR)/6_2_eco.odb
timing-eco-tile: $(TILE_PNR)/6_3_timing.odb
reroute-tile: $(TILE_PNR)/6_4_reroute.odb
hold-tile: $(TILE_PNR)/6_5_hold.odb
clock-eco-tile: $(TILE_PNR)/6_6_clock.odb
finish-tile: $(TILE_PNR)/final.odb
gds-tile: $(TILE_PNR)/final.gds
image-tile: $(TILE_PNR)/tile_placed.png $(TILE_PNR)/tile_routed.png

# The whole layout: GDS, clock reports at both corners and pictures
layout-tile: gds-tile clocks-tile image-tile

# The earlier stage is built first, so its .sha is current when this stage's hash reads it.
$(TILE_PNR)/2_pdn.sha: $(TILE_PNR)/1_floorplan.odb
$(TILE_PNR)/3_1_scan.sha: $(TILE_PNR)/2_pdn.odb
$(TILE_PNR)/3_2_place.sha: $(TILE_PNR)/3_1_scan.odb
$(TILE_PNR)/3_3_groute.sha: $(TILE_PNR)/3_2_place.odb
$(TILE_PNR)/4_cts.sha: $(TILE_PNR)/3_2_place.odb
$(TILE_PNR)/5_groute.sha: $(TILE_PNR)/4_cts.odb
$(TILE_PNR)/6_route.sha: $(TILE_PNR)/5_groute.odb
$(TILE_PNR)/6_1_route.sha: $(TILE_PNR)/6_route.odb
$(TILE_PNR)/6_2_eco.sha: $(TILE_PNR)/6_1_route.odb
$(TILE_PNR)/6_3_timing.sha: $(TILE_PNR)/6_2_eco.odb
$(TILE_PNR)/6_4_reroute.sha: $(TILE_PNR)/6_3_timing.odb
$(TILE_PNR)/6_5_hold.sha: $(TILE_PNR)/6_4_reroute.odb
$(TILE_PNR)/6_6_clock.sha: $(TILE_PNR)/6_5_hold.odb
$(TILE_PNR)/final.sha: $(TILE_PNR)/6_6_clock.odb

$(TILE_PNR)/%.sha: tile-hash-force
	@mkdir -p $(TILE_PNR)/logs $(TILE_PNR)/reports
	@set -o pipefail; { laypnr -version; cat $(TILE_INPUTS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A failed or timed-out stage leaves no .odb behind, so the next make runs it again.
define tile_stage_rule
$(TILE_PNR)/$(1).odb: $(TILE_PNR)/$(1).sha
	@rm -f $$@ $(TILE_PNR)/$(1).def
	@start=$$$$(date +%s); \
	env $(TILE_ENV) TILE_THREADS=$(or $(TILE_STAGE_THREADS_$(1)),$(TILE_THREADS)) \
	  timeout $(or $(TILE_STAGE_TIMEOUT_$(1)),$(TILE_STAGE_TIMEOUT)) laypnr -exit $(TILE_FLOW)/$(TILE_SCRIPT_$(1)) \
	  > $(TILE_PNR)/logs/$(1).log 2>&1; \
	status=$$$$?; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s exit $$$$status" | tee -a $(TILE_PNR)/reports/stage_times.txt; \
	if [ $$$$status -ne 0 ]; then tail -n 30 $(TILE_PNR)/logs/$(1).log; rm -f $$@ $(TILE_PNR)/$(1).def; exit 1; fi
	@test -s $$@
endef
$(foreach stage,$(TILE_STAGES),$(eval $(call tile_stage_rule,$(stage))))

# PICTURES
# The picture program reads the stage's DEF, since it cannot read the router's database.
$(TILE_PNR)/tile_placed.png: TILE_IMAGE_STAGE := 3_2_place
$(TILE_PNR)/tile_routed.png: TILE_IMAGE_STAGE := final
$(TILE_PNR)/tile_placed.png: $(TILE_PNR)/3_2_place.odb $(TILE_FLOW)/image.tcl
$(TILE_PNR)/tile_routed.png: $(TILE_PNR)/final.odb $(TILE_FLOW)/image.tcl
$(TILE_PNR)/tile_placed.png $(TILE_PNR)/tile_routed.png:
	@rm -f $@
	env $(TILE_ENV) TILE_IMAGE_STAGE=$(TILE_IMAGE_STAGE) TILE_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -gui $(TILE_FLOW)/image.tcl > $(TILE_PNR)/logs/image_$(TILE_IMAGE_STAGE).log 2>&1 \
	  || { tail -n 20 $(TILE_PNR)/logs/image_$(TILE_IMAGE_STAGE).log; exit 1; }
	@test -s $@ || { tail -n 20 $(TILE_PNR)/logs/image_$(TILE_IMAGE_STAGE).log; exit 1; }

# CLOCK REPORTS
# One session a corner, so that no arrival of the other corner enters the figures.
TILE_CLOCK_STAGE ?= final

clocks-tile: $(TILE_PNR)/reports/clocks_$(TILE_CLOCK_STAGE)_ss.txt $(TILE_PNR)/reports/clocks_$(TILE_CLOCK_STAGE)_ff.txt
	@cat $^

$(TILE_PNR)/reports/clocks_$(TILE_CLOCK_STAGE)_%.txt: $(TILE_PNR)/$(TILE_CLOCK_STAGE).odb $(TILE_FLOW)/clocks.tcl \
  $(TILE_FLOW)/clock_balance.tcl flow/scripts/clock_report.tcl
	@rm -f $@
	env $(TILE_ENV) TILE_CLOCK_STAGE=$(TILE_CLOCK_STAGE) TILE_CORNER=$* timeout $(TILE_STAGE_TIMEOUT) \
	  laypnr -exit $(TILE_FLOW)/clocks.tcl > $(TILE_PNR)/logs/clocks_$(TILE_CLOCK_STAGE)_$*.log 2>&1 \
	  || { tail -n 30 $(TILE_PNR)/logs/clocks_$(TILE_CLOCK_STAGE)_$*.log; rm -f $@; exit 1; }
	@test -s $@

# GDS
# The standard cells stay instances of the kit's layouts, and the banks take the bank's own
# GDS as the cell amu_bank. The register files have no layout.
TILE_ASAP7 := $(FLOW_HOME)/platforms/asap7
TILE_GDS_LEFS = $(TILE_ASAP7)/lef/asap7_tech_1x_201209.lef $(TILE_ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(TILE_ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TILE_ASAP7)/lef/fakeregfile_64x64.lef $(TILE_BANK_LEF)
TILE_GDS_CELLS = $(TILE_ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(TILE_ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(TILE_BANK_GDS)

$(TILE_PNR)/final.gds: $(TILE_PNR)/final.odb $(TILE_BANK_GDS) flow/scripts/def_to_gds.py
	@rm -f $@
	@start=$$(date +%s); timeout 1800 $(PYTHON_EXE) flow/scripts/def_to_gds.py --def $(TILE_PNR)/final.def --out $@ \
	  --tech $(TILE_ASAP7)/KLayout/asap7.lyt $(addprefix --lef ,$(TILE_GDS_LEFS)) $(addprefix --gds ,$(TILE_GDS_CELLS)) \
	  --allow-empty 'fakeregfile_.*' > $(TILE_PNR)/logs/gds.log 2>&1 || { tail -n 20 $(TILE_PNR)/logs/gds.log; rm -f $@; exit 1; }; \
	  echo "gds $$(( $$(date +%s) - start )) s exit 0" >> $(TILE_PNR)/reports/stage_times.txt
	@tail -n 1 $(TILE_PNR)/logs/gds.log

# STATIC IR DROP
# The project's own estimate (flow/tile/ir_drop.tcl) at the typical corner, with each bank at
# the power of its own whole sign-off run and each ingress SRAM at the specification's macro
# power. It stands in for the sign-off's ir check, which stops on the limits' macro power of an
# SRAM that only the banks hold.
TILE_IR_LIMIT_PCT ?= 2.0
TILE_SRAM_POWER_MW ?= 1.5
TILE_BANK_REPORT ?= $(BUILD)/signoff/bank/report.json

ir-tile: $(TILE_PNR)/final.odb
	@rm -f $(TILE_PNR)/reports/ir_drop.txt
	@bank_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(TILE_BANK_REPORT)) || { echo "FAIL ir_drop: no bank power in $(TILE_BANK_REPORT)"; exit 1; }; \
	env $(TILE_ENV) TILE_CORNER=TT TILE_BANK_LIB_TT=$(abspath $(TILE_BANK_LIB_TT)) TILE_BANK_POWER_MW=$$bank_mw \
	  TILE_SRAM_POWER_MW=$(TILE_SRAM_POWER_MW) timeout $(TILE_STAGE_TIMEOUT) laypnr -exit $(TILE_FLOW)/ir_drop.tcl \
	  > $(TILE_PNR)/logs/ir_drop.log 2>&1 || { tail -n 20 $(TILE_PNR)/logs/ir_drop.log; exit 1; }
	@python3 scripts/check_ir.py --report $(TILE_PNR)/reports/ir_drop.txt --limit-pct $(TILE_IR_LIMIT_PCT)

clean-tile:
	rm -rf $(TILE_PNR)
