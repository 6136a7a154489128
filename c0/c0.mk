# ----------------------------------------------------------------------
# c0.mk
# C0 stepping: sources, synthesis, flow and checks
# ----------------------------------------------------------------------

# C0 is B0's sources with c0/c0_rtl.patch applied (every SRAM clock pin
# behind its own gate), hardened in A0's outline. Its stages are the
# shared ones with FLOW_LEVEL=c0 (flow/level.tcl), in build/c0, at a
# pinned thread count so that its runs repeat whatever THREADS the rest
# of the build takes.
C0         := build/c0
C0_SRC     := $(C0)/src
C0_STAMPS  := $(C0)/stamps
C0_LOGS    := $(C0)/logs
C0_THREADS := 6
C0_PATCH   := c0/c0_rtl.patch
OPENROAD_C0 = FLOW_LEVEL=c0 openroad -no_init -threads $(C0_THREADS) -exit

.PHONY: c0-sources c0-synth c0-floorplan c0-place_global c0-place c0-cts c0-route_global c0-route c0-eco c0-final

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

# A copy of B0's patched sources with C0's patch applied exactly, without
# fuzz. B0's sources and rtl/ are never written.
$(C0_STAMPS)/sources: $(B0)/design.json FORCE
	@mkdir -p $(C0_STAMPS) $(C0_LOGS)
	$(call stamp,$(B0)/design.json $$(find $(B0_SRC) -type f | LC_ALL=C sort) $(C0_PATCH) scripts/b0_design.py,)

$(C0)/design.json: $(C0_STAMPS)/sources
	rm -rf $@ $(C0_SRC) $(C0)/src.new
	cp -r $(B0_SRC) $(C0)/src.new
	patch -p1 -d $(C0)/src.new --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -i $(CURDIR)/$(C0_PATCH) \
	    || { echo "$(C0_PATCH) does not apply to B0's sources"; exit 1; }
	mv $(C0)/src.new $(C0_SRC)
	python3 scripts/b0_design.py $(C0_SRC) > $@.new
	mv $@.new $@

c0-sources: $(C0)/design.json

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

C0_SYNTH_WORK   = $(CURDIR)/$(C0)/orfs
C0_SYNTH_RESULT = $(C0_SYNTH_WORK)/results/asap7/iasi_scr/base/1_2_yosys.v
C0_RTL_FILES    = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(C0)/design.json

$(C0_STAMPS)/1_synth: $(C0)/design.json FORCE
	$(call stamp,$(C0)/design.json $$($(C0_RTL_FILES)) flow/config.mk,$(SYNTH_SETTINGS))

$(C0)/1_synth.v: $(C0_STAMPS)/1_synth
	rm -rf $(C0_SYNTH_WORK)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(C0_SYNTH_WORK) \
	    PROJECT_ROOT=$(CURDIR) \
	    RTL_FILES="$$($(C0_RTL_FILES) | sed 's|[^ ][^ ]*|$(CURDIR)/&|g')" \
	    NUM_CORES=$(C0_THREADS) \
	    "$(SYNTH_SETTINGS)" \
	    $(C0_SYNTH_RESULT) > $(C0_LOGS)/1_synth.log 2>&1 || { tail -30 $(C0_LOGS)/1_synth.log; exit 1; }
	mkdir -p $(C0)/reports
	cp $(C0_SYNTH_RESULT) $@
	cp $(C0_SYNTH_WORK)/reports/asap7/iasi_scr/base/synth_stat.txt $(C0)/reports/1_synth_stat.txt

c0-synth: $(C0)/1_synth.v

# ----------------------------------------------------------------------
# Floorplan to final database
# ----------------------------------------------------------------------

# $(1): stage, $(2): script, $(3): inputs besides the script, $(4): the
# script's settings, if any
define c0_stage
$(C0_STAMPS)/$(1): $(3) FORCE
	@mkdir -p $(C0_STAMPS) $(C0_LOGS)
	$$(call stamp,$(2) $(3) flow/level.tcl,c0 $(4))

$(C0)/$(1).odb: $(C0_STAMPS)/$(1)
	@mkdir -p $(C0)/reports
	$(4) $(if $(filter %_eco,$(1)),$(ECO_LOCK)) $(OPENROAD_C0) $(2) > $(C0_LOGS)/$(1).log 2>&1 || { tail -30 $(C0_LOGS)/$(1).log; exit 1; }
