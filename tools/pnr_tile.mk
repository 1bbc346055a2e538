# TILE PLACE AND ROUTE (laypnr, which runs OpenROAD Tcl)

TILE_PNR := $(BUILD)/tile/pnr
TILE_FLOW := flow/tile
TILE_NETLIST ?= $(BUILD)/tile/synth/amu_tile.v
TILE_SDC ?= constraints/tile_func.sdc
TILE_BANK_LEF ?= $(BUILD)/bank/views/amu_bank.lef
TILE_BANK_LIB_SS ?= $(BUILD)/bank/views/amu_bank_SS.lib
TILE_BANK_LIB_FF ?= $(BUILD)/bank/views/amu_bank_FF.lib
TILE_THREADS ?= 4
TILE_STAGE_TIMEOUT ?= 5400

TILE_ENV := TILE_FLOW=$(CURDIR)/$(TILE_FLOW) TILE_RESULTS=$(abspath $(TILE_PNR)) \
  TILE_NETLIST=$(abspath $(TILE_NETLIST)) TILE_SDC=$(abspath $(TILE_SDC)) \
  TILE_BANK_LEF=$(abspath $(TILE_BANK_LEF)) TILE_BANK_LIB_SS=$(abspath $(TILE_BANK_LIB_SS)) \
  TILE_BANK_LIB_FF=$(abspath $(TILE_BANK_LIB_FF)) TILE_THREADS=$(TILE_THREADS) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

# Each stage's inputs are hashed, and its .sha file is rewritten only when the hash changes, so
# a stage reruns when its scripts, its inputs or an earlier stage change, never for a new date.
TILE_SDC_FILES = $(TILE_SDC) $(filter-out $(TILE_SDC),$(wildcard $(dir $(TILE_SDC))*.sdc))
TILE_COMMON := flow/lib/flow.tcl $(TILE_FLOW)/setup.tcl tools/pnr_tile.mk
TILE_INPUTS_1_floorplan := $(TILE_COMMON) $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/pins.tcl \
  $(TILE_FLOW)/scan_swap.tcl $(TILE_FLOW)/scan_trace.tcl $(TILE_NETLIST) $(TILE_SDC_FILES) $(TILE_BANK_LEF) $(TILE_BANK_LIB_SS) \
  $(TILE_BANK_LIB_FF)
TILE_INPUTS_2_pdn := $(TILE_COMMON) $(TILE_FLOW)/pdn.tcl $(TILE_PNR)/1_floorplan.sha
TILE_INPUTS_3_1_scan := $(TILE_COMMON) $(TILE_FLOW)/scan_stitch.tcl $(TILE_FLOW)/scan_trace.tcl \
  $(TILE_PNR)/2_pdn.sha
TILE_INPUTS_3_2_place := $(TILE_COMMON) $(TILE_FLOW)/place.tcl $(TILE_FLOW)/place_report.tcl \
  $(TILE_FLOW)/scan_trace.tcl $(TILE_FLOW)/fences.tcl $(TILE_FLOW)/path_report.tcl $(TILE_PNR)/3_1_scan.sha
TILE_INPUTS_3_3_groute := $(TILE_COMMON) $(TILE_FLOW)/groute.tcl $(TILE_PNR)/3_2_place.sha

TILE_STAGES := 1_floorplan 2_pdn 3_1_scan 3_2_place 3_3_groute
TILE_SCRIPT_1_floorplan := floorplan.tcl
TILE_SCRIPT_2_pdn := pdn.tcl
TILE_SCRIPT_3_1_scan := scan_stitch.tcl
TILE_SCRIPT_3_2_place := place.tcl
TILE_SCRIPT_3_3_groute := groute.tcl

.PHONY: floorplan-tile pdn-tile scan-tile place-tile groute-tile image-tile clean-tile tile-hash-force

floorplan-tile: $(TILE_PNR)/1_floorplan.odb
pdn-tile: $(TILE_PNR)/2_pdn.odb
scan-tile: $(TILE_PNR)/3_1_scan.odb
place-tile: $(TILE_PNR)/3_2_place.odb
groute-tile: $(TILE_PNR)/3_3_groute.odb
image-tile: $(TILE_PNR)/tile_placed.png

# The earlier stage is built first, so its .sha is current when this stage's hash reads it.
$(TILE_PNR)/2_pdn.sha: $(TILE_PNR)/1_floorplan.odb
$(TILE_PNR)/3_1_scan.sha: $(TILE_PNR)/2_pdn.odb
$(TILE_PNR)/3_2_place.sha: $(TILE_PNR)/3_1_scan.odb
$(TILE_PNR)/3_3_groute.sha: $(TILE_PNR)/3_2_place.odb

$(TILE_PNR)/%.sha: tile-hash-force
	@mkdir -p $(TILE_PNR)/logs $(TILE_PNR)/reports
	@set -o pipefail; { laypnr -version; cat $(TILE_INPUTS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A failed or timed-out stage leaves no .odb behind, so the next make runs it again.
define tile_stage_rule
$(TILE_PNR)/$(1).odb: $(TILE_PNR)/$(1).sha
	@rm -f $$@ $(TILE_PNR)/$(1).def
	@start=$$$$(date +%s); \
	env $(TILE_ENV) timeout $(TILE_STAGE_TIMEOUT) laypnr -exit $(TILE_FLOW)/$(TILE_SCRIPT_$(1)) \
	  > $(TILE_PNR)/logs/$(1).log 2>&1; \
	status=$$$$?; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s exit $$$$status" | tee -a $(TILE_PNR)/reports/stage_times.txt; \
	if [ $$$$status -ne 0 ]; then tail -n 30 $(TILE_PNR)/logs/$(1).log; rm -f $$@ $(TILE_PNR)/$(1).def; exit 1; fi
	@test -s $$@
endef
$(foreach stage,$(TILE_STAGES),$(eval $(call tile_stage_rule,$(stage))))

$(TILE_PNR)/tile_placed.png: $(TILE_PNR)/3_2_place.odb $(TILE_FLOW)/image.tcl
	@rm -f $@
	env $(TILE_ENV) QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui $(TILE_FLOW)/image.tcl \
	  > $(TILE_PNR)/logs/image.log 2>&1 || { tail -n 20 $(TILE_PNR)/logs/image.log; exit 1; }
	@test -s $@ || { tail -n 20 $(TILE_PNR)/logs/image.log; exit 1; }

clean-tile:
	rm -rf $(TILE_PNR)
