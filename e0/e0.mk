# ----------------------------------------------------------------------
# e0.mk
# E0 speed grade: sources, synthesis and flow
# ----------------------------------------------------------------------

# E0 is C0's sources, with e0/e0_rtl.patch where it exists, closed again
# at 769.2 ps in A0's outline. Its stages are the shared ones with
# FLOW_LEVEL=e0 (flow/level.tcl), which take E0's constraints and E0's
# own scripts, else C0's, in build/e0 at a pinned thread count.
E0         := build/e0
E0_SRC     := $(E0)/src
E0_STAMPS  := $(E0)/stamps
E0_LOGS    := $(E0)/logs
E0_THREADS := 6
E0_PATCH   := $(wildcard e0/e0_rtl.patch)
E0_PERIOD  := 0.7692
E0_SDC     := constraints/iasi_scr_e0_func.sdc
OPENROAD_E0 = FLOW_LEVEL=e0 openroad -no_init -threads $(E0_THREADS) -exit

E0_TIMING_INPUTS = flow/libraries.tcl flow/layers.tcl flow/dont_use.tcl $(E0_SDC)

.PHONY: e0-sources e0-synth e0-floorplan e0-place_global e0-place e0-cts e0-route_global e0-route e0-eco e0-final

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

# A copy of C0's sources, with E0's patch applied exactly where there is
# one, and the design description at E0's period
$(E0_STAMPS)/sources: $(C0)/design.json FORCE
	@mkdir -p $(E0_STAMPS) $(E0_LOGS)
	$(call stamp,$(C0)/design.json $$(find $(C0_SRC) -type f | LC_ALL=C sort) $(E0_PATCH) scripts/b0_design.py scripts/set_period.py,$(E0_PERIOD) $(E0_SDC))

$(E0)/design.json: $(E0_STAMPS)/sources
	rm -rf $@ $(E0_SRC) $(E0)/src.new
	cp -r $(C0_SRC) $(E0)/src.new
	$(if $(E0_PATCH),patch -p1 -d $(E0)/src.new --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -i $(CURDIR)/$(E0_PATCH) \
	    || { echo "$(E0_PATCH) does not apply to C0's sources"; exit 1; })
	mv $(E0)/src.new $(E0_SRC)
	python3 scripts/b0_design.py $(E0_SRC) | python3 scripts/set_period.py clk $(E0_PERIOD) $(E0_SDC) > $@.new
	mv $@.new $@

e0-sources: $(E0)/design.json

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

E0_SYNTH_WORK   = $(CURDIR)/$(E0)/orfs
E0_SYNTH_RESULT = $(E0_SYNTH_WORK)/results/asap7/iasi_scr/base/1_2_yosys.v
E0_RTL_FILES    = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(E0)/design.json
E0_SYNTH_CLOCK  = SDC_FILE=$(CURDIR)/$(E0_SDC) ABC_CLOCK_PERIOD_IN_PS=769

$(E0_STAMPS)/1_synth: $(E0)/design.json FORCE
	$(call stamp,$(E0)/design.json $$($(E0_RTL_FILES)) flow/config.mk $(E0_SDC),$(SYNTH_SETTINGS) $(E0_SYNTH_CLOCK))

$(E0)/1_synth.v: $(E0_STAMPS)/1_synth
	rm -rf $(E0_SYNTH_WORK)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(E0_SYNTH_WORK) \
	    PROJECT_ROOT=$(CURDIR) \
	    RTL_FILES="$$($(E0_RTL_FILES) | sed 's|[^ ][^ ]*|$(CURDIR)/&|g')" \
	    NUM_CORES=$(E0_THREADS) \
	    "$(SYNTH_SETTINGS)" $(E0_SYNTH_CLOCK) \
	    $(E0_SYNTH_RESULT) > $(E0_LOGS)/1_synth.log 2>&1 || { tail -30 $(E0_LOGS)/1_synth.log; exit 1; }
	mkdir -p $(E0)/reports
	cp $(E0_SYNTH_RESULT) $@
	cp $(E0_SYNTH_WORK)/reports/asap7/iasi_scr/base/synth_stat.txt $(E0)/reports/1_synth_stat.txt

e0-synth: $(E0)/1_synth.v

# ----------------------------------------------------------------------
# Floorplan to final database
# ----------------------------------------------------------------------

# $(1): stage, $(2): script, $(3): inputs besides the script, $(4): the
# script's settings, if any
define e0_stage
$(E0_STAMPS)/$(1): $(3) FORCE
	@mkdir -p $(E0_STAMPS) $(E0_LOGS)
	$$(call stamp,$(2) $(3) flow/level.tcl,e0 $(4))

