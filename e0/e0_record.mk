# ----------------------------------------------------------------------
# e0_record.mk
# E0 records: failing endpoints by path family
# ----------------------------------------------------------------------

E0_RECORD         ?= build/e0/record
E0_RECORD_DIR     ?= build/c0
E0_RECORD_THREADS := 4

E0_RECORD_PLACE        ?= $(E0_RECORD_DIR)/9_place.odb
E0_RECORD_CTS          ?= $(E0_RECORD_DIR)/10_cts.odb
E0_RECORD_ROUTE_GLOBAL ?= $(E0_RECORD_DIR)/11_route_global.odb

OPENROAD_E0_RECORD = FLOW_LEVEL=e0 openroad -no_init -threads $(E0_RECORD_THREADS) -exit

.PHONY: e0-families e0-families-bad

# The three stages run side by side, 12 threads in all
e0-families:
	@mkdir -p $(E0_RECORD)
	status=0; \
	for stage in place cts route_global; do \
	    case $$stage in \
	        place)        odb=$(E0_RECORD_PLACE) ;; \
	        cts)          odb=$(E0_RECORD_CTS) ;; \
	        route_global) odb=$(E0_RECORD_ROUTE_GLOBAL) ;; \
	    esac; \
	    ODB=$$odb STAGE=$$stage OUTPUT=$(E0_RECORD)/families_$$stage.rpt \
	        $(OPENROAD_E0_RECORD) scripts/e0_families.tcl > $(E0_RECORD)/families_$$stage.log 2>&1 & \
	    eval "pid_$$stage=$$!"; \
	done; \
	for stage in place cts route_global; do \
	    eval "wait \$$pid_$$stage" || { echo "e0_families failed at stage $$stage"; tail -5 $(E0_RECORD)/families_$$stage.log; status=1; }; \
	done; \
	exit $$status
	@for stage in place cts route_global; do \
	    echo "$$stage"; sed -n '/^ *family  *below 0/,/^$$/p' $(E0_RECORD)/families_$$stage.rpt; \
	done

# A database that does not exist, and a filter gate pattern renamed so
# that it matches no gate enable, must both stop the script
E0_RECORD_BAD := $(E0_RECORD)/bad

e0-families-bad:
	@test -f $(E0_RECORD_PLACE) || { echo "e0-families-bad: no database $(E0_RECORD_PLACE)"; exit 1; }
	rm -rf $(E0_RECORD_BAD)
	mkdir -p $(E0_RECORD_BAD)
	if ODB=$(E0_RECORD_BAD)/missing.odb STAGE=place OUTPUT=$(E0_RECORD_BAD)/missing.rpt \
	    $(OPENROAD_E0_RECORD) scripts/e0_families.tcl > $(E0_RECORD_BAD)/missing.log 2>&1; then \
	    echo "e0_families passed a database that does not exist"; exit 1; fi
	grep -q "no database $(E0_RECORD_BAD)/missing.odb" $(E0_RECORD_BAD)/missing.log
	test ! -e $(E0_RECORD_BAD)/missing.rpt
	sed 's/\^u_filter\/g_entry/^u_filter\/g_entries/' scripts/e0_families.tcl > $(E0_RECORD_BAD)/e0_families_renamed.tcl
	! cmp -s scripts/e0_families.tcl $(E0_RECORD_BAD)/e0_families_renamed.tcl
	if ODB=$(E0_RECORD_PLACE) STAGE=place OUTPUT=$(E0_RECORD_BAD)/renamed.rpt \
	    $(OPENROAD_E0_RECORD) $(E0_RECORD_BAD)/e0_families_renamed.tcl > $(E0_RECORD_BAD)/renamed.log 2>&1; then \
	    echo "e0_families passed a family pattern that matches nothing"; exit 1; fi
	grep -q "family 2 (filter entry gate enables): its gate enable pattern matches nothing" $(E0_RECORD_BAD)/renamed.log
	test ! -e $(E0_RECORD_BAD)/renamed.rpt
	echo "e0_families failed on the missing database and on the renamed filter gate pattern, as expected"