endef

$(eval $(call c0_stage,2_floorplan,flow/floorplan.tcl,$(C0)/1_synth.v flow/floorplan_common.tcl flow/keepouts.tcl flow/pins.tcl))
$(eval $(call c0_stage,3_scan,flow/scan_swap.tcl,$(C0)/2_floorplan.odb))
$(eval $(call c0_stage,4_taps,flow/taps.tcl,$(C0)/3_scan.odb))
$(eval $(call c0_stage,5_pdn,flow/pdn.tcl,$(C0)/4_taps.odb))
$(eval $(call c0_stage,6_spares,flow/spares.tcl,$(C0)/5_pdn.odb))
$(eval $(call c0_stage,7_place_global,flow/place_global.tcl,$(C0)/6_spares.odb flow/c0_pins.tcl c0/a0_pins.tcl flow/d1_ties.tcl $(TIMING_INPUTS)))
$(eval $(call c0_stage,8_scan_chains,flow/scan_chains.tcl,$(C0)/7_place_global.odb))
$(eval $(call c0_stage,9_place,flow/place_detail.tcl,$(C0)/8_scan_chains.odb flow/path_split.tcl flow/d1_drivers.tcl $(TIMING_INPUTS)))
$(eval $(call c0_stage,10_cts,flow/cts.tcl,$(C0)/9_place.odb flow/clock_trunk.tcl flow/c0_clock_trunk.tcl flow/scan_reorder.tcl flow/clock_reports.tcl $(TIMING_INPUTS)))
$(eval $(call c0_stage,11_route_global,flow/route_global.tcl,$(C0)/10_cts.odb flow/stage_timing.tcl $(TIMING_INPUTS)))
$(eval $(call c0_stage,12_route,flow/route_detail.tcl,$(C0)/11_route_global.odb))

$(C0_STAMPS)/12_extract: $(C0)/12_route.odb FORCE
	$(call stamp,flow/extract.tcl $(C0)/12_route.odb flow/libraries.tcl flow/level.tcl,c0)

$(C0)/12_route.spef: $(C0_STAMPS)/12_extract
	$(OPENROAD_C0) flow/extract.tcl > $(C0_LOGS)/12_extract.log 2>&1 || { tail -30 $(C0_LOGS)/12_extract.log; exit 1; }

$(eval $(call c0_stage,13_eco,flow/eco.tcl,$(C0)/12_route.odb $(C0)/12_route.spef flow/c0_eco_hold.tcl flow/stage_timing.tcl $(TIMING_INPUTS)))

# A second ECO round on the first round's routed parasitics repairs what
# the new wires moved: in runs c0-4 and c0-7 the first round's router drew
# a SipHash hop's net again and took 8.5 and 11 ps of hold from it. Each
# round ends with flow/c0_eco_hold.tcl, which reads the routed parasitics
# again, because the repair can leave a net on estimated parasitics (run
# c0-7). A wider margin in one round (15 ps, run c0-5) added 5,583 hold
# buffers.
$(C0_STAMPS)/13_extract: $(C0)/13_eco.odb FORCE
	$(call stamp,flow/extract.tcl $(C0)/13_eco.odb flow/libraries.tcl flow/level.tcl,c0 ROUTED_STAGE=13_eco)

$(C0)/13_eco.spef: $(C0_STAMPS)/13_extract
	ROUTED_STAGE=13_eco $(OPENROAD_C0) flow/extract.tcl > $(C0_LOGS)/13_extract.log 2>&1 || { tail -30 $(C0_LOGS)/13_extract.log; exit 1; }

$(eval $(call c0_stage,14_eco,flow/eco.tcl,$(C0)/13_eco.odb $(C0)/13_eco.spef flow/c0_eco_hold.tcl flow/stage_timing.tcl $(TIMING_INPUTS),ROUTED_STAGE=13_eco ECO_STAGE=14_eco))
$(eval $(call c0_stage,final,flow/finish.tcl,$(C0)/14_eco.odb flow/stage_timing.tcl $(TIMING_INPUTS),ECO_STAGE=14_eco))

