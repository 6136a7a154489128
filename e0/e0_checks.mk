# ----------------------------------------------------------------------
# e0_checks.mk
# E0 speed grade: own checks and sign-off
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Early checks
# ----------------------------------------------------------------------

.PHONY: e0-power-sources-check e0-early

# E0 keeps C0's grid, which is A0's, so its feed points must be A0's
# committed ones
e0-power-sources-check: $(E0)/5_pdn.odb
	@mkdir -p $(E0_LOGS)
	ODB=$(E0)/5_pdn.odb OUTPUT=$(E0)/power_sources.toml TARGET=power-sources \
	    $(OPENROAD_E0) scripts/power_sources.tcl > $(E0_LOGS)/power_sources_check.log 2>&1 \
	    || { tail -30 $(E0_LOGS)/power_sources_check.log; exit 1; }
	diff <(grep -v '^#' $(E0)/power_sources.toml) <(grep -v '^#' signoff/iasi_scr.power.toml) > /dev/null \
	    || { echo "E0's grid stage no longer gives A0's feed points (signoff/iasi_scr.power.toml)"; exit 1; }
	echo "E0's feed points are A0's"

E0_CHECKED_ODB ?= $(E0)/9_place.odb

e0-early:
	@test -f $(E0_CHECKED_ODB) || { echo "e0-early: no database $(E0_CHECKED_ODB)"; exit 1; }
	signoff run signoff/iasi_scr_e0.toml -j $(E0_THREADS) --early $(E0_CHECKED_ODB) --out $(E0)/signoff_early

# ----------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------

# C0's targets with E0's cell estimate (LEVEL=e0), on the database named
# by E0_ODB, with E0_FINAL=1 on the final one. These targets never build a
# database, and a missing one fails the check.
E0_ODB   ?= $(E0)/9_place.odb
E0_FINAL ?= 0

.PHONY: check-floorplan-e0 check-floorplan-e0-final check-floorplan-e0-bad check-floorplan-e0-ties-bad

check-floorplan-e0:
	@test -f $(E0_ODB) || { echo "check-floorplan-e0: no database $(E0_ODB)"; exit 1; }
	mkdir -p $(E0_LOGS)
	LEVEL=e0 ODB=$(E0_ODB) FINAL=$(E0_FINAL) $(OPENROAD_E0) scripts/check_floorplan.tcl 2>&1 | tee $(E0_LOGS)/check_floorplan.log

check-floorplan-e0-final:
	$(MAKE) --no-print-directory check-floorplan-e0 E0_ODB=$(E0)/final.odb E0_FINAL=1

