# ----------------------------------------------------------------------
# Makefile
# Iasi-SCR implementation flow and checks
# ----------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
FLOW_HOME    ?= /opt/orfs/flow
THREADS      ?= 8
DESIGN_JSON  ?= design.json

FLOW    := build/flow
STAMPS  := $(FLOW)/stamps
LOGS    := $(FLOW)/logs
OPENROAD = openroad -no_init -threads $(THREADS) -exit

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

.PHONY: all synth floorplan scan taps pdn spares place_global scan_chains place cts route_global route eco final views views-b0 views-d1 handoff-names handoff-names-bad signoff compare-layers compare-layers-record compare-layers-bad spare-map spare-map-bad pin-map trunk-taps \
        ci-flow image power-sources power-sources-check power-sources-check-bad budget-reports check-floorplan-spares-bad check-floorplan-utilization-bad scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad check-constraints check-constraints-bad check-floorplan check-floorplan-bad early clean-flow FORCE

all: place

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage's stamp holds the hashes of its inputs and settings, and is
# rewritten only when they change, so a stage reruns on a change of
# content and never on a date alone.
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@new=$@.$$$$.new; { sha256sum $(1); echo '$(2)'; } > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_WORK     = $(CURDIR)/$(FLOW)/orfs
SYNTH_RESULT   = $(SYNTH_WORK)/results/asap7/iasi_scr/base/1_2_yosys.v
SYNTH_SETTINGS = DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

$(STAMPS)/1_synth: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) flow/config.mk,$(SYNTH_SETTINGS))

$(FLOW)/1_synth.v: $(STAMPS)/1_synth
	rm -rf $(SYNTH_WORK)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(SYNTH_WORK) \
	    PROJECT_ROOT=$(CURDIR) \
	    RTL_FILES="$(addprefix $(CURDIR)/,$(RTL_FILES))" \
	    NUM_CORES=$(THREADS) \
	    "$(SYNTH_SETTINGS)" \
	    $(SYNTH_RESULT) > $(LOGS)/1_synth.log 2>&1 || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	mkdir -p $(FLOW)/reports
	cp $(SYNTH_RESULT) $@
	cp $(SYNTH_WORK)/reports/asap7/iasi_scr/base/synth_stat.txt $(FLOW)/reports/1_synth_stat.txt

synth: $(FLOW)/1_synth.v

# ----------------------------------------------------------------------
# Floorplan, grid and placement
# ----------------------------------------------------------------------

# Each stage reads the database before it and writes its own.
# $(1): stage, $(2): script, $(3): inputs besides the script
define stage
$(STAMPS)/$(1): $(3) FORCE
	$$(call stamp,$(2) $(3) flow/level.tcl,)