$(E0)/$(1).odb: $(E0_STAMPS)/$(1)
	@mkdir -p $(E0)/reports
	$(4) $(if $(filter %_eco,$(1)),$(ECO_LOCK)) $(OPENROAD_E0) $(2) > $(E0_LOGS)/$(1).log 2>&1 || { tail -30 $(E0_LOGS)/$(1).log; exit 1; }
endef

$(eval $(call e0_stage,2_floorplan,flow/floorplan.tcl,$(E0)/1_synth.v flow/floorplan_common.tcl flow/keepouts.tcl flow/pins.tcl))
$(eval $(call e0_stage,3_scan,flow/scan_swap.tcl,$(E0)/2_floorplan.odb))
$(eval $(call e0_stage,4_taps,flow/taps.tcl,$(E0)/3_scan.odb))
$(eval $(call e0_stage,5_pdn,flow/pdn.tcl,$(E0)/4_taps.odb))
$(eval $(call e0_stage,6_spares,flow/spares.tcl,$(E0)/5_pdn.odb))
$(eval $(call e0_stage,7_place_global,flow/place_global.tcl,$(E0)/6_spares.odb flow/c0_pins.tcl c0/a0_pins.tcl flow/d1_ties.tcl $(E0_TIMING_INPUTS)))
$(eval $(call e0_stage,8_scan_chains,flow/scan_chains.tcl,$(E0)/7_place_global.odb))
$(eval $(call e0_stage,9_place,flow/place_detail.tcl,$(E0)/8_scan_chains.odb flow/path_split.tcl flow/d1_drivers.tcl $(E0_TIMING_INPUTS)))
$(eval $(call e0_stage,10_cts,flow/cts.tcl,$(E0)/9_place.odb flow/clock_trunk.tcl flow/c0_clock_trunk.tcl flow/e0_clock_trunk.tcl flow/scan_reorder.tcl flow/clock_reports.tcl flow/mirroring.tcl $(E0_TIMING_INPUTS)))
$(eval $(call e0_stage,11_route_global,flow/route_global.tcl,$(E0)/10_cts.odb flow/stage_timing.tcl $(E0_TIMING_INPUTS)))
$(eval $(call e0_stage,12_route,flow/route_detail.tcl,$(E0)/11_route_global.odb))

$(E0_STAMPS)/12_extract: $(E0)/12_route.odb FORCE
	$(call stamp,flow/extract.tcl $(E0)/12_route.odb flow/libraries.tcl flow/level.tcl,e0)

$(E0)/12_route.spef: $(E0_STAMPS)/12_extract
	$(OPENROAD_E0) flow/extract.tcl > $(E0_LOGS)/12_extract.log 2>&1 || { tail -30 $(E0_LOGS)/12_extract.log; exit 1; }

$(eval $(call e0_stage,13_eco,flow/eco.tcl,$(E0)/12_route.odb $(E0)/12_route.spef flow/e0_eco_clock.tcl flow/c0_eco_hold.tcl flow/stage_timing.tcl $(E0_TIMING_INPUTS)))

# A second ECO round on the first round's routed parasitics, as C0 has
$(E0_STAMPS)/13_extract: $(E0)/13_eco.odb FORCE
	$(call stamp,flow/extract.tcl $(E0)/13_eco.odb flow/libraries.tcl flow/level.tcl,e0 ROUTED_STAGE=13_eco)

$(E0)/13_eco.spef: $(E0_STAMPS)/13_extract
	ROUTED_STAGE=13_eco $(OPENROAD_E0) flow/extract.tcl > $(E0_LOGS)/13_extract.log 2>&1 || { tail -30 $(E0_LOGS)/13_extract.log; exit 1; }

$(eval $(call e0_stage,14_eco,flow/eco.tcl,$(E0)/13_eco.odb $(E0)/13_eco.spef flow/e0_eco_clock.tcl flow/c0_eco_hold.tcl flow/stage_timing.tcl $(E0_TIMING_INPUTS),ROUTED_STAGE=13_eco ECO_STAGE=14_eco))
$(eval $(call e0_stage,final,flow/finish.tcl,$(E0)/14_eco.odb flow/stage_timing.tcl $(E0_TIMING_INPUTS),ECO_STAGE=14_eco))

e0-floorplan:    $(E0)/2_floorplan.odb
e0-place_global: $(E0)/7_place_global.odb
e0-place:        $(E0)/9_place.odb
e0-cts:          $(E0)/10_cts.odb
e0-route_global: $(E0)/11_route_global.odb
e0-route:        $(E0)/12_route.odb
e0-eco:          $(E0)/14_eco.odb
e0-final:        $(E0)/final.odb

include e0/e0_record.mk
-include e0/e0_checks.mk