# A key macro turned away from its channel, another rotated and a header
# pin moved to the south edge
check-floorplan-e0-bad:
	@test -f $(E0_ODB) || { echo "check-floorplan-e0-bad: no database $(E0_ODB)"; exit 1; }
	mkdir -p $(E0)/bad $(E0_LOGS)
	ODB=$(E0_ODB) BAD_ODB=$(E0)/bad/misplaced.odb $(OPENROAD_E0) tests/cases/misplace_floorplan.tcl \
	    > $(E0_LOGS)/misplace_floorplan.log 2>&1
	if LEVEL=e0 ODB=$(E0)/bad/misplaced.odb $(OPENROAD_E0) scripts/check_floorplan.tcl > $(E0_LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a misplaced E0 floorplan"; exit 1; fi
	grep -q "orientation" $(E0_LOGS)/check_floorplan_bad.log
	grep -q "pin side" $(E0_LOGS)/check_floorplan_bad.log
	echo "check_floorplan failed on the misplaced E0 floorplan as expected"

# Two macros on one tie cell and a tie cell 30 um from its pins
check-floorplan-e0-ties-bad:
	@test -f $(E0_ODB) || { echo "check-floorplan-e0-ties-bad: no database $(E0_ODB)"; exit 1; }
	mkdir -p $(E0)/bad $(E0_LOGS)
	ODB=$(E0_ODB) BAD_ODB=$(E0)/bad/shared_ties.odb $(OPENROAD_E0) tests/cases/d1_share_ties.tcl \
	    > $(E0_LOGS)/share_ties.log 2>&1
	if LEVEL=e0 ODB=$(E0)/bad/shared_ties.odb $(OPENROAD_E0) scripts/check_floorplan.tcl > $(E0_LOGS)/check_ties_bad.log 2>&1; then \
	    echo "check_floorplan passed tie cells shared across E0 macros"; exit 1; fi
	grep -q "tie cell .* drives pins of .*u_meter/u_ram_state" $(E0_LOGS)/check_ties_bad.log
	grep -q "tie cell .* beyond 12 um" $(E0_LOGS)/check_ties_bad.log
	echo "check_floorplan failed on the shared and distant E0 tie cells as expected"

# ----------------------------------------------------------------------
# Trunk skew
# ----------------------------------------------------------------------

.PHONY: e0-trunk-skew e0-trunk-skew-bad

# Tap-to-tap skew of E0's trunk at SS and FF on its final parasitics,
# against the same 15 ps as D1 and C0. The report reads C0's constraints,
# whose clocks differ from E0's only in period, on which no clock arrival
# depends.
e0-trunk-skew:
	mkdir -p $(E0)/reports $(E0_LOGS)
	status=0; \
	for corner in slow fast; do \
	    ODB=$(E0)/final.odb CORNER=$$corner SPEF=$(E0)/final_$$corner.spef OUTPUT=$(E0)/reports/clock_trunk_$$corner.rpt \
	        SKEW_LIMIT_PS=$(D1_SKEW_LIMIT_PS) $(OPENROAD_E0) scripts/clock_trunk_report.tcl \
	        > $(E0_LOGS)/clock_trunk_$$corner.log 2>&1 || status=1; \
	    grep -h "^TRUNK SKEW" $(E0_LOGS)/clock_trunk_$$corner.log || { tail -5 $(E0_LOGS)/clock_trunk_$$corner.log; status=1; }; \
	done; \
	exit $$status

# The trunk node above taps 0 and 1 swapped to a much weaker master
e0-trunk-skew-bad:
	mkdir -p $(E0)/bad $(E0_LOGS)
	ODB=$(E0)/final.odb BAD_ODB=$(E0)/bad/weak_tap.odb $(OPENROAD_E0) tests/cases/d1_weaken_tap.tcl \
	    > $(E0_LOGS)/weaken_tap.log 2>&1
	if ODB=$(E0)/bad/weak_tap.odb CORNER=slow SPEF=$(E0)/final_slow.spef OUTPUT=$(E0)/bad/clock_trunk_slow.rpt \
	    SKEW_LIMIT_PS=$(D1_SKEW_LIMIT_PS) $(OPENROAD_E0) scripts/clock_trunk_report.tcl > $(E0_LOGS)/clock_trunk_bad.log 2>&1; then \
	    echo "clock_trunk_report passed an E0 trunk with a weakened tap"; exit 1; fi
	rm $(E0)/bad/weak_tap.odb
	grep "^TRUNK SKEW FAIL" $(E0_LOGS)/clock_trunk_bad.log
	echo "clock_trunk_report failed on the weakened E0 tap as expected"

# ----------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------

.PHONY: e0-scan-shift e0-reset-xcheck

e0-scan-shift:
	@test -f $(E0)/final.odb || { echo "e0-scan-shift: no database $(E0)/final.odb"; exit 1; }
	mkdir -p $(E0_LOGS)
	SCAN_DIR=$(E0)/scan THREADS=$(E0_THREADS) scripts/scan_shift.sh $(E0)/final.odb 2>&1 | tee $(E0_LOGS)/scan_shift.log

e0-reset-xcheck: $(E0)/design.json
	mkdir -p $(E0_LOGS)
	XCHECK_DIR=$(E0)/xcheck XCHECK_DESIGN=$(E0)/design.json XCHECK_MODELS=$(E0_SRC)/rtl/models \
	    scripts/reset_xcheck.sh 2>&1 | tee $(E0_LOGS)/reset_xcheck.log

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# E0 takes C0's slot with the same abstract, so its views name the cell
# iasi_scr. The view scripts take E0's constraints from flow/level.tcl,
# so they are part of the stamp.
E0_VIEWS := $(E0)/views
E0_VIEW_INPUTS = $(VIEW_SCRIPTS) flow/level.tcl $(E0_SDC) constraints/iasi_scr_e0_shift.sdc

.PHONY: views-e0 e0-handoff-names

$(E0_STAMPS)/views: $(E0)/final.odb $(E0_VIEW_INPUTS) FORCE
	@mkdir -p $(E0_STAMPS)
	$(call stamp,$(E0)/final.odb $(E0_VIEW_INPUTS),iasi_scr e0)

$(E0_VIEWS)/iasi_scr.gds: $(E0_STAMPS)/views
	$(call write_views,$(E0)/final.odb,$(E0_VIEWS),$(E0_LOGS),iasi_scr,$(OPENROAD_E0))

views-e0: $(E0_VIEWS)/iasi_scr.gds

# E0 shares its cell name with A0, B0 and C0, whose slot it takes, so
# like C0 it is read with D1's views alone
e0-handoff-names:
	@mkdir -p $(E0_LOGS)
	python3 scripts/check_handoff_names.py $(E0_VIEWS) $(D1_VIEWS) 2>&1 | tee $(E0_LOGS)/handoff_names_d1.log

# ----------------------------------------------------------------------
# E0 against A0 and C0
# ----------------------------------------------------------------------

.PHONY: e0-dropin e0-dropin-placed e0-dropin-bad e0-macro-clocks e0-macro-clocks-bad

# E0 takes A0's slot, so its abstract must have A0's size, class, pins,
# pin shapes and obstruction layers
e0-dropin:
	mkdir -p $(CHECKS)
	python3 scripts/check_dropin.py --labels A0 E0 $(VIEWS)/iasi_scr.lef $(E0_VIEWS)/iasi_scr.lef 2>&1 \
	    | tee $(CHECKS)/e0_dropin.log

# E0's placed abstract against A0's, as CI can run it
e0-dropin-placed:
	$(call placed_abstract,$(FLOW)/9_place.odb,$(CHECKS)/a0_placed.lef)
	$(call placed_abstract,$(E0)/9_place.odb,$(CHECKS)/e0_placed.lef)
	python3 scripts/check_dropin.py --labels A0 E0 $(CHECKS)/a0_placed.lef $(CHECKS)/e0_placed.lef 2>&1 \
	    | tee $(CHECKS)/e0_dropin_placed.log

# E0's abstract with its clk pin moved must fail against A0's, naming
# the pin
e0-dropin-bad:
	mkdir -p $(CHECKS)/bad
	python3 c0/cases/move_pin_shape.py $(E0_VIEWS)/iasi_scr.lef $(CHECKS)/bad/e0_moved_pin.lef
	status=0; python3 scripts/check_dropin.py --labels A0 E0 $(VIEWS)/iasi_scr.lef $(CHECKS)/bad/e0_moved_pin.lef \
	    > $(CHECKS)/bad/e0_dropin_moved.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check_dropin gave status $$status on E0's abstract with a moved pin, not 1"; exit 1; fi
	grep "^pin clk: shape " $(CHECKS)/bad/e0_dropin_moved.log
	grep -q "^DROP-IN FAIL" $(CHECKS)/bad/e0_dropin_moved.log
	echo "check_dropin failed on E0's abstract with its clk pin moved, as expected"

# Rising clock arrival and slew at every SRAM clock pin of a level's
# final database, timed with that level's constraints, since the
# clock-gating slacks beside them depend on the period.
# $(1): label, $(2): build folder, $(3): functional SDC
define e0_macro_clocks
	mkdir -p $(CHECKS)/e0
	for corner in slow fast; do \
	    ODB=$(2)/final.odb CORNER=$$corner SDC=$(3) OUTPUT=$(CHECKS)/e0/macro_clock_$(1)_$$corner.rpt \
	        $(OPENROAD_E0) scripts/macro_clock_arrivals.tcl > $(CHECKS)/e0/macro_clock_$(1)_$$corner.log 2>&1 \
	        || { tail -5 $(CHECKS)/e0/macro_clock_$(1)_$$corner.log; exit 1; }; \
	    tail -1 $(CHECKS)/e0/macro_clock_$(1)_$$corner.log; \
	done
endef

# E0's SRAM clock arrivals beside C0's, pin by pin, for E0's run record
e0-macro-clocks:
	$(call e0_macro_clocks,c0,$(C0),constraints/iasi_scr_func.sdc)
	$(call e0_macro_clocks,e0,$(E0),$(E0_SDC))
	python3 scripts/macro_clock_table.py --labels C0 E0 --output $(CHECKS)/e0_macro_clocks.rst \
	    $(CHECKS)/e0/macro_clock_c0_slow.rpt $(CHECKS)/e0/macro_clock_c0_fast.rpt \
	    $(CHECKS)/e0/macro_clock_e0_slow.rpt $(CHECKS)/e0/macro_clock_e0_fast.rpt

# An SRAM clock pin of E0 taken off its net must stop the report, and the
# table must refuse the report that lists it
e0-macro-clocks-bad:
	mkdir -p $(CHECKS)/bad
	ODB=$(E0)/final.odb BAD_ODB=$(CHECKS)/bad/e0_open_macro_clock.odb $(OPENROAD_E0) e0/cases/unclock_macro_pin.tcl \
	    > $(CHECKS)/bad/e0_unclock_macro_pin.log 2>&1
	if ODB=$(CHECKS)/bad/e0_open_macro_clock.odb SPEF=$(E0)/final_slow.spef SDC=$(E0_SDC) CORNER=slow \
	    OUTPUT=$(CHECKS)/bad/e0_macro_clock_slow.rpt $(OPENROAD_E0) scripts/macro_clock_arrivals.tcl \
	    > $(CHECKS)/bad/e0_macro_clock_slow.log 2>&1; then \
	    echo "macro_clock_arrivals passed an E0 SRAM clock pin without a clock"; exit 1; fi
	rm $(CHECKS)/bad/e0_open_macro_clock.odb
	grep "^MACRO CLOCK ERROR: no rising clk arrival at u_meter/u_ram_rate0/u_macro/clk$$" $(CHECKS)/bad/e0_macro_clock_slow.log
	status=0; python3 scripts/macro_clock_table.py $(CHECKS)/bad/e0_macro_clock_slow.rpt $(CHECKS)/bad/e0_macro_clock_slow.rpt \
	    $(CHECKS)/bad/e0_macro_clock_slow.rpt $(CHECKS)/bad/e0_macro_clock_slow.rpt > $(CHECKS)/bad/e0_macro_clock_table.log 2>&1 \
	    || status=$$?; \
	if [ $$status -ne 2 ]; then echo "macro_clock_table gave status $$status on a pin without a clock, not 2"; exit 1; fi
	grep "^MACRO CLOCK TABLE ERROR: .* has no clock arrival" $(CHECKS)/bad/e0_macro_clock_table.log
	echo "macro_clock_arrivals and macro_clock_table failed on E0's SRAM clock pin without a clock as expected"

# ----------------------------------------------------------------------
# Lockstep run against C0
# ----------------------------------------------------------------------

.PHONY: e0-lockstep e0-lockstep-short e0-lockstep-bad

# Only an RTL patch makes E0's RTL differ from C0's. C0 takes the
# reference's side of scripts/lockstep.sh, which its messages call B0,
# and E0 the stepping's, which they call C0, so the failing case puts
# E0's context read gate on wen. Both run at E0's period.
ifneq ($(E0_PATCH),)
e0-lockstep: $(E0)/design.json $(C0)/design.json
	@mkdir -p $(LOCKSTEP)
	$(LOCKSTEP_RUN) $(C0)/design.json $(E0)/design.json $(LOCKSTEP)/e0_full 2>&1 | tee $(LOCKSTEP)/e0_lockstep.log

e0-lockstep-short: $(E0)/design.json $(C0)/design.json
	@mkdir -p $(LOCKSTEP)
	$(LOCKSTEP_RUN) --short $(C0)/design.json $(E0)/design.json $(LOCKSTEP)/e0_short 2>&1 | tee $(LOCKSTEP)/e0_lockstep_short.log

e0-lockstep-bad: $(E0)/design.json $(C0)/design.json
	@mkdir -p $(LOCKSTEP)
	if $(LOCKSTEP_RUN) --short --bad $(C0)/design.json $(E0)/design.json $(LOCKSTEP)/e0_bad > $(LOCKSTEP)/e0_lockstep_bad.log 2>&1; then \
	    echo "the lockstep run passed E0 with the context read gate on wen"; exit 1; fi
	grep -q "^FAIL test=workload.*LOCKSTEP DIFF" $(LOCKSTEP)/e0_lockstep_bad.log
	tail -n 1 $(LOCKSTEP)/e0_lockstep_bad.log | grep -q "^LOCKSTEP FAIL"
	echo "the lockstep run failed on E0 with the context read gate on wen, as expected"
else
e0-lockstep e0-lockstep-short e0-lockstep-bad:
	@echo "$@: there is no e0/e0_rtl.patch, so E0's RTL is C0's and there is nothing to run in lockstep"
	@exit 1
endif

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

.PHONY: e0-flood e0-flood-window e0-gate-power e0-gate-power-bad

E0_SIGNOFF := build/signoff/iasi_scr_e0
E0_FLOOD   := build/signoff/iasi_scr_e0_flood

# Sign-off's power and ir checks on the bench's SYN flood, with only the
# power window changed
e0-flood:
	@mkdir -p $(E0_LOGS)
	signoff run signoff/iasi_scr_e0_flood.toml --only power,ir -j $(E0_THREADS) --out $(E0_FLOOD) 2>&1 \
	    | tee $(E0_LOGS)/signoff_flood.log

# The flood window of signoff/iasi_scr_e0_flood.toml, found again from
# the ring run at E0's period. Run it when the bench or E0's period
# changes, and commit the file.
e0-flood-window: $(E0)/design.json
	@mkdir -p $(E0_LOGS)
	python3 scripts/flood_window.py $(E0)/design.json --config signoff/iasi_scr_e0.toml --work $(E0)/flood_window \
	    --output signoff/iasi_scr_e0_flood.toml --threads $(E0_THREADS) 2>&1 | tee $(E0_LOGS)/flood_window.log

# Each SRAM clock pin's enable share and power, from the activity of the
# power check of each window
e0-gate-power:
	mkdir -p $(E0)/reports
	python3 scripts/macro_gate_power.py $(E0_SIGNOFF) -o $(E0)/reports/macro_gate_power.rst
	python3 scripts/macro_gate_power.py $(E0_FLOOD) -o $(E0)/reports/macro_gate_power_flood.rst

# A sign-off folder with one SRAM's power row removed must stop the table
e0-gate-power-bad:
	rm -rf $(E0)/bad/gate_power
	mkdir -p $(E0)/bad/gate_power $(E0_LOGS)
	cp -r $(E0_SIGNOFF)/power $(E0_SIGNOFF)/activity $(E0_SIGNOFF)/layout $(E0_SIGNOFF)/report.json $(E0)/bad/gate_power/
	grep -v "u_ram_key0/u_macro" $(E0_SIGNOFF)/power/instances.tsv > $(E0)/bad/gate_power/power/instances.tsv
	! cmp -s $(E0_SIGNOFF)/power/instances.tsv $(E0)/bad/gate_power/power/instances.tsv
	status=0; python3 scripts/macro_gate_power.py $(E0)/bad/gate_power > $(E0_LOGS)/gate_power_bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ]; then echo "macro_gate_power gave status $$status on a missing SRAM row, not 2"; exit 1; fi
	grep -i "u_ram_key0" $(E0_LOGS)/gate_power_bad.log
	echo "macro_gate_power failed on the missing SRAM row as expected"