c0-floorplan:    $(C0)/2_floorplan.odb
c0-place_global: $(C0)/7_place_global.odb
c0-place:        $(C0)/9_place.odb
c0-cts:          $(C0)/10_cts.odb
c0-route_global: $(C0)/11_route_global.odb
c0-route:        $(C0)/12_route.odb
c0-eco:          $(C0)/14_eco.odb
c0-final:        $(C0)/final.odb

# ----------------------------------------------------------------------
# Early checks
# ----------------------------------------------------------------------

# C0 keeps A0's grid, so its feed points must be A0's committed ones
c0-power-sources-check: $(C0)/5_pdn.odb
	ODB=$(C0)/5_pdn.odb OUTPUT=$(C0)/power_sources.toml TARGET=power-sources \
	    $(OPENROAD_C0) scripts/power_sources.tcl > $(C0_LOGS)/power_sources_check.log 2>&1 \
	    || { tail -30 $(C0_LOGS)/power_sources_check.log; exit 1; }
	diff <(grep -v '^#' $(C0)/power_sources.toml) <(grep -v '^#' signoff/iasi_scr.power.toml) > /dev/null \
	    || { echo "C0's grid stage no longer gives A0's feed points (signoff/iasi_scr.power.toml)"; exit 1; }
	echo "C0's feed points are A0's"

C0_CHECKED_ODB ?= $(C0)/9_place.odb

c0-early:
	@test -f $(C0_CHECKED_ODB) || { echo "c0-early: no database $(C0_CHECKED_ODB)"; exit 1; }
	signoff run signoff/iasi_scr_c0.toml -j $(C0_THREADS) --early $(C0_CHECKED_ODB) --out $(C0)/signoff_early

# ----------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------

# A0's targets with C0's cell estimate and D1's tie limits (LEVEL=c0), on
# the database named by C0_ODB, with C0_FINAL=1 on the final one. These
# targets never build a database, and a missing one fails the check.
C0_ODB   ?= $(C0)/9_place.odb
C0_FINAL ?= 0

.PHONY: c0-power-sources-check c0-early check-floorplan-c0 check-floorplan-c0-final check-floorplan-c0-bad check-floorplan-c0-ties-bad

check-floorplan-c0:
	@test -f $(C0_ODB) || { echo "check-floorplan-c0: no database $(C0_ODB)"; exit 1; }
	mkdir -p $(C0_LOGS)
	LEVEL=c0 ODB=$(C0_ODB) FINAL=$(C0_FINAL) $(OPENROAD_C0) scripts/check_floorplan.tcl 2>&1 | tee $(C0_LOGS)/check_floorplan.log

check-floorplan-c0-final:
	$(MAKE) --no-print-directory check-floorplan-c0 C0_ODB=$(C0)/final.odb C0_FINAL=1