$(FLOW)/$(1).odb: $(STAMPS)/$(1)
	@mkdir -p $(FLOW)/reports
	$(OPENROAD) $(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
endef

TIMING_INPUTS = flow/libraries.tcl flow/layers.tcl flow/dont_use.tcl constraints/iasi_scr_func.sdc

$(eval $(call stage,2_floorplan,flow/floorplan.tcl,$(FLOW)/1_synth.v flow/floorplan_common.tcl flow/keepouts.tcl flow/pins.tcl))
$(eval $(call stage,3_scan,flow/scan_swap.tcl,$(FLOW)/2_floorplan.odb))
$(eval $(call stage,4_taps,flow/taps.tcl,$(FLOW)/3_scan.odb))
$(eval $(call stage,5_pdn,flow/pdn.tcl,$(FLOW)/4_taps.odb))
$(eval $(call stage,6_spares,flow/spares.tcl,$(FLOW)/5_pdn.odb))
$(eval $(call stage,7_place_global,flow/place_global.tcl,$(FLOW)/6_spares.odb flow/pins.tcl $(TIMING_INPUTS)))
$(eval $(call stage,8_scan_chains,flow/scan_chains.tcl,$(FLOW)/7_place_global.odb))
$(eval $(call stage,9_place,flow/place_detail.tcl,$(FLOW)/8_scan_chains.odb flow/path_split.tcl $(TIMING_INPUTS)))

# ----------------------------------------------------------------------
# Clock tree, routing and the final database
# ----------------------------------------------------------------------

$(eval $(call stage,10_cts,flow/cts.tcl,$(FLOW)/9_place.odb flow/clock_trunk.tcl flow/scan_reorder.tcl flow/clock_reports.tcl $(TIMING_INPUTS)))
$(eval $(call stage,11_route_global,flow/route_global.tcl,$(FLOW)/10_cts.odb flow/stage_timing.tcl $(TIMING_INPUTS)))
$(eval $(call stage,12_route,flow/route_detail.tcl,$(FLOW)/11_route_global.odb))
$(STAMPS)/12_extract: $(FLOW)/12_route.odb FORCE
	$(call stamp,flow/extract.tcl $(FLOW)/12_route.odb flow/libraries.tcl,)

$(FLOW)/12_route.spef: $(STAMPS)/12_extract
	$(OPENROAD) flow/extract.tcl > $(LOGS)/12_extract.log 2>&1 || { tail -30 $(LOGS)/12_extract.log; exit 1; }

$(eval $(call stage,13_eco,flow/eco.tcl,$(FLOW)/12_route.odb $(FLOW)/12_route.spef flow/stage_timing.tcl $(TIMING_INPUTS)))
$(eval $(call stage,final,flow/finish.tcl,$(FLOW)/13_eco.odb flow/stage_timing.tcl $(TIMING_INPUTS)))

floorplan:    $(FLOW)/2_floorplan.odb
scan:         $(FLOW)/3_scan.odb
taps:         $(FLOW)/4_taps.odb
pdn:          $(FLOW)/5_pdn.odb
spares:       $(FLOW)/6_spares.odb
place_global: $(FLOW)/7_place_global.odb
scan_chains:  $(FLOW)/8_scan_chains.odb
place:        $(FLOW)/9_place.odb
cts:          $(FLOW)/10_cts.odb
route_global: $(FLOW)/11_route_global.odb
route:        $(FLOW)/12_route.odb
eco:          $(FLOW)/13_eco.odb
final:        $(FLOW)/final.odb

# ----------------------------------------------------------------------
# ECO rounds of D1 and C0
# ----------------------------------------------------------------------

# D1's and C0's ECO rounds take about 15 GB each. Two of them beside A0's
# sign-off ran a 48 GB machine out of memory in release runs r20, r22 and
# r23, so each round holds this lock and they run one at a time.
ECO_LOCK = flock build/eco.lock env

# ----------------------------------------------------------------------
# D1 derivative
# ----------------------------------------------------------------------

# D1 is B0's sources (A0's RTL with eco/*.patch applied) hardened again
# in its own outline. It starts from B0's synthesized netlist, runs the
# shared stages with FLOW_LEVEL=d1 (flow/level.tcl), which reads and
# writes build/d1 and takes D1's own floorplan, pins, ties and clock
# trunk (flow/d1_*.tcl), and pins its thread count, so that its runs
# repeat exactly whatever THREADS the rest of the build takes.
D1         := build/d1
D1_STAMPS  := $(D1)/stamps
D1_LOGS    := $(D1)/logs
D1_THREADS := 6
OPENROAD_D1 = FLOW_LEVEL=d1 openroad -no_init -threads $(D1_THREADS) -exit

define d1_stage
$(D1_STAMPS)/$(1): $(3) FORCE
	@mkdir -p $(D1_STAMPS) $(D1_LOGS)
	$$(call stamp,$(2) $(3) flow/level.tcl,d1)

$(D1)/$(1).odb: $(D1_STAMPS)/$(1)
	@mkdir -p $(D1)/reports
	$(if $(filter %_eco,$(1)),$(ECO_LOCK)) $(OPENROAD_D1) $(2) > $(D1_LOGS)/$(1).log 2>&1 || { tail -30 $(D1_LOGS)/$(1).log; exit 1; }
endef

$(D1_STAMPS)/1_synth: build/b0/1_synth.v FORCE
	@mkdir -p $(D1_STAMPS) $(D1_LOGS)
	$(call stamp,build/b0/1_synth.v,)

$(D1)/1_synth.v: $(D1_STAMPS)/1_synth
	cp build/b0/1_synth.v $@

D1_TIMING_INPUTS = $(TIMING_INPUTS)

$(eval $(call d1_stage,2_floorplan,flow/d1_floorplan.tcl,$(D1)/1_synth.v flow/floorplan_common.tcl flow/keepouts.tcl flow/d1_pins.tcl))
$(eval $(call d1_stage,3_scan,flow/scan_swap.tcl,$(D1)/2_floorplan.odb))
$(eval $(call d1_stage,4_taps,flow/taps.tcl,$(D1)/3_scan.odb))
$(eval $(call d1_stage,5_pdn,flow/pdn.tcl,$(D1)/4_taps.odb))
$(eval $(call d1_stage,6_spares,flow/spares.tcl,$(D1)/5_pdn.odb))
$(eval $(call d1_stage,7_place_global,flow/place_global.tcl,$(D1)/6_spares.odb flow/d1_pins.tcl flow/d1_ties.tcl $(D1_TIMING_INPUTS)))
$(eval $(call d1_stage,8_scan_chains,flow/scan_chains.tcl,$(D1)/7_place_global.odb))
$(eval $(call d1_stage,9_place,flow/place_detail.tcl,$(D1)/8_scan_chains.odb flow/path_split.tcl flow/d1_drivers.tcl $(D1_TIMING_INPUTS)))
$(eval $(call d1_stage,10_cts,flow/cts.tcl,$(D1)/9_place.odb flow/d1_clock_trunk.tcl flow/scan_reorder.tcl flow/clock_reports.tcl $(D1_TIMING_INPUTS)))
$(eval $(call d1_stage,11_route_global,flow/route_global.tcl,$(D1)/10_cts.odb flow/stage_timing.tcl $(D1_TIMING_INPUTS)))
$(eval $(call d1_stage,12_route,flow/route_detail.tcl,$(D1)/11_route_global.odb))

$(D1_STAMPS)/12_extract: $(D1)/12_route.odb FORCE
	$(call stamp,flow/extract.tcl $(D1)/12_route.odb flow/libraries.tcl flow/level.tcl,d1)

$(D1)/12_route.spef: $(D1_STAMPS)/12_extract
	$(OPENROAD_D1) flow/extract.tcl > $(D1_LOGS)/12_extract.log 2>&1 || { tail -30 $(D1_LOGS)/12_extract.log; exit 1; }

$(eval $(call d1_stage,13_eco,flow/eco.tcl,$(D1)/12_route.odb $(D1)/12_route.spef flow/d1_eco_clock.tcl flow/d1_eco_hold.tcl flow/stage_timing.tcl $(D1_TIMING_INPUTS)))
$(eval $(call d1_stage,final,flow/finish.tcl,$(D1)/13_eco.odb flow/stage_timing.tcl $(D1_TIMING_INPUTS)))

# IR feed points of D1's sign-off, from the supply pins of its grid
# stage, and the check that the committed list is that grid's
d1-power-sources: $(D1)/5_pdn.odb
	ODB=$(D1)/5_pdn.odb OUTPUT=signoff/iasi_scr_d1.power.toml TARGET=d1-power-sources \
	    $(OPENROAD_D1) scripts/power_sources.tcl > $(D1_LOGS)/power_sources.log 2>&1 || { tail -30 $(D1_LOGS)/power_sources.log; exit 1; }
	tail -1 $(D1_LOGS)/power_sources.log

d1-power-sources-check: $(D1)/5_pdn.odb
	ODB=$(D1)/5_pdn.odb OUTPUT=$(D1)/power_sources.toml TARGET=d1-power-sources \
	    $(OPENROAD_D1) scripts/power_sources.tcl > $(D1_LOGS)/power_sources_check.log 2>&1 \
	    || { tail -30 $(D1_LOGS)/power_sources_check.log; exit 1; }
	diff <(grep -v '^#' $(D1)/power_sources.toml) <(grep -v '^#' signoff/iasi_scr_d1.power.toml) > /dev/null \
	    || { echo "signoff/iasi_scr_d1.power.toml is stale: run make d1-power-sources and commit it"; exit 1; }

# Sign-off's early checks on D1's placed database
D1_CHECKED_ODB ?= $(D1)/9_place.odb

d1-early: $(D1_CHECKED_ODB)
	signoff run signoff/iasi_scr_d1.toml -j $(D1_THREADS) --early $(D1_CHECKED_ODB) --out $(D1)/signoff_early

.PHONY: d1-early d1-power-sources d1-power-sources-check d1-floorplan d1-place_global d1-place d1-cts d1-route_global d1-route d1-final
d1-floorplan:    $(D1)/2_floorplan.odb
d1-place_global: $(D1)/7_place_global.odb
d1-place:        $(D1)/9_place.odb
d1-cts:          $(D1)/10_cts.odb
d1-route_global: $(D1)/11_route_global.odb
d1-route:        $(D1)/12_route.odb
d1-final:        $(D1)/final.odb

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# Abstract, netlist and parasitics, then the SDC of each mode and one
# Liberty view a corner, each written in a session that loads that mode
# or corner alone. Every view names the cell $(4), which for D1 is not
# the design's own top. $(1): database, $(2): views folder, $(3): log
# folder, $(4): cell, $(5): OpenROAD command
VIEW_SCRIPTS := flow/views.tcl flow/view_sdc.tcl flow/timing_model.tcl

define write_views
	@mkdir -p $(3)
	VIEW_DB=$(1) VIEW_DIR=$(2) VIEW_CELL=$(4) $(5) flow/views.tcl > $(3)/views.log 2>&1 || { tail -30 $(3)/views.log; exit 1; }
	for mode in func shift; do \
	    VIEW_DB=$(1) VIEW_DIR=$(2) VIEW_CELL=$(4) VIEW_MODE=$$mode $(5) flow/view_sdc.tcl > $(3)/views_$$mode.log 2>&1 \
	        || { tail -30 $(3)/views_$$mode.log; exit 1; }; \
	done
	for corner in slow fast; do \
	    VIEW_DB=$(1) VIEW_DIR=$(2) VIEW_CELL=$(4) VIEW_CORNER=$$corner $(5) flow/timing_model.tcl > $(3)/views_$$corner.log 2>&1 \
	        || { tail -30 $(3)/views_$$corner.log; exit 1; }; \
	done
	if [ $(4) = iasi_scr ]; then \
	    cp $(basename $(1)).gds $(2)/$(4).gds; \
	else \
	    $(PYTHON_EXE) -c "$$RENAME_TOP" $(basename $(1)).gds $(2)/$(4).gds iasi_scr $(4) > $(3)/views_gds.log 2>&1 \
	        || { tail -30 $(3)/views_gds.log; exit 1; }; \
	fi
endef

# Copy of a layout with its top structure renamed. The layout must have
# exactly one top structure, of the design's own name, and no structure
# of the new name.
define RENAME_TOP
import sys
import klayout.db as db
source, target, old, new = sys.argv[1:]
layout = db.Layout()
layout.read(source)
tops = [cell.name for cell in layout.top_cells()]
if tops != [old] or layout.cell(new) is not None:
    sys.exit(f"{source}: top structures {tops}, expected {old} alone and no {new}")
layout.top_cell().name = new
layout.write(target)
print(f"{target}: top structure {old} renamed {new}")
endef
export RENAME_TOP

VIEWS := $(FLOW)/views

$(STAMPS)/views: $(FLOW)/final.odb $(VIEW_SCRIPTS) FORCE
	$(call stamp,$(FLOW)/final.odb $(VIEW_SCRIPTS),)

$(VIEWS)/iasi_scr.gds: $(STAMPS)/views
	$(call write_views,$(FLOW)/final.odb,$(VIEWS),$(LOGS),iasi_scr,$(OPENROAD))

views: $(VIEWS)/iasi_scr.gds

# B0 views from the database of the ECO
B0       := build/b0
B0_VIEWS := $(B0)/views

$(B0)/stamps/views: $(B0)/final.odb $(VIEW_SCRIPTS) FORCE
	@mkdir -p $(B0)/stamps
	$(call stamp,$(B0)/final.odb $(VIEW_SCRIPTS),)

$(B0_VIEWS)/iasi_scr.gds: $(B0)/stamps/views
	$(call write_views,$(B0)/final.odb,$(B0_VIEWS),$(B0)/logs,iasi_scr,$(OPENROAD))

views-b0: $(B0_VIEWS)/iasi_scr.gds

# D1 views name the cell iasi_scr_d1, because a parent may hold D1
# beside B0. The design's top stays iasi_scr.
D1_CELL  := iasi_scr_d1
D1_VIEWS := $(D1)/views

$(D1_STAMPS)/views: $(D1)/final.odb $(VIEW_SCRIPTS) FORCE
	@mkdir -p $(D1_STAMPS)
	$(call stamp,$(D1)/final.odb $(VIEW_SCRIPTS),$(D1_CELL))

$(D1_VIEWS)/$(D1_CELL).gds: $(D1_STAMPS)/views
	$(call write_views,$(D1)/final.odb,$(D1_VIEWS),$(D1_LOGS),$(D1_CELL),$(OPENROAD_D1))

views-d1: $(D1_VIEWS)/$(D1_CELL).gds

# D1's cell and module names must differ from those of A0, B0 and C0 in
# every view. A0, B0 and C0 are revisions of one cell that share its
# name, and no parent holds two of them, so each is read with D1 alone.
handoff-names:
	@mkdir -p $(D1_LOGS)
	status=0; \
	python3 scripts/check_handoff_names.py $(VIEWS) $(D1_VIEWS) 2>&1 | tee $(D1_LOGS)/handoff_names_a0.log || status=1; \
	python3 scripts/check_handoff_names.py $(B0_VIEWS) $(D1_VIEWS) 2>&1 | tee $(D1_LOGS)/handoff_names_b0.log || status=1; \
	python3 scripts/check_handoff_names.py $(C0_VIEWS) $(D1_VIEWS) 2>&1 | tee $(D1_LOGS)/handoff_names_c0.log || status=1; \
	exit $$status

# A0's views beside a copy of themselves must clash on the cell name, and
# the copy without its netlist must stop the check as unreadable
HANDOFF_COPY := $(FLOW)/bad/views_copy

handoff-names-bad:
	rm -rf $(HANDOFF_COPY)
	mkdir -p $(HANDOFF_COPY) $(LOGS)
	cp $(VIEWS)/*.lef $(VIEWS)/*.lib $(VIEWS)/*.v $(VIEWS)/*.gds $(HANDOFF_COPY)/
	status=0; python3 scripts/check_handoff_names.py $(VIEWS) $(HANDOFF_COPY) > $(LOGS)/handoff_names_bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check_handoff_names gave status $$status on two views of one name, not 1"; exit 1; fi
	grep -q "^HANDOFF NAMES CLASH: cell iasi_scr in " $(LOGS)/handoff_names_bad.log
	rm $(HANDOFF_COPY)/*.v
	status=0; python3 scripts/check_handoff_names.py $(VIEWS) $(HANDOFF_COPY) > $(LOGS)/handoff_names_missing.log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ]; then echo "check_handoff_names gave status $$status on views without a netlist, not 2"; exit 1; fi
	grep -q "^HANDOFF NAMES ERROR: .*no netlist" $(LOGS)/handoff_names_missing.log
	echo "check_handoff_names failed on two views of one name and on views without a netlist, as expected"

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

CHECKED_ODB ?= $(FLOW)/9_place.odb
FINAL       ?= 0

check-floorplan: $(CHECKED_ODB)
	ODB=$(CHECKED_ODB) FINAL=$(FINAL) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# A key macro turned away from its channel, another rotated and a header
# pin moved to the south edge must all be caught.
check-floorplan-bad: $(CHECKED_ODB)
	mkdir -p $(FLOW)/bad
	ODB=$(CHECKED_ODB) BAD_ODB=$(FLOW)/bad/misplaced.odb $(OPENROAD) tests/cases/misplace_floorplan.tcl \
	    > $(LOGS)/misplace_floorplan.log 2>&1
	if ODB=$(FLOW)/bad/misplaced.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a misplaced floorplan"; exit 1; fi
	grep -q "orientation" $(LOGS)/check_floorplan_bad.log
	grep -q "pin side" $(LOGS)/check_floorplan_bad.log
	echo "check_floorplan failed on the misplaced floorplan as expected"

early: $(CHECKED_ODB)
	signoff run signoff/iasi_scr.toml -j $(THREADS) --early $(CHECKED_ODB) --out $(FLOW)/signoff_early

# The flow's own timing view must cover every endpoint in the functional
# mode, and sign-off's early run then holds both modes to the limits.
check-constraints: $(CHECKED_ODB)
	ODB=$(CHECKED_ODB) MODE=func $(OPENROAD) scripts/check_constraints.tcl > $(LOGS)/check_constraints.log 2>&1 \
	    || { grep -v '^  ' $(LOGS)/check_constraints.log | tail -20; exit 1; }
	tail -1 $(LOGS)/check_constraints.log

# A constraint that matches nothing must stop the check
check-constraints-bad: $(CHECKED_ODB)
	if ODB=$(CHECKED_ODB) MODE=func SDC=tests/cases/unmatched_exception.sdc $(OPENROAD) scripts/check_constraints.tcl \
	    > $(LOGS)/check_constraints_bad.log 2>&1; then \
	    echo "check_constraints passed an exception that matches nothing"; exit 1; fi
	grep -q "matches nothing" $(LOGS)/check_constraints_bad.log
	echo "check_constraints failed on the unmatched exception as expected"

ci-flow: $(FLOW)/9_place.odb
	$(MAKE) --no-print-directory check-constraints
	$(MAKE) --no-print-directory check-constraints-bad
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-bad
	$(MAKE) --no-print-directory check-floorplan-spares-bad
	$(MAKE) --no-print-directory check-floorplan-utilization-bad
	$(MAKE) --no-print-directory power-sources-check-bad

# Three points of added cell area must fail the utilization target
check-floorplan-utilization-bad: $(CHECKED_ODB)
	mkdir -p $(FLOW)/bad
	ODB=$(CHECKED_ODB) BAD_ODB=$(FLOW)/bad/added_area.odb $(OPENROAD) tests/cases/add_cell_area.tcl \
	    > $(LOGS)/add_cell_area.log 2>&1
	if ODB=$(FLOW)/bad/added_area.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_utilization_bad.log 2>&1; then \
	    echo "check_floorplan passed a database with added cell area"; exit 1; fi
	grep -q "utilization .* exceeds 48%" $(LOGS)/check_utilization_bad.log
	echo "check_floorplan failed on the added cell area as expected"

# A missing spare cluster must leave a row point uncovered
check-floorplan-spares-bad: $(CHECKED_ODB)
	mkdir -p $(FLOW)/bad
	ODB=$(CHECKED_ODB) BAD_ODB=$(FLOW)/bad/no_spare_cluster.odb $(OPENROAD) tests/cases/remove_spare_cluster.tcl \
	    > $(LOGS)/remove_spare_cluster.log 2>&1
	if ODB=$(FLOW)/bad/no_spare_cluster.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_spares_bad.log 2>&1; then \
	    echo "check_floorplan passed a floorplan with a spare cluster removed"; exit 1; fi
	grep -q "from every spare set" $(LOGS)/check_spares_bad.log
	echo "check_floorplan failed on the missing spare cluster as expected"

# D1 is checked against its own targets (LEVEL=d1) on the database named
# by D1_ODB, with D1_FINAL=1 on the final one. These targets never build a
# database, and a missing one fails the check.
D1_ODB   ?= $(D1)/9_place.odb
D1_FINAL ?= 0

.PHONY: levels-unchanged levels-unchanged-bad levels-record d1-image d1-pin-map d1-spare-map d1-ci-flow signoff-d1-all ci-a0 ci-d1 check-floorplan-d1 check-floorplan-d1-final check-floorplan-d1-bad check-floorplan-d1-ties-bad d1-trunk-skew d1-trunk-skew-bad

check-floorplan-d1:
	@test -f $(D1_ODB) || { echo "check-floorplan-d1: no database $(D1_ODB)"; exit 1; }
	mkdir -p $(D1_LOGS)
	LEVEL=d1 ODB=$(D1_ODB) FINAL=$(D1_FINAL) $(OPENROAD_D1) scripts/check_floorplan.tcl 2>&1 | tee $(D1_LOGS)/check_floorplan.log

check-floorplan-d1-final:
	$(MAKE) --no-print-directory check-floorplan-d1 D1_ODB=$(D1)/final.odb D1_FINAL=1

# The register ring moved to the north edge and a key macro mirrored
# must both be caught
check-floorplan-d1-bad:
	@test -f $(D1_ODB) || { echo "check-floorplan-d1-bad: no database $(D1_ODB)"; exit 1; }
	mkdir -p $(D1)/bad $(D1_LOGS)
	ODB=$(D1_ODB) BAD_ODB=$(D1)/bad/misplaced.odb $(OPENROAD_D1) tests/cases/d1_misplace_floorplan.tcl \
	    > $(D1_LOGS)/misplace_floorplan.log 2>&1
	if LEVEL=d1 ODB=$(D1)/bad/misplaced.odb $(OPENROAD_D1) scripts/check_floorplan.tcl > $(D1_LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a misplaced D1 floorplan"; exit 1; fi
	grep -q "pin side of ring_" $(D1_LOGS)/check_floorplan_bad.log
	grep -q "orientation MX" $(D1_LOGS)/check_floorplan_bad.log
	echo "check_floorplan failed on the misplaced D1 floorplan as expected"

# Two macros on one tie cell and a tie cell 30 um from its pins must
# both be caught
check-floorplan-d1-ties-bad:
	@test -f $(D1_ODB) || { echo "check-floorplan-d1-ties-bad: no database $(D1_ODB)"; exit 1; }
	mkdir -p $(D1)/bad $(D1_LOGS)
	ODB=$(D1_ODB) BAD_ODB=$(D1)/bad/shared_ties.odb $(OPENROAD_D1) tests/cases/d1_share_ties.tcl \
	    > $(D1_LOGS)/share_ties.log 2>&1
	if LEVEL=d1 ODB=$(D1)/bad/shared_ties.odb $(OPENROAD_D1) scripts/check_floorplan.tcl > $(D1_LOGS)/check_ties_bad.log 2>&1; then \
	    echo "check_floorplan passed tie cells shared across macros"; exit 1; fi
	grep -q "tie cell .* drives pins of .*u_meter/u_ram_state" $(D1_LOGS)/check_ties_bad.log
	grep -q "tie cell .* beyond 12 um" $(D1_LOGS)/check_ties_bad.log
	echo "check_floorplan failed on the shared and distant tie cells as expected"

# Tap-to-tap skew of D1's trunk at SS and FF on its final parasitics
D1_SKEW_LIMIT_PS := 15

d1-trunk-skew:
	mkdir -p $(D1)/reports $(D1_LOGS)
	status=0; \
	for corner in slow fast; do \
	    ODB=$(D1)/final.odb CORNER=$$corner SPEF=$(D1)/final_$$corner.spef OUTPUT=$(D1)/reports/clock_trunk_$$corner.rpt \
	        SKEW_LIMIT_PS=$(D1_SKEW_LIMIT_PS) $(OPENROAD_D1) scripts/clock_trunk_report.tcl \
	        > $(D1_LOGS)/clock_trunk_$$corner.log 2>&1 || status=1; \
	    grep -h "^TRUNK SKEW" $(D1_LOGS)/clock_trunk_$$corner.log || { tail -5 $(D1_LOGS)/clock_trunk_$$corner.log; status=1; }; \
	done; \
	exit $$status

# D1 in continuous integration: the flow to detailed placement, its feed
# points, sign-off's early checks and the floorplan check with its
# failing cases
d1-ci-flow: $(D1)/9_place.odb
	$(MAKE) --no-print-directory d1-power-sources-check
	$(MAKE) --no-print-directory d1-early
	$(MAKE) --no-print-directory check-floorplan-d1
	$(MAKE) --no-print-directory check-floorplan-d1-bad
	$(MAKE) --no-print-directory check-floorplan-d1-ties-bad

# D1 from B0's netlist to its final database, its views, its sign-off and
# its own checks: scan shift through its chains, the four-state reset run
# on B0's sources, the floorplan check on the final database, the trunk
# skew at SS and FF with its failing case
signoff-d1-all:
	$(MAKE) --no-print-directory d1-final
	status=0; \
	$(MAKE) --no-print-directory views-d1 || status=1; \
	$(MAKE) --no-print-directory d1-power-sources-check || status=1; \
	signoff run signoff/iasi_scr_d1.toml -j $(THREADS) --out build/signoff/iasi_scr_d1 2>&1 \
	    | tee $(D1_LOGS)/signoff.log || status=1; \
	SCAN_DIR=$(D1)/scan THREADS=$(D1_THREADS) scripts/scan_shift.sh $(D1)/final.odb 2>&1 \
	    | tee $(D1_LOGS)/scan_shift.log || status=1; \
	XCHECK_DIR=$(D1)/xcheck XCHECK_DESIGN=build/b0/design.json scripts/reset_xcheck.sh 2>&1 \
	    | tee $(D1_LOGS)/reset_xcheck.log || status=1; \
	$(MAKE) --no-print-directory check-floorplan-d1-final || status=1; \
	$(MAKE) --no-print-directory d1-trunk-skew || status=1; \
	$(MAKE) --no-print-directory d1-trunk-skew-bad || status=1; \
	exit $$status

# The trunk node above taps 0 and 1 swapped to a much weaker master
# must fail the limit at SS
d1-trunk-skew-bad:
	mkdir -p $(D1)/bad $(D1_LOGS)
	ODB=$(D1)/final.odb BAD_ODB=$(D1)/bad/weak_tap.odb $(OPENROAD_D1) tests/cases/d1_weaken_tap.tcl \
	    > $(D1_LOGS)/weaken_tap.log 2>&1
	if ODB=$(D1)/bad/weak_tap.odb CORNER=slow SPEF=$(D1)/final_slow.spef OUTPUT=$(D1)/bad/clock_trunk_slow.rpt \
	    SKEW_LIMIT_PS=$(D1_SKEW_LIMIT_PS) $(OPENROAD_D1) scripts/clock_trunk_report.tcl > $(D1_LOGS)/clock_trunk_bad.log 2>&1; then \
	    echo "clock_trunk_report passed a trunk with a weakened tap"; exit 1; fi
	grep "^TRUNK SKEW FAIL" $(D1_LOGS)/clock_trunk_bad.log
	echo "clock_trunk_report failed on the weakened tap as expected"

# ----------------------------------------------------------------------
# B0 against A0
# ----------------------------------------------------------------------

# Layer-by-layer XOR of the two GDS files. The table goes to the B0
# reports, and compare-layers-record copies the table of run RUN into
# runs/.
B0_LAYERS := $(B0)/reports/b0_layers.rst

compare-layers:
	mkdir -p $(B0)/reports $(B0)/logs
	$(PYTHON_EXE) scripts/compare_layers.py $(FLOW)/final.gds $(B0)/final.gds --threads $(THREADS) \
	    --run "$(RUN)" --title "Base layers of B0 against A0" --table $(B0_LAYERS) 2>&1 | tee $(B0)/logs/compare_layers.log

compare-layers-record:
	$(if $(RUN),,$(error RUN must name the run that made both layouts))
	grep -q "for run $(RUN)\." $(B0_LAYERS)
	cp $(B0_LAYERS) runs/b0_layers.rst

# One logic cell and one SRAM moved in a copy of the A0 layout must fail
# the comparison, which names the base layers and the placement that
# changed, and a missing layout must fail as unreadable. A wire and a
# cut added above M1 must pass, named as the only layers that differ.
# One M1 shape outside every pin, joined to a net of B0's exception
# list, in a copy of B0's layout must fail, naming M1: the exception
# list cannot hide a change of the M1 mask. Needs B0's layout (make b0).
compare-layers-bad:
	mkdir -p $(FLOW)/bad $(LOGS)
	$(PYTHON_EXE) tests/cases/move_cell.py $(FLOW)/final.gds $(FLOW)/bad/moved_cells.gds > $(LOGS)/move_cell.log 2>&1
	status=0; $(PYTHON_EXE) scripts/compare_layers.py $(FLOW)/final.gds $(FLOW)/bad/moved_cells.gds --threads $(THREADS) \
	    --table $(FLOW)/bad/moved_cell_layers.rst > $(LOGS)/compare_layers_bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "compare_layers gave status $$status on a moved cell, not 1"; exit 1; fi
	grep -q "^BASE LAYERS DIFFER: .*19/0 M1 drawing" $(LOGS)/compare_layers_bad.log
	grep -q "^BASE LAYERS DIFFER: .*7/0 Gate drawing" $(LOGS)/compare_layers_bad.log
	grep -q "^BASE LAYERS DIFFER: .*2 placements of cells without layout" $(LOGS)/compare_layers_bad.log
	status=0; $(PYTHON_EXE) scripts/compare_layers.py $(FLOW)/final.gds $(FLOW)/bad/missing.gds \
	    --table $(FLOW)/bad/missing_layers.rst > $(LOGS)/compare_layers_missing.log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ]; then echo "compare_layers gave status $$status on a missing layout, not 2"; exit 1; fi
	grep -q "^LAYER COMPARE ERROR: .*missing" $(LOGS)/compare_layers_missing.log
	$(PYTHON_EXE) tests/cases/add_wire.py $(FLOW)/final.gds $(FLOW)/bad/added_wire.gds > $(LOGS)/add_wire.log 2>&1
	$(PYTHON_EXE) scripts/compare_layers.py $(FLOW)/final.gds $(FLOW)/bad/added_wire.gds --threads $(THREADS) \
	    --table $(FLOW)/bad/added_wire_layers.rst > $(LOGS)/compare_layers_wire.log 2>&1 \
	    || { echo "compare_layers failed on a change above M1 alone"; exit 1; }
	grep -q "^Layers that differ: 20/0 M2 drawing (1 shapes, 0 texts), 21/0 V1 drawing (1 shapes, 0 texts)$$" \
	    $(LOGS)/compare_layers_wire.log
	$(PYTHON_EXE) tests/cases/add_m1_on_net.py $(B0)/final.gds $(B0)/reports/b0_m1_record.txt $(B0_EXCEPT_COMMITTED) \
	    $(FLOW)/bad/b0_m1_on_net.gds > $(LOGS)/add_m1_on_net.log 2>&1 || { cat $(LOGS)/add_m1_on_net.log; exit 1; }
	status=0; $(PYTHON_EXE) scripts/compare_layers.py $(B0)/final.gds $(FLOW)/bad/b0_m1_on_net.gds --threads $(THREADS) \
	    --table $(FLOW)/bad/b0_m1_on_net_layers.rst > $(LOGS)/compare_layers_m1_on_net.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "compare_layers gave status $$status on an M1 shape on an excepted net, not 1"; exit 1; fi
	grep -q "^BASE LAYERS DIFFER: .*19/0 M1 drawing" $(LOGS)/compare_layers_m1_on_net.log
	echo "compare_layers failed on the moved cells, on the missing layout and on an M1 shape on a net of B0's exception list, and passed the added wire, as expected"

# Final databases and layouts against the release that last built them:
# A0 and B0 against release 1.2, D1 and C0 against release 1.4, E0 against
# release 1.5. Databases are compared by SHA-256 and layouts by a digest
# without their timestamps (scripts/gds_digest.py). Every comparison runs,
# and a missing database, layout or digest line fails. D1, C0 and E0 must
# be finished first, so make signoff runs this after their parts.
RELEASE_1.2_DIGESTS := runs/release_1.2_digests.txt
RELEASE_1.4_DIGESTS := runs/release_1.4_digests.txt
RELEASE_1.5_DIGESTS := runs/release_1.5_digests.txt
LEVELS_BAD          ?= $(FLOW)/bad

# Folders $(2) against digests file $(1), setting status on a failure
levels_databases = ( missing=0; for path in $(addsuffix /final.odb,$(2)); do \
	    grep -x "[0-9a-f]\{64\}  $$path" $(1) || { echo "$$path: no digest in $(1)" >&2; missing=1; }; \
	done; exit $$missing ) | sha256sum --strict -c - || status=1
levels_layouts = python3 scripts/gds_digest.py --expect $(1) $(addsuffix /final.gds,$(2)) || status=1

levels-unchanged:
	mkdir -p $(LOGS)
	( status=0; \
	  $(call levels_databases,$(RELEASE_1.2_DIGESTS),$(FLOW) $(B0)); \
	  $(call levels_layouts,$(RELEASE_1.2_DIGESTS),$(FLOW) $(B0)); \
	  $(call levels_databases,$(RELEASE_1.4_DIGESTS),$(D1) $(C0)); \
	  $(call levels_layouts,$(RELEASE_1.4_DIGESTS),$(D1) $(C0)); \
	  $(call levels_databases,$(RELEASE_1.5_DIGESTS),$(E0)); \
	  $(call levels_layouts,$(RELEASE_1.5_DIGESTS),$(E0)); \
	  exit $$status ) 2>&1 | tee $(LOGS)/levels_unchanged.log

# A layout with one cell moved (compare-layers-bad's copy when it is
# there), C0's database against its own digest with one digit changed, and
# a missing database must each fail. C0's unchanged digest must pass first,
# so the failure comes from the changed digit alone.
levels-unchanged-bad:
	mkdir -p $(LEVELS_BAD) $(LOGS)
	test -f $(LEVELS_BAD)/moved_cells.gds || $(PYTHON_EXE) tests/cases/move_cell.py $(FLOW)/final.gds $(LEVELS_BAD)/moved_cells.gds \
	    > $(LOGS)/move_cell.log 2>&1
	sed 's|build/flow/final.gds|$(LEVELS_BAD)/moved_cells.gds|' $(RELEASE_1.2_DIGESTS) > $(LEVELS_BAD)/digests.txt
	status=0; python3 scripts/gds_digest.py --expect $(LEVELS_BAD)/digests.txt $(LEVELS_BAD)/moved_cells.gds \
	    > $(LOGS)/levels_unchanged_bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "gds_digest gave status $$status on a moved cell, not 1"; exit 1; fi
	grep -q "^GDS DIGEST FAIL: .*moved_cells.gds differs" $(LOGS)/levels_unchanged_bad.log
	sha256sum $(C0)/final.odb > $(LEVELS_BAD)/c0_digest.txt
	sed 's/^0/1/;t;s/^./0/' $(LEVELS_BAD)/c0_digest.txt > $(LEVELS_BAD)/c0_changed_digest.txt
	sed 's|  .*|  $(LEVELS_BAD)/missing/final.odb|' $(LEVELS_BAD)/c0_digest.txt > $(LEVELS_BAD)/missing_digest.txt
	( status=0; $(call levels_databases,$(LEVELS_BAD)/c0_digest.txt,$(C0)); exit $$status ) \
	    > $(LOGS)/levels_unchanged_c0.log 2>&1 || { echo "C0's database failed against its own digest"; exit 1; }
	status=0; ( status=0; $(call levels_databases,$(LEVELS_BAD)/c0_changed_digest.txt,$(C0)); exit $$status ) \
	    > $(LOGS)/levels_unchanged_c0_bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "database check gave status $$status on a changed digest, not 1"; exit 1; fi
	grep -q "^$(C0)/final.odb: FAILED$$" $(LOGS)/levels_unchanged_c0_bad.log
	status=0; ( status=0; $(call levels_databases,$(LEVELS_BAD)/missing_digest.txt,$(LEVELS_BAD)/missing); exit $$status ) \
	    > $(LOGS)/levels_unchanged_missing.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "database check gave status $$status on a missing database, not 1"; exit 1; fi
	grep -q "^$(LEVELS_BAD)/missing/final.odb: FAILED open or read$$" $(LOGS)/levels_unchanged_missing.log
	echo "gds_digest failed on the layout with a moved cell, and the database check on C0 with a changed digest and on a missing database, as expected"

# Digests file of a release, from the release run's own build folder
# (FROM) with its paths written as a build sees them. LEVELS names the
# level folders, such as d1 c0.
levels-record:
	$(if $(RELEASE),,$(error RELEASE must name the release, such as 1.4))
	$(if $(RUN),,$(error RUN must name the run that made the release))
	$(if $(COMMIT),,$(error COMMIT must name the commit that run built))
	$(if $(FROM),,$(error FROM must name that run's build folder))
	$(if $(LEVELS),,$(error LEVELS must name the level folders, such as d1 c0))
	git rev-parse --quiet --verify "$(COMMIT)^{commit}" > /dev/null
	record=$$(mktemp); trap 'rm -f $$record' EXIT; \
	{ echo "# Final databases and layouts of release $(RELEASE) (run $(RUN), commit $(COMMIT)):"; \
	  echo "# SHA-256 of each database file, and of each GDS with its timestamps"; \
	  echo "# zeroed (scripts/gds_digest.py). make levels-unchanged compares a build"; \
	  echo "# with them. Generated by:"; \
	  echo '# make levels-record RELEASE=$(RELEASE) RUN=$(RUN) COMMIT=$(COMMIT) LEVELS="$(LEVELS)" FROM=$(FROM)'; \
	  (cd $(FROM) && sha256sum $(addsuffix /final.odb,$(LEVELS))) | sed 's|  |  build/|'; \
	  (cd $(FROM) && python3 $(CURDIR)/scripts/gds_digest.py $(addsuffix /final.gds,$(LEVELS))) | sed 's|  |  build/|'; \
	} > $$record; \
	mv $$record runs/release_$(RELEASE)_digests.txt; \
	chmod 644 runs/release_$(RELEASE)_digests.txt

# Spare clusters and their use, from B0's database once it exists and
# from A0's until then. The table and the picture are committed.
SPARE_DB   ?= $(if $(wildcard $(B0)/final.odb),$(B0)/final.odb,$(FLOW)/final.odb)
SPARE_USED ?= $(if $(wildcard $(B0)/final.odb),$(B0)/reports/b0_eco_gates.rpt)

spare-map:
	$(if $(RUN),,$(error RUN must name the run that made $(SPARE_DB)))
	mkdir -p $(B0)/reports
	SPARE_DB=$(SPARE_DB) SPARE_RUN=$(RUN) SPARE_USED=$(SPARE_USED) SPARE_TABLE=doc/spare_map.inc \
	    SPARE_SHAPES=$(B0)/reports/spare_shapes.txt $(OPENROAD) scripts/spare_map.tcl > $(B0)/reports/spare_map.log 2>&1 \
	    || { tail -20 $(B0)/reports/spare_map.log; exit 1; }
	tail -1 $(B0)/reports/spare_map.log
	klayout -b -r scripts/spare_map_image.py -rd shapes_file=$(B0)/reports/spare_shapes.txt \
	    -rd png_file=runs/spare_map.png -rd width=2400 -rd height=560

# Pin and supply-pin tables of the integration notes, from the A0
# database of run RUN
pin-map:
	$(if $(RUN),,$(error RUN must name the run that made $(FLOW)/final.odb))
	PIN_DB=$(FLOW)/final.odb PIN_RUN=$(RUN) PIN_TABLE=doc/pin_map.inc PIN_SUPPLY=doc/supply_pins.inc \
	    $(OPENROAD) scripts/pin_map.tcl > $(LOGS)/pin_map.log 2>&1 || { tail -20 $(LOGS)/pin_map.log; exit 1; }
	tail -1 $(LOGS)/pin_map.log

# Table of the clock trunk's taps in the specification, section 16.1, from
# A0's floorplan database of run RUN (or the database that TAP_DB names)
TAP_DB ?= $(FLOW)/2_floorplan.odb

trunk-taps:
	$(if $(RUN),,$(error RUN must name the run that made $(TAP_DB)))
	mkdir -p $(LOGS)
	TAP_DB=$(TAP_DB) TAP_RUN=$(RUN) TAP_TABLE=doc/trunk_taps.inc \
	    $(OPENROAD) scripts/trunk_taps.tcl > $(LOGS)/trunk_taps.log 2>&1 || { tail -20 $(LOGS)/trunk_taps.log; exit 1; }
	tail -1 $(LOGS)/trunk_taps.log

# D1's pin, supply-pin and spare tables of the integration notes and its
# spare picture, from D1's final database of run RUN
d1-pin-map:
	$(if $(RUN),,$(error RUN must name the run that made $(D1)/final.odb))
	PIN_DB=$(D1)/final.odb PIN_RUN=$(RUN) PIN_TABLE=doc/d1_pin_map.inc PIN_SUPPLY=doc/d1_supply_pins.inc \
	    PIN_NUMBER=14 PIN_SUPPLY_NUMBER=16 PIN_TARGET=d1-pin-map \
	    $(OPENROAD_D1) scripts/pin_map.tcl > $(D1_LOGS)/pin_map.log 2>&1 || { tail -20 $(D1_LOGS)/pin_map.log; exit 1; }
	tail -1 $(D1_LOGS)/pin_map.log

d1-spare-map:
	$(if $(RUN),,$(error RUN must name the run that made $(D1)/final.odb))
	mkdir -p $(D1)/reports
	SPARE_DB=$(D1)/final.odb SPARE_RUN=$(RUN) SPARE_USED= SPARE_TABLE=doc/d1_spare_map.inc \
	    SPARE_NUMBER=17 SPARE_TARGET=d1-spare-map \
	    SPARE_SHAPES=$(D1)/reports/spare_shapes.txt $(OPENROAD_D1) scripts/spare_map.tcl > $(D1)/reports/spare_map.log 2>&1 \
	    || { tail -20 $(D1)/reports/spare_map.log; exit 1; }
	tail -1 $(D1)/reports/spare_map.log
	klayout -b -r scripts/spare_map_image.py -rd shapes_file=$(D1)/reports/spare_shapes.txt \
	    -rd png_file=runs/d1_spare_map.png -rd width=1600 -rd height=820

# A spare gate wired into a net must count as used, and an ECO list
# that leaves it out must stop the map
spare-map-bad:
	mkdir -p $(FLOW)/bad $(LOGS)
	ODB=$(FLOW)/final.odb BAD_ODB=$(FLOW)/bad/used_spare.odb $(OPENROAD) tests/cases/use_spare.tcl > $(LOGS)/use_spare.log 2>&1
	echo "change  cell  kind  x_um  y_um" > $(FLOW)/bad/no_spares_used.txt
	if SPARE_DB=$(FLOW)/bad/used_spare.odb SPARE_RUN=bad SPARE_USED=$(FLOW)/bad/no_spares_used.txt \
	    SPARE_TABLE=$(FLOW)/bad/spare_map.inc SPARE_SHAPES=$(FLOW)/bad/spare_shapes.txt \
	    $(OPENROAD) scripts/spare_map.tcl > $(LOGS)/spare_map_bad.log 2>&1; then \
	    echo "spare_map accepted a list that leaves out a used spare"; exit 1; fi
	grep -q "changed but not listed {spare_c00_r0_nand2x1_" $(LOGS)/spare_map_bad.log
	echo "spare_map failed on the incomplete list as expected"

# ----------------------------------------------------------------------
# Own simulations
# ----------------------------------------------------------------------

# Scan shift through every chain of the checked database
scan-shift: $(CHECKED_ODB)
	THREADS=$(THREADS) scripts/scan_shift.sh $(CHECKED_ODB) 2>&1 | tee $(LOGS)/scan_shift.log

# One chain cut in a copy of the netlist must fail the shift
scan-shift-bad: scan-shift
	mkdir -p build/scan/bad
	tclsh tests/cases/break_scan_chain.tcl build/scan/chain_flops.txt build/scan/netlist.v build/scan/bad/broken.v
	if SCAN_DIR=build/scan/bad THREADS=$(THREADS) scripts/scan_shift.sh $(CHECKED_ODB) build/scan/bad/broken.v \
	    > $(LOGS)/scan_shift_bad.log 2>&1; then \
	    echo "scan_shift passed a broken chain"; exit 1; fi
	grep -q "SCAN SHIFT FAIL: 1 of 17 chains" $(LOGS)/scan_shift_bad.log
	echo "scan_shift failed on the broken chain as expected"

# No control output is unknown after reset, in four-state simulation
reset-xcheck:
	scripts/reset_xcheck.sh

# A control register without its reset must be caught
reset-xcheck-bad:
	mkdir -p build/xcheck/bad
	sed -f tests/cases/unreset_skid_count.sed rtl/scr_install_queue.sv > build/xcheck/bad/scr_install_queue.sv
	! cmp -s rtl/scr_install_queue.sv build/xcheck/bad/scr_install_queue.sv
	if XCHECK_DIR=build/xcheck/bad scripts/reset_xcheck.sh build/xcheck/bad/scr_install_queue.sv \
	    > build/xcheck/bad/run.log 2>&1; then \
	    echo "reset_xcheck passed a register without reset"; exit 1; fi
	grep -q "^inst_valid unknown" build/xcheck/bad/run.log
	echo "reset_xcheck failed on the register without reset as expected"

# IR feed points of sign-off, from the supply pins of the grid stage
power-sources: $(FLOW)/5_pdn.odb
	$(OPENROAD) scripts/power_sources.tcl > $(LOGS)/power_sources.log 2>&1 || { tail -30 $(LOGS)/power_sources.log; exit 1; }
	tail -1 $(LOGS)/power_sources.log

# Power by origin, placed cells by origin and the clock trunk of the
# final database. The power report reads the tables that the last sign-off
# run's power check wrote under build/signoff/iasi_scr.
budget-reports:
	mkdir -p build/reports $(LOGS)
	$(OPENROAD) scripts/power_breakdown.tcl > $(LOGS)/power_breakdown.log 2>&1 || { tail -30 $(LOGS)/power_breakdown.log; exit 1; }
	$(OPENROAD) scripts/cell_origins.tcl > $(LOGS)/cell_origins.log 2>&1 || { tail -30 $(LOGS)/cell_origins.log; exit 1; }
	CORNER=slow $(OPENROAD) scripts/clock_trunk_report.tcl > $(LOGS)/clock_trunk_slow.log 2>&1 || { tail -30 $(LOGS)/clock_trunk_slow.log; exit 1; }
	CORNER=fast $(OPENROAD) scripts/clock_trunk_report.tcl > $(LOGS)/clock_trunk_fast.log 2>&1 || { tail -30 $(LOGS)/clock_trunk_fast.log; exit 1; }

# The committed feed points must be those of the grid that the flow
# builds, or the IR check feeds a grid that is not there
power-sources-check: $(FLOW)/5_pdn.odb
	OUTPUT=$(FLOW)/power_sources.toml $(OPENROAD) scripts/power_sources.tcl > $(LOGS)/power_sources_check.log 2>&1 \
	    || { tail -30 $(LOGS)/power_sources_check.log; exit 1; }
	diff <(grep -v '^#' $(FLOW)/power_sources.toml) <(grep -v '^#' signoff/iasi_scr.power.toml) > /dev/null \
	    || { echo "signoff/iasi_scr.power.toml is stale: run make power-sources and commit it"; exit 1; }

# A feed point missing from a copy of the committed list must be caught
power-sources-check-bad: power-sources-check
	sed '0,/\["M7"/{/\["M7"/d}' signoff/iasi_scr.power.toml > $(FLOW)/bad_power.toml
	! cmp -s $(FLOW)/bad_power.toml signoff/iasi_scr.power.toml
	if diff <(grep -v '^#' $(FLOW)/power_sources.toml) <(grep -v '^#' $(FLOW)/bad_power.toml) > /dev/null; then \
	    echo "power-sources-check passed a list with a feed point missing"; exit 1; fi
	echo "power-sources-check failed on the list with a feed point missing as expected"

# Picture of the placed layout
image: $(CHECKED_ODB)
	echo 'read_db $(CHECKED_ODB); write_def $(FLOW)/layout.def' > $(FLOW)/write_def.tcl
	$(OPENROAD) $(FLOW)/write_def.tcl > $(LOGS)/write_def.log 2>&1
	klayout -b -r scripts/layout_image.py -rd def_file=$(FLOW)/layout.def \
	    -rd png_file=$(FLOW)/layout.png -rd width=2400 -rd height=520

# Picture of D1's layout
d1-image:
	echo 'read_db $(D1_ODB); write_def $(D1)/layout.def' > $(D1)/write_def.tcl
	$(OPENROAD_D1) $(D1)/write_def.tcl > $(D1_LOGS)/write_def.log 2>&1
	klayout -b -r scripts/layout_image.py -rd def_file=$(D1)/layout.def \
	    -rd png_file=$(D1)/layout.png -rd width=1600 -rd height=820

clean-flow:
	rm -rf $(FLOW)

# ----------------------------------------------------------------------
# Model, bench and continuous integration
# ----------------------------------------------------------------------

.PHONY: model model-check function ci

# Regenerates the bench cases in tests/cases from the reference model
model:
	python3 model/gen_cases.py
	python3 -m pytest -q model/test_model.py

# The committed cases must equal the model's output
model-check:
	python3 model/gen_cases.py --check
	python3 -m pytest -q model/test_model.py

function:
	signoff run signoff/iasi_scr.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/function

# ----------------------------------------------------------------------
# B0 stepping
# ----------------------------------------------------------------------

.PHONY: b0-sources b0-function b0-ci b0-gates b0-gates-bad

# B0 is A0's rtl/, tb/, model/, tests/ and design.json, copied to
# build/b0/src with every eco/*.patch applied for patch -p1 in the C
# locale's name order (b0_model, b0_rtl, b0_tb), so a patch that
# depends on another must sort after it. A patch that does not apply
# exactly, without fuzz, stops the build. rtl/ and tb/ are never written.
B0         := build/b0
B0_SRC     := $(B0)/src
B0_PATCHES  = $(shell ls eco/*.patch 2>/dev/null | LC_ALL=C sort)
B0_INPUTS   = design.json scripts/b0_design.py $(B0_PATCHES) \
              $(shell find rtl tb model tests -type f -not -name '*.pyc' | LC_ALL=C sort)

$(B0)/stamp: FORCE
	@mkdir -p $(B0)
	$(call stamp,$(B0_INPUTS),$(B0_PATCHES))

$(B0)/design.json: $(B0)/stamp
	rm -rf $@ $(B0_SRC) $(B0)/src.new
	mkdir -p $(B0)/src.new
	cp -r rtl tb model tests design.json $(B0)/src.new/
	for patch in $(B0_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -d $(B0)/src.new --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -i $(CURDIR)/$$patch \
	        || { echo "$$patch does not apply to the copy"; exit 1; }; \
	done
	mv $(B0)/src.new $(B0_SRC)
	python3 scripts/b0_design.py $(B0_SRC) > $@.new
	mv $@.new $@

b0-sources: $(B0)/design.json

# Function checks of B0 on the patched copy, for make signoff
B0_FUNCTION_OUT := build/signoff/b0_function

b0-function: $(B0)/design.json
	signoff run signoff/iasi_scr_b0.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(B0_FUNCTION_OUT)

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# Every level from a clean checkout to GDS and the views, then the
# sign-off command and the project's own checks. D1 needs only B0's
# netlist, C0 only B0's sources and E0 only C0's, so their sources are
# written first and each is built and signed off beside A0 and B0 (their
# stages at their own pinned thread counts, their ECO rounds one at a
# time). C0's and E0's checks against A0's abstract and clock arrivals,
# every level's comparison with its release and the hand-off names of the
# levels follow once every level's views exist. Each step runs even when an earlier one fails, and
# the target fails if any did.
SIGNOFF_OUT := build/signoff/iasi_scr

signoff:
	mkdir -p $(D1_LOGS) $(C0_LOGS) $(E0_LOGS)
	$(MAKE) --no-print-directory b0-synth c0-sources e0-sources
	status=0; \
	$(MAKE) --no-print-directory signoff-d1-all > $(D1_LOGS)/signoff_d1_all.log 2>&1 & d1_job=$$!; \
	$(MAKE) --no-print-directory signoff-c0-all > $(C0_LOGS)/signoff_c0_all.log 2>&1 & c0_job=$$!; \
	$(MAKE) --no-print-directory signoff-e0-all > $(E0_LOGS)/signoff_e0_all.log 2>&1 & e0_job=$$!; \
	$(MAKE) --no-print-directory signoff-a0-b0 || status=1; \
	wait $$d1_job || status=1; \
	wait $$c0_job || status=1; \
	wait $$e0_job || status=1; \
	cat $(D1_LOGS)/signoff_d1_all.log $(C0_LOGS)/signoff_c0_all.log $(E0_LOGS)/signoff_e0_all.log; \
	$(MAKE) --no-print-directory c0-against-a0 || status=1; \
	$(MAKE) --no-print-directory e0-against-a0 || status=1; \
	$(MAKE) --no-print-directory levels-unchanged || status=1; \
	$(MAKE) --no-print-directory levels-unchanged-bad || status=1; \
	$(MAKE) --no-print-directory handoff-names || status=1; \
	exit $$status

signoff-a0-b0: views
	status=0; \
	$(MAKE) --no-print-directory power-sources-check || status=1; \
	signoff run signoff/iasi_scr.toml -j $(THREADS) --out $(SIGNOFF_OUT) 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	$(MAKE) --no-print-directory scan-shift CHECKED_ODB=$(FLOW)/final.odb || status=1; \
	$(MAKE) --no-print-directory reset-xcheck || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECKED_ODB=$(FLOW)/final.odb FINAL=1 || status=1; \
	$(MAKE) --no-print-directory signoff-b0-all || status=1; \
	exit $$status

# B0 on A0's final database: the change, its views, its sign-off, a scan
# shift through its chains, the layer-by-layer comparison with A0 and its
# failing cases, and the exception list generated again against the
# committed one
signoff-b0-all:
	$(MAKE) --no-print-directory b0
	status=0; \
	$(MAKE) --no-print-directory views-b0 || status=1; \
	signoff run signoff/iasi_scr_b0.toml -j $(THREADS) --out build/signoff/iasi_scr_b0 2>&1 \
	    | tee $(LOGS)/signoff_b0.log || status=1; \
	$(MAKE) --no-print-directory scan-shift CHECKED_ODB=$(B0)/final.odb || status=1; \
	$(MAKE) --no-print-directory compare-layers || status=1; \
	$(MAKE) --no-print-directory compare-layers-bad || status=1; \
	$(MAKE) --no-print-directory b0-except-check || status=1; \
	$(MAKE) --no-print-directory b0-gates || status=1; \
	exit $$status

# At most 30 spare cells a change, from the ECO's gate report. A report
# with 31 cells in one change must fail.
b0-gates:
	scripts/check_b0_gates.sh $(B0)/reports/b0_eco_gates.rpt 2>&1 | tee $(LOGS)/b0_gates.log

b0-gates-bad:
	mkdir -p $(FLOW)/bad $(LOGS)
	{ echo "change  cell  kind  x_um  y_um"; \
	  for i in $$(seq 1 31); do echo "1  spare_c$${i}_r0_nand2x1_2  NAND2x1_ASAP7_75t_L  $$i.000  10.000"; done; } \
	    > $(FLOW)/bad/b0_gates_over.rpt
	if scripts/check_b0_gates.sh $(FLOW)/bad/b0_gates_over.rpt > $(LOGS)/b0_gates_bad.log 2>&1; then \
	    echo "check_b0_gates passed a change of 31 cells"; exit 1; fi
	grep -q "^FAIL change 1: 31 spare cells" $(LOGS)/b0_gates_bad.log
	echo "check_b0_gates failed on a change of 31 cells, as expected"

# B0's bench on its patched RTL, the share of B0 that CI can afford
b0-ci: $(B0)/design.json
	signoff run signoff/iasi_scr_b0.toml -j 4 --only lock,design,bench --out build/signoff/b0_ci

# B0's sources, synthesis and bench and C0's synthesis come first,
# because D1 starts from B0's netlist and C0 from B0's sources. A0's checks
# and flow then run beside D1's and C0's, each in order (A0's stages at
# THREADS, D1's and C0's at their own pinned counts), and C0's placed
# abstract is compared with A0's once both are placed.
ci:
	$(MAKE) --no-print-directory -j1 model-check b0-synth b0-ci c0-synth
	$(MAKE) --no-print-directory -j4 ci-a0 ci-d1 ci-c0 ci-e0
	$(MAKE) --no-print-directory -j1 c0-dropin-placed c0-dropin-bad

ci-a0:
	$(MAKE) --no-print-directory -j1 reset-xcheck reset-xcheck-bad function b0-gates-bad b0-except-bad ci-flow

ci-d1:
	$(MAKE) --no-print-directory -j1 d1-ci-flow

# ----------------------------------------------------------------------
# B0 metal-only change
# ----------------------------------------------------------------------

# B0's synthesis uses A0's settings on the patched copy of the sources
# in build/b0 (make b0-sources). Its netlist is the equivalence
# reference. The change itself is a script on A0's final database.
.PHONY: b0 b0-synth b0-eco b0-except b0-except-check b0-except-record b0-except-bad signoff-b0 signoff-b0-all

B0_DIR          := build/b0
B0_STAMPS       := $(B0_DIR)/stamps
B0_LOGS         := $(B0_DIR)/logs
B0_SYNTH_WORK    = $(CURDIR)/$(B0_DIR)/orfs
B0_SYNTH_RESULT  = $(B0_SYNTH_WORK)/results/asap7/iasi_scr/base/1_2_yosys.v
B0_RTL_FILES     = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(B0_DIR)/design.json

$(B0_STAMPS)/1_synth: $(B0_DIR)/design.json FORCE
	@mkdir -p $(B0_STAMPS) $(B0_LOGS)
	$(call stamp,$(B0_DIR)/design.json $$($(B0_RTL_FILES)) flow/config.mk,$(SYNTH_SETTINGS))

$(B0_DIR)/1_synth.v: $(B0_STAMPS)/1_synth
	rm -rf $(B0_SYNTH_WORK)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(B0_SYNTH_WORK) \
	    PROJECT_ROOT=$(CURDIR) \
	    RTL_FILES="$$($(B0_RTL_FILES) | sed 's|[^ ][^ ]*|$(CURDIR)/&|g')" \
	    NUM_CORES=$(THREADS) \
	    "$(SYNTH_SETTINGS)" \
	    $(B0_SYNTH_RESULT) > $(B0_LOGS)/1_synth.log 2>&1 || { tail -30 $(B0_LOGS)/1_synth.log; exit 1; }
	mkdir -p $(B0_DIR)/reports
	cp $(B0_SYNTH_RESULT) $@
	cp $(B0_SYNTH_WORK)/reports/asap7/iasi_scr/base/synth_stat.txt $(B0_DIR)/reports/1_synth_stat.txt

b0-synth: $(B0_DIR)/1_synth.v

# Encoding of A0's access state machine, from which the ECO finds the
# flop of its DECODE state
ACCESS_FSM_RTL = rtl/scr_regs.sv rtl/scr_sync.sv rtl/scr_clock_gate.sv
ACCESS_FSM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

$(B0_STAMPS)/access_fsm: FORCE
	@mkdir -p $(B0_STAMPS) $(B0_LOGS)
	$(call stamp,$(ACCESS_FSM_RTL),)

$(B0_DIR)/access_fsm.log: $(B0_STAMPS)/access_fsm
	yosys -q -l $@ -p "read_liberty -lib $(ACCESS_FSM_LIB); \
	    read_slang $(ACCESS_FSM_RTL) --top scr_regs; hierarchy -top scr_regs; \
	    proc; opt_expr; opt_clean; opt -nodffe -nosdff; \
	    fsm_detect; fsm_extract; fsm_opt; fsm_recode; fsm_info" > /dev/null

# Spare cells wired on A0's final database and the changed nets routed
$(B0_STAMPS)/eco: $(FLOW)/final.odb $(B0_DIR)/access_fsm.log flow/b0_eco.tcl flow/b0_route.tcl flow/b0_wires.tcl flow/b0_patch.tcl flow/b0_check.tcl flow/b0_record.tcl flow/libraries.tcl flow/layers.tcl FORCE
	@mkdir -p $(B0_STAMPS) $(B0_LOGS)
	$(call stamp,$(FLOW)/final.odb $(B0_DIR)/access_fsm.log flow/b0_eco.tcl flow/b0_route.tcl flow/b0_wires.tcl flow/b0_patch.tcl flow/b0_check.tcl flow/b0_record.tcl flow/libraries.tcl flow/layers.tcl,)

$(B0_DIR)/eco.odb: $(B0_STAMPS)/eco
	$(OPENROAD) flow/b0_eco.tcl > $(B0_LOGS)/eco.log 2>&1 || { tail -30 $(B0_LOGS)/eco.log; exit 1; }

b0-eco: $(B0_DIR)/eco.odb

# Netlist, parasitics of each corner and GDS
$(B0_STAMPS)/final: $(B0_DIR)/eco.odb flow/b0_finish.tcl $(TIMING_INPUTS) FORCE
	@mkdir -p $(B0_STAMPS) $(B0_LOGS)
	$(call stamp,$(B0_DIR)/eco.odb flow/b0_finish.tcl $(TIMING_INPUTS),)

$(B0_DIR)/final.odb: $(B0_STAMPS)/final
	$(OPENROAD) flow/b0_finish.tcl > $(B0_LOGS)/final.log 2>&1 || { tail -30 $(B0_LOGS)/final.log; exit 1; }

B0_EXCEPT           := $(B0_DIR)/iasi_scr_b0.except.toml
B0_EXCEPT_COMMITTED := signoff/iasi_scr_b0.except.toml

b0: $(B0_DIR)/1_synth.v $(B0_DIR)/final.odb $(B0_EXCEPT)

# Exception list of the frozen check's layer items, generated from the
# change's record of V0 and M1 (scripts/b0_frozen_except.py). The B0
# configuration includes the committed copy; b0-except-check fails when
# the list generated from this build's record differs from it, and
# b0-except-record copies the generated list over the committed one.

$(B0_EXCEPT): $(B0_DIR)/eco.odb scripts/b0_frozen_except.py
	python3 scripts/b0_frozen_except.py $(B0_DIR)/reports/b0_m1_record.txt $@.new > $(B0_DIR)/reports/b0_except.rpt \
	    || { cat $(B0_DIR)/reports/b0_except.rpt; exit 1; }
	mv $@.new $@
	grep "^nets differing" $(B0_DIR)/reports/b0_except.rpt

b0-except: $(B0_EXCEPT)

b0-except-check: $(B0_EXCEPT)
	scripts/check_b0_except.sh $(B0_EXCEPT_COMMITTED) $(B0_EXCEPT) $(B0_DIR)/reports/b0_except.rpt 2>&1 | tee $(LOGS)/b0_except_check.log

b0-except-record: $(B0_EXCEPT)
	cp $(B0_EXCEPT) $(B0_EXCEPT_COMMITTED)

# The generator on a small record with each kind of difference: the
# allowed kinds are listed, an M1 wire, an enclosure outside its pin and
# a V0 change are left off with their reason, a record cut short is an
# error, and the list made from it differs from the committed one
B0_EXCEPT_CASES := tests/cases/b0_except

b0-except-bad:
	mkdir -p $(FLOW)/bad $(LOGS)
	python3 scripts/b0_frozen_except.py $(B0_EXCEPT_CASES)/record.txt $(FLOW)/bad/b0_except.toml > $(LOGS)/b0_except_bad.log
	diff -u $(B0_EXCEPT_CASES)/expected.log $(LOGS)/b0_except_bad.log
	diff -u $(B0_EXCEPT_CASES)/expected.toml $(FLOW)/bad/b0_except.toml
	status=0; python3 scripts/b0_frozen_except.py $(B0_EXCEPT_CASES)/record_cut.txt $(FLOW)/bad/b0_except_cut.toml \
	    > $(LOGS)/b0_except_cut.log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ]; then echo "the generator gave status $$status on a record cut short, not 2"; exit 1; fi
	grep -q "^EXCEPT LIST ERROR: .*no end line" $(LOGS)/b0_except_cut.log
	if scripts/check_b0_except.sh $(B0_EXCEPT_COMMITTED) $(FLOW)/bad/b0_except.toml $(LOGS)/b0_except_bad.log \
	    > $(LOGS)/b0_except_check_bad.log 2>&1; then echo "check_b0_except passed a list that differs"; exit 1; fi
	grep -q "^FAIL: the generated list differs from" $(LOGS)/b0_except_check_bad.log
	grep -q "^FAIL: nets left off" $(LOGS)/b0_except_check_bad.log
	echo "the generator left off the M1 wire, the enclosure outside its pin and the V0 change, failed on the record cut short, and check_b0_except failed on the list that differs and on the nets left off, as expected"

signoff-b0: b0
	signoff run signoff/iasi_scr_b0.toml -j $(THREADS) --out build/signoff/iasi_scr_b0

# ----------------------------------------------------------------------
# C0 stepping
# ----------------------------------------------------------------------

include c0/c0.mk

# ----------------------------------------------------------------------
# E0 speed grade
# ----------------------------------------------------------------------

include e0/e0.mk