# ----------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------

.PHONY: ci-e0 e0-ci-flow signoff-e0-all e0-against-a0

# E0 in continuous integration: the lockstep run against C0 on a short
# run with its failing case. E0's flow to detailed placement with its
# early checks (e0-ci-flow) would be a fourth flow lane and is left to
# make signoff, which builds E0 to its final database.
ci-e0:
	$(MAKE) --no-print-directory -j1 $(if $(E0_PATCH),e0-lockstep-short e0-lockstep-bad)

e0-ci-flow: $(E0)/9_place.odb
	$(MAKE) --no-print-directory e0-power-sources-check
	$(MAKE) --no-print-directory e0-early
	$(MAKE) --no-print-directory check-floorplan-e0
	$(MAKE) --no-print-directory check-floorplan-e0-bad
	$(MAKE) --no-print-directory check-floorplan-e0-ties-bad

# E0 from C0's sources to its final database, its views, its sign-off on
# the bench and on the SYN flood, and its own checks: the lockstep run
# against C0 where E0 has an RTL patch, scan shift, four-state reset
# run, floorplan targets on the final database, trunk skew and the SRAM
# gate power table, each with its failing case. The checks against A0
# and C0 follow in e0-against-a0.
signoff-e0-all:
	$(MAKE) --no-print-directory e0-final
	status=0; \
	$(MAKE) --no-print-directory views-e0 || status=1; \
	$(MAKE) --no-print-directory e0-power-sources-check || status=1; \
	signoff run signoff/iasi_scr_e0.toml -j $(E0_THREADS) --out $(E0_SIGNOFF) 2>&1 | tee $(E0_LOGS)/signoff.log || status=1; \
	$(MAKE) --no-print-directory e0-flood || status=1; \
	$(MAKE) --no-print-directory e0-gate-power || status=1; \
	$(MAKE) --no-print-directory e0-gate-power-bad || status=1; \
	$(if $(E0_PATCH),$(MAKE) --no-print-directory e0-lockstep || status=1;) \
	$(if $(E0_PATCH),$(MAKE) --no-print-directory e0-lockstep-bad || status=1;) \
	$(MAKE) --no-print-directory e0-scan-shift || status=1; \
	$(MAKE) --no-print-directory e0-reset-xcheck || status=1; \
	$(MAKE) --no-print-directory check-floorplan-e0-final || status=1; \
	$(MAKE) --no-print-directory e0-trunk-skew || status=1; \
	$(MAKE) --no-print-directory e0-trunk-skew-bad || status=1; \
	exit $$status

