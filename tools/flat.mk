# FLAT TIMING OF THE TILE WITH ITS BANKS (laypnr's timer, one corner and mode a session)

FLAT := $(BUILD)/flat
FLAT_STA ?= laypnr
FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 1800
FLAT_MAX_UNANNOTATED ?= 10
FLAT_RUNS := SS_func SS_shift FF_func FF_shift
FLAT_SDC_func := constraints/tile_func.sdc
FLAT_SDC_shift := constraints/tile_shift.sdc

FLAT_TILE_NETLIST ?= $(BUILD)/tile/pnr/final.v
FLAT_TILE_SPEF_SS ?= $(BUILD)/tile/pnr/final_SS.spef
FLAT_TILE_SPEF_FF ?= $(BUILD)/tile/pnr/final_FF.spef
FLAT_BANK_NETLIST ?= $(BUILD)/bank/pnr/final.v
# ASAP7 has one set of extraction rules, so the bank's one SPEF serves both corners.
FLAT_BANK_SPEF_SS ?= $(BUILD)/bank/pnr/final.spef
FLAT_BANK_SPEF_FF ?= $(BUILD)/bank/pnr/final.spef
FLAT_BANK_LIB_SS ?= $(BUILD)/bank/views/amu_bank_SS.lib
FLAT_BANK_LIB_FF ?= $(BUILD)/bank/views/amu_bank_FF.lib

.PHONY: flat-timing FORCE

FORCE:

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run)/flat.txt $(FLAT)/$(run)/views.txt)
	python3 scripts/check_flat_timing.py --max-unannotated $(FLAT_MAX_UNANNOTATED) $(FLAT)

# $(1) corner, $(2) mode, $(3) flat or views. Every session runs again on each call, and the
# development switch is taken out of its environment.
define flat_session
$(FLAT)/$(1)_$(2)/$(3).txt: FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	@start=$$$$(date +%s); \
	env -u FLAT_DEVELOPMENT -u FLAT_BANK_LIBERTY FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=$(FLAT_SDC_$(2)) \
	  FLAT_REPORT=$$@ FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_$(1)) \
	  FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF_$(1)) \
	  $(if $(filter views,$(3)),FLAT_BANK_LIBERTY=$(FLAT_BANK_LIB_$(1))) \
	  timeout $(FLAT_TIMEOUT) $(FLAT_STA) -threads $(FLAT_THREADS) -exit flow/scripts/flat_timing.tcl \
	  > $$(@D)/$(3).log 2>&1 \
	  || { tail -n 5 $$(@D)/$(3).log; rm -f $$@; echo "flat timing: the $(3) session at $(1) $(2) did not finish"; exit 1; }; \
	  echo "$(1)_$(2) $(3) $$$$(( $$$$(date +%s) - start )) s" >> $(FLAT)/session_times.txt
	@test -s $$@
endef
$(foreach run,$(FLAT_RUNS),$(foreach session,flat views,$(eval $(call flat_session,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),$(session)))))