# A0's failing case on C0: a key macro turned away from its channel,
# another rotated and a header pin moved to the south edge
check-floorplan-c0-bad:
	@test -f $(C0_ODB) || { echo "check-floorplan-c0-bad: no database $(C0_ODB)"; exit 1; }
	mkdir -p $(C0)/bad $(C0_LOGS)
	ODB=$(C0_ODB) BAD_ODB=$(C0)/bad/misplaced.odb $(OPENROAD_C0) tests/cases/misplace_floorplan.tcl \
	    > $(C0_LOGS)/misplace_floorplan.log 2>&1
	if LEVEL=c0 ODB=$(C0)/bad/misplaced.odb $(OPENROAD_C0) scripts/check_floorplan.tcl > $(C0_LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a misplaced C0 floorplan"; exit 1; fi
	grep -q "orientation" $(C0_LOGS)/check_floorplan_bad.log
	grep -q "pin side" $(C0_LOGS)/check_floorplan_bad.log
	echo "check_floorplan failed on the misplaced C0 floorplan as expected"

# D1's tie failing case on C0: two macros on one tie cell and a tie cell
# 30 um from its pins
check-floorplan-c0-ties-bad:
	@test -f $(C0_ODB) || { echo "check-floorplan-c0-ties-bad: no database $(C0_ODB)"; exit 1; }
	mkdir -p $(C0)/bad $(C0_LOGS)
	ODB=$(C0_ODB) BAD_ODB=$(C0)/bad/shared_ties.odb $(OPENROAD_C0) tests/cases/d1_share_ties.tcl \
	    > $(C0_LOGS)/share_ties.log 2>&1
	if LEVEL=c0 ODB=$(C0)/bad/shared_ties.odb $(OPENROAD_C0) scripts/check_floorplan.tcl > $(C0_LOGS)/check_ties_bad.log 2>&1; then \
	    echo "check_floorplan passed tie cells shared across C0 macros"; exit 1; fi
	grep -q "tie cell .* drives pins of .*u_meter/u_ram_state" $(C0_LOGS)/check_ties_bad.log
	grep -q "tie cell .* beyond 12 um" $(C0_LOGS)/check_ties_bad.log
	echo "check_floorplan failed on the shared and distant C0 tie cells as expected"

# ----------------------------------------------------------------------
# Trunk skew
# ----------------------------------------------------------------------

.PHONY: c0-trunk-skew c0-trunk-skew-bad

# Tap-to-tap skew of C0's trunk at SS and FF on its final parasitics
c0-trunk-skew:
	mkdir -p $(C0)/reports $(C0_LOGS)
	status=0; \
	for corner in slow fast; do \
	    ODB=$(C0)/final.odb CORNER=$$corner SPEF=$(C0)/final_$$corner.spef OUTPUT=$(C0)/reports/clock_trunk_$$corner.rpt \
	        SKEW_LIMIT_PS=$(D1_SKEW_LIMIT_PS) $(OPENROAD_C0) scripts/clock_trunk_report.tcl \
	        > $(C0_LOGS)/clock_trunk_$$corner.log 2>&1 || status=1; \
	    grep -h "^TRUNK SKEW" $(C0_LOGS)/clock_trunk_$$corner.log || { tail -5 $(C0_LOGS)/clock_trunk_$$corner.log; status=1; }; \
	done; \
	exit $$status

# The trunk node above taps 0 and 1 swapped to a much weaker master
# must fail the limit at SS
c0-trunk-skew-bad:
	mkdir -p $(C0)/bad $(C0_LOGS)
	ODB=$(C0)/final.odb BAD_ODB=$(C0)/bad/weak_tap.odb $(OPENROAD_C0) tests/cases/d1_weaken_tap.tcl \
	    > $(C0_LOGS)/weaken_tap.log 2>&1
	if ODB=$(C0)/bad/weak_tap.odb CORNER=slow SPEF=$(C0)/final_slow.spef OUTPUT=$(C0)/bad/clock_trunk_slow.rpt \
	    SKEW_LIMIT_PS=$(D1_SKEW_LIMIT_PS) $(OPENROAD_C0) scripts/clock_trunk_report.tcl > $(C0_LOGS)/clock_trunk_bad.log 2>&1; then \
	    echo "clock_trunk_report passed a C0 trunk with a weakened tap"; exit 1; fi
	grep "^TRUNK SKEW FAIL" $(C0_LOGS)/clock_trunk_bad.log
	echo "clock_trunk_report failed on the weakened C0 tap as expected"

# ----------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------

.PHONY: c0-scan-shift c0-reset-xcheck

c0-scan-shift:
	@test -f $(C0)/final.odb || { echo "c0-scan-shift: no database $(C0)/final.odb"; exit 1; }
	SCAN_DIR=$(C0)/scan THREADS=$(C0_THREADS) scripts/scan_shift.sh $(C0)/final.odb 2>&1 | tee $(C0_LOGS)/scan_shift.log

c0-reset-xcheck: $(C0)/design.json
	XCHECK_DIR=$(C0)/xcheck XCHECK_DESIGN=$(C0)/design.json XCHECK_MODELS=$(C0_SRC)/rtl/models \
	    scripts/reset_xcheck.sh 2>&1 | tee $(C0_LOGS)/reset_xcheck.log

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# C0 replaces A0 or B0 in the same slot, so its views name the cell
# iasi_scr
C0_VIEWS := $(C0)/views

.PHONY: views-c0 c0-image c0-dropin c0-dropin-placed c0-dropin-bad c0-macro-clocks c0-macro-clocks-bad

$(C0_STAMPS)/views: $(C0)/final.odb $(VIEW_SCRIPTS) FORCE
	@mkdir -p $(C0_STAMPS)
	$(call stamp,$(C0)/final.odb $(VIEW_SCRIPTS),iasi_scr)

$(C0_VIEWS)/iasi_scr.gds: $(C0_STAMPS)/views
	$(call write_views,$(C0)/final.odb,$(C0_VIEWS),$(C0_LOGS),iasi_scr,$(OPENROAD_C0))

views-c0: $(C0_VIEWS)/iasi_scr.gds

# Picture of C0's layout
c0-image:
	echo 'read_db $(C0_ODB); write_def $(C0)/layout.def' > $(C0)/write_def.tcl
	$(OPENROAD_C0) $(C0)/write_def.tcl > $(C0_LOGS)/write_def.log 2>&1
	klayout -b -r scripts/layout_image.py -rd def_file=$(C0)/layout.def \
	    -rd png_file=$(C0)/layout.png -rd width=2400 -rd height=520

# ----------------------------------------------------------------------
# C0 against A0
# ----------------------------------------------------------------------

# C0 and C0_VIEWS are those of c0/c0.mk
CHECKS := build/checks

# C0 takes A0's slot, so its abstract must have A0's size, class, pins,
# pin shapes and obstruction layers
c0-dropin:
	mkdir -p $(CHECKS)
	python3 scripts/check_dropin.py --labels A0 C0 $(VIEWS)/iasi_scr.lef $(C0_VIEWS)/iasi_scr.lef 2>&1 \
	    | tee $(CHECKS)/c0_dropin.log

# Abstract of a placed database, which for A0 is its hand-off abstract.
# The database is not a prerequisite, so that stale stamps never rebuild
# a released placement: it must exist already.
# $(1): database, $(2): abstract
define placed_abstract
	mkdir -p $(CHECKS)
	echo 'read_db $(1); write_abstract_lef -bloat_occupied_layers $(2)' > $(2:.lef=.tcl)
	$(OPENROAD) $(2:.lef=.tcl) > $(2:.lef=.log) 2>&1 || { tail -30 $(2:.lef=.log); exit 1; }
endef

# C0's placed abstract against A0's, as CI can run it
c0-dropin-placed:
	$(call placed_abstract,$(FLOW)/9_place.odb,$(CHECKS)/a0_placed.lef)
	$(call placed_abstract,$(C0)/9_place.odb,$(CHECKS)/c0_placed.lef)
	python3 scripts/check_dropin.py --labels A0 C0 $(CHECKS)/a0_placed.lef $(CHECKS)/c0_placed.lef 2>&1 \
	    | tee $(CHECKS)/c0_dropin_placed.log

# A0's placed abstract must match itself and fail on a copy with its clk
# pin moved, naming the pin. A line without its semicolon and a missing
# file must stop the check.
c0-dropin-bad:
	$(call placed_abstract,$(FLOW)/9_place.odb,$(CHECKS)/a0_placed.lef)
	mkdir -p $(CHECKS)/bad
	python3 scripts/check_dropin.py --labels A0 A0 $(CHECKS)/a0_placed.lef $(CHECKS)/a0_placed.lef
	python3 c0/cases/move_pin_shape.py $(CHECKS)/a0_placed.lef $(CHECKS)/bad/moved_pin.lef
	status=0; python3 scripts/check_dropin.py --labels A0 moved $(CHECKS)/a0_placed.lef $(CHECKS)/bad/moved_pin.lef \
	    > $(CHECKS)/bad/dropin_moved.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check_dropin gave status $$status on a moved pin, not 1"; exit 1; fi
	grep "^pin clk: shape " $(CHECKS)/bad/dropin_moved.log
	grep -q "^DROP-IN FAIL" $(CHECKS)/bad/dropin_moved.log
	sed '0,/^ *DIRECTION INPUT ;$$/s/^\( *DIRECTION INPUT\) ;$$/\1/' $(CHECKS)/a0_placed.lef > $(CHECKS)/bad/unreadable.lef
	! cmp -s $(CHECKS)/a0_placed.lef $(CHECKS)/bad/unreadable.lef
	status=0; python3 scripts/check_dropin.py $(CHECKS)/a0_placed.lef $(CHECKS)/bad/unreadable.lef \
	    > $(CHECKS)/bad/dropin_unreadable.log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ]; then echo "check_dropin gave status $$status on an unreadable line, not 2"; exit 1; fi
	grep "^DROP-IN ERROR: .* cannot read 'DIRECTION INPUT'" $(CHECKS)/bad/dropin_unreadable.log
	rm -f $(CHECKS)/bad/none.lef
	status=0; python3 scripts/check_dropin.py $(CHECKS)/a0_placed.lef $(CHECKS)/bad/none.lef \
	    > $(CHECKS)/bad/dropin_missing.log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ]; then echo "check_dropin gave status $$status on a missing abstract, not 2"; exit 1; fi
	grep "^DROP-IN ERROR: .* is missing" $(CHECKS)/bad/dropin_missing.log
	echo "check_dropin failed on the moved pin and stopped on the unreadable and missing abstracts as expected"