# E0's checks that read other levels' views and final databases (A0's
# abstract, C0's SRAM clock arrivals and D1's cell names), run once those
# levels are built
e0-against-a0:
	status=0; \
	$(MAKE) --no-print-directory e0-dropin || status=1; \
	$(MAKE) --no-print-directory e0-dropin-bad || status=1; \
	$(MAKE) --no-print-directory e0-macro-clocks || status=1; \
	$(MAKE) --no-print-directory e0-macro-clocks-bad || status=1; \
	$(MAKE) --no-print-directory e0-handoff-names || status=1; \
	exit $$status

# ----------------------------------------------------------------------
# Picture and integration notes
# ----------------------------------------------------------------------

.PHONY: e0-image e0-spare-map

E0_IMAGE_ODB ?= $(E0)/final.odb

# Picture of E0's layout
e0-image:
	@test -f $(E0_IMAGE_ODB) || { echo "e0-image: no database $(E0_IMAGE_ODB)"; exit 1; }
	echo 'read_db $(E0_IMAGE_ODB); write_def $(E0)/layout.def' > $(E0)/write_def.tcl
	$(OPENROAD_E0) $(E0)/write_def.tcl > $(E0_LOGS)/write_def.log 2>&1
	klayout -b -r scripts/layout_image.py -rd def_file=$(E0)/layout.def \
	    -rd png_file=$(E0)/layout.png -rd width=2400 -rd height=520

# E0's spare tables of the integration notes and its spare picture, from
# E0's final database of run RUN
e0-spare-map:
	$(if $(RUN),,$(error RUN must name the run that made $(E0)/final.odb))
	mkdir -p $(E0)/reports
	SPARE_DB=$(E0)/final.odb SPARE_RUN=$(RUN) SPARE_USED= SPARE_TABLE=doc/e0_spare_map.inc \
	    SPARE_NUMBER=29 SPARE_TARGET=e0-spare-map \
	    SPARE_SHAPES=$(E0)/reports/spare_shapes.txt $(OPENROAD_E0) scripts/spare_map.tcl > $(E0)/reports/spare_map.log 2>&1 \
	    || { tail -20 $(E0)/reports/spare_map.log; exit 1; }
	tail -1 $(E0)/reports/spare_map.log
	klayout -b -r scripts/spare_map_image.py -rd shapes_file=$(E0)/reports/spare_shapes.txt \
	    -rd png_file=runs/e0_spare_map.png -rd width=2400 -rd height=560