# Rising clock arrival and slew at every SRAM clock pin, one session a
# corner on the level's final database and parasitics
# $(1): level, $(2): build folder
define macro_clocks
	mkdir -p $(CHECKS)/$(1)
	for corner in slow fast; do \
	    ODB=$(2)/final.odb CORNER=$$corner OUTPUT=$(CHECKS)/$(1)/macro_clock_$$corner.rpt \
	        $(OPENROAD) scripts/macro_clock_arrivals.tcl > $(CHECKS)/$(1)/macro_clock_$$corner.log 2>&1 \
	        || { tail -5 $(CHECKS)/$(1)/macro_clock_$$corner.log; exit 1; }; \
	    tail -1 $(CHECKS)/$(1)/macro_clock_$$corner.log; \
	done
endef

# C0's SRAM clock arrivals beside A0's, pin by pin, for C0's run record
c0-macro-clocks:
	$(call macro_clocks,a0,$(FLOW))
	$(call macro_clocks,c0,$(C0))
	python3 scripts/macro_clock_table.py --labels A0 C0 --output $(CHECKS)/c0_macro_clocks.rst \
	    $(CHECKS)/a0/macro_clock_slow.rpt $(CHECKS)/a0/macro_clock_fast.rpt \
	    $(CHECKS)/c0/macro_clock_slow.rpt $(CHECKS)/c0/macro_clock_fast.rpt

# An SRAM clock pin taken off its net must stop the report, and the
# table must refuse the report that lists it
c0-macro-clocks-bad:
	mkdir -p $(CHECKS)/bad
	ODB=$(FLOW)/final.odb BAD_ODB=$(CHECKS)/bad/open_macro_clock.odb $(OPENROAD) c0/cases/unclock_macro_pin.tcl \
	    > $(CHECKS)/bad/unclock_macro_pin.log 2>&1
	if ODB=$(CHECKS)/bad/open_macro_clock.odb SPEF=$(FLOW)/final_slow.spef CORNER=slow \
	    OUTPUT=$(CHECKS)/bad/macro_clock_slow.rpt $(OPENROAD) scripts/macro_clock_arrivals.tcl \
	    > $(CHECKS)/bad/macro_clock_slow.log 2>&1; then \
	    echo "macro_clock_arrivals passed an SRAM clock pin without a clock"; exit 1; fi
	rm $(CHECKS)/bad/open_macro_clock.odb
	grep "^MACRO CLOCK ERROR: no rising clk arrival at u_meter/u_ram_rate0/u_macro/clk$$" $(CHECKS)/bad/macro_clock_slow.log
	status=0; python3 scripts/macro_clock_table.py $(CHECKS)/bad/macro_clock_slow.rpt $(CHECKS)/bad/macro_clock_slow.rpt \
	    $(CHECKS)/bad/macro_clock_slow.rpt $(CHECKS)/bad/macro_clock_slow.rpt > $(CHECKS)/bad/macro_clock_table.log 2>&1 \
	    || status=$$?; \
	if [ $$status -ne 2 ]; then echo "macro_clock_table gave status $$status on a pin without a clock, not 2"; exit 1; fi
	grep "^MACRO CLOCK TABLE ERROR: .* has no clock arrival" $(CHECKS)/bad/macro_clock_table.log
	echo "macro_clock_arrivals and macro_clock_table failed on the SRAM clock pin without a clock as expected"

# ----------------------------------------------------------------------
# Lockstep run against B0
# ----------------------------------------------------------------------

.PHONY: c0-lockstep c0-lockstep-short c0-lockstep-bad

LOCKSTEP     := build/lockstep
LOCKSTEP_RUN  = THREADS=4 scripts/lockstep.sh

# B0's and C0's RTL side by side on every bench run, every output
# compared in every cycle of each clock
c0-lockstep: $(C0)/design.json $(B0)/design.json
	@mkdir -p $(LOCKSTEP)
	$(LOCKSTEP_RUN) $(B0)/design.json $(C0)/design.json $(LOCKSTEP)/full 2>&1 | tee $(LOCKSTEP)/c0_lockstep.log

c0-lockstep-short: $(C0)/design.json $(B0)/design.json
	@mkdir -p $(LOCKSTEP)
	$(LOCKSTEP_RUN) --short $(B0)/design.json $(C0)/design.json $(LOCKSTEP)/short 2>&1 | tee $(LOCKSTEP)/c0_lockstep_short.log

# C0 with the context file's read gate on the write enable must fail
c0-lockstep-bad: $(C0)/design.json $(B0)/design.json
	@mkdir -p $(LOCKSTEP)
	if $(LOCKSTEP_RUN) --short --bad $(B0)/design.json $(C0)/design.json $(LOCKSTEP)/bad > $(LOCKSTEP)/c0_lockstep_bad.log 2>&1; then \
	    echo "the lockstep run passed C0 with the context read gate on wen"; exit 1; fi
	grep -q "^FAIL test=workload.*LOCKSTEP DIFF" $(LOCKSTEP)/c0_lockstep_bad.log
	tail -n 1 $(LOCKSTEP)/c0_lockstep_bad.log | grep -q "^LOCKSTEP FAIL"
	echo "the lockstep run failed on C0 with the context read gate on wen, as expected"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

.PHONY: c0-flood c0-gate-power c0-gate-power-bad

# Sign-off's power and ir checks on the bench's SYN flood, with only the
# power window changed (signoff/iasi_scr_c0_flood.toml)
C0_SIGNOFF := build/signoff/iasi_scr_c0
C0_FLOOD   := build/signoff/iasi_scr_c0_flood

c0-flood:
	signoff run signoff/iasi_scr_c0_flood.toml --only power,ir -j $(C0_THREADS) --out $(C0_FLOOD) 2>&1 \
	    | tee $(C0_LOGS)/signoff_flood.log

# Each SRAM clock pin's enable share and power, from the activity of the
# power check of each window
c0-gate-power:
	python3 scripts/macro_gate_power.py $(C0_SIGNOFF) -o $(C0)/reports/macro_gate_power.rst
	python3 scripts/macro_gate_power.py $(C0_FLOOD) -o $(C0)/reports/macro_gate_power_flood.rst

# A sign-off folder with one SRAM's power row removed must stop the table
c0-gate-power-bad:
	rm -rf $(C0)/bad/gate_power
	mkdir -p $(C0)/bad/gate_power
	cp -r $(C0_SIGNOFF)/power $(C0_SIGNOFF)/activity $(C0_SIGNOFF)/layout $(C0_SIGNOFF)/report.json $(C0)/bad/gate_power/
	grep -v "u_ram_key0/u_macro" $(C0_SIGNOFF)/power/instances.tsv > $(C0)/bad/gate_power/power/instances.tsv
	! cmp -s $(C0_SIGNOFF)/power/instances.tsv $(C0)/bad/gate_power/power/instances.tsv
	status=0; python3 scripts/macro_gate_power.py $(C0)/bad/gate_power > $(C0_LOGS)/gate_power_bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ]; then echo "macro_gate_power gave status $$status on a missing SRAM row, not 2"; exit 1; fi
	grep -i "u_ram_key0" $(C0_LOGS)/gate_power_bad.log
	echo "macro_gate_power failed on the missing SRAM row as expected"

# ----------------------------------------------------------------------
# A0's pins
# ----------------------------------------------------------------------

.PHONY: c0-pin-places c0-pins-check

# C0's pin script places every pin as A0's released database has it.
# The table is generated from A0's final database of run RUN and
# committed, so that C0 builds without A0's.
c0-pin-places:
	$(if $(RUN),,$(error RUN must name the run that made $(FLOW)/final.odb))
	@test -f $(FLOW)/final.odb || { echo "c0-pin-places: no database $(FLOW)/final.odb"; exit 1; }
	PIN_DB=$(FLOW)/final.odb PIN_OUTPUT=c0/a0_pins.tcl PIN_RUN=$(RUN) $(OPENROAD) scripts/pin_places.tcl \
	    > $(LOGS)/pin_places.log 2>&1 || { tail -20 $(LOGS)/pin_places.log; exit 1; }
	tail -1 $(LOGS)/pin_places.log

# ----------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------

.PHONY: ci-c0 c0-ci-flow signoff-c0-all

# C0 in continuous integration: its sources, synthesis and flow to
# detailed placement, its feed points, sign-off's early checks, the
# floorplan check with its failing cases, and the lockstep run against B0
# on a short run with its failing case. The drop-in check needs A0's
# placed database as well, so ci runs it once both lanes are done.
ci-c0:
	$(MAKE) --no-print-directory -j1 c0-lockstep-short c0-lockstep-bad c0-ci-flow

c0-ci-flow: $(C0)/9_place.odb
	$(MAKE) --no-print-directory c0-power-sources-check
	$(MAKE) --no-print-directory c0-early
	$(MAKE) --no-print-directory check-floorplan-c0
	$(MAKE) --no-print-directory check-floorplan-c0-bad
	$(MAKE) --no-print-directory check-floorplan-c0-ties-bad

# C0 from its sources to its final database, its views, its sign-off on
# the bench and on the SYN flood, and its own checks: lockstep run
# against B0, scan shift, four-state reset run, floorplan targets on the
# final database, trunk skew and the SRAM gate power table, each with its
# failing case. The checks against A0 follow in c0-against-a0.
signoff-c0-all:
	$(MAKE) --no-print-directory c0-final
	status=0; \
	$(MAKE) --no-print-directory views-c0 || status=1; \
	$(MAKE) --no-print-directory c0-power-sources-check || status=1; \
	signoff run signoff/iasi_scr_c0.toml -j $(C0_THREADS) --out $(C0_SIGNOFF) 2>&1 | tee $(C0_LOGS)/signoff.log || status=1; \
	$(MAKE) --no-print-directory c0-flood || status=1; \
	$(MAKE) --no-print-directory c0-gate-power || status=1; \
	$(MAKE) --no-print-directory c0-gate-power-bad || status=1; \
	$(MAKE) --no-print-directory c0-lockstep || status=1; \
	$(MAKE) --no-print-directory c0-lockstep-bad || status=1; \
	$(MAKE) --no-print-directory c0-scan-shift || status=1; \
	$(MAKE) --no-print-directory c0-reset-xcheck || status=1; \
	$(MAKE) --no-print-directory check-floorplan-c0-final || status=1; \
	$(MAKE) --no-print-directory c0-trunk-skew || status=1; \
	$(MAKE) --no-print-directory c0-trunk-skew-bad || status=1; \
	exit $$status

# C0's checks that read A0's views and final database, run once both
# levels are built
.PHONY: c0-against-a0

c0-against-a0:
	status=0; \
	$(MAKE) --no-print-directory c0-dropin || status=1; \
	$(MAKE) --no-print-directory c0-dropin-bad || status=1; \
	$(MAKE) --no-print-directory c0-macro-clocks || status=1; \
	$(MAKE) --no-print-directory c0-macro-clocks-bad || status=1; \
	exit $$status

# ----------------------------------------------------------------------
# Integration notes
# ----------------------------------------------------------------------

.PHONY: c0-spare-map

# C0's spare tables of the integration notes and its spare picture, from
# C0's final database of run RUN
c0-spare-map:
	$(if $(RUN),,$(error RUN must name the run that made $(C0)/final.odb))
	mkdir -p $(C0)/reports
	SPARE_DB=$(C0)/final.odb SPARE_RUN=$(RUN) SPARE_USED= SPARE_TABLE=doc/c0_spare_map.inc \
	    SPARE_NUMBER=23 SPARE_TARGET=c0-spare-map \
	    SPARE_SHAPES=$(C0)/reports/spare_shapes.txt $(OPENROAD_C0) scripts/spare_map.tcl > $(C0)/reports/spare_map.log 2>&1 \
	    || { tail -20 $(C0)/reports/spare_map.log; exit 1; }
	tail -1 $(C0)/reports/spare_map.log
	klayout -b -r scripts/spare_map_image.py -rd shapes_file=$(C0)/reports/spare_shapes.txt \
	    -rd png_file=runs/c0_spare_map.png -rd width=2400 -rd height=560
