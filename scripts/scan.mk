# ==========================================================================
# scan.mk  scan shift simulation of the placed databases
# ==========================================================================

SCAN_BUILD   ?= build/checks/scan
SCAN_LANE_DB ?= build/hca_lane/3_3_place.odb
SCAN_TOP_DB  ?= build/crevasse_hca/3_3_place.odb

# Full level, every lane in place
# A netlist given here is used as it stands, in place of its database.
SCAN_FULL_DB           ?= build/crevasse_hca/6_final.odb
SCAN_FULL_NETLIST      ?=
SCAN_FULL_LANE_DB      ?= build/hca_lane/6_final.odb
SCAN_FULL_LANE_NETLIST ?=

scan_full_top  = $(if $(SCAN_FULL_NETLIST),--netlist $(SCAN_FULL_NETLIST),--db $(SCAN_FULL_DB))
scan_full_lane = $(if $(SCAN_FULL_LANE_NETLIST),--lane-netlist $(SCAN_FULL_LANE_NETLIST),--lane-db $(SCAN_FULL_LANE_DB))

.PHONY: check-scan check-scan-lane check-scan-top check-scan-full

check-scan: check-scan-lane check-scan-top check-scan-full

check-scan-lane: $(SCAN_LANE_DB)
	scripts/scan_shift --level lane --db $(SCAN_LANE_DB) --out $(SCAN_BUILD)/hca_lane

check-scan-top: $(SCAN_TOP_DB)
	scripts/scan_shift --level top --db $(SCAN_TOP_DB) --out $(SCAN_BUILD)/crevasse_hca

# The databases are not prerequisites, so a stale level is checked as it
# stands and never rebuilt by the check. A missing one fails the check.
check-scan-full:
	$(mem_budget) $(CHECK_SCAN_GIB) -- scripts/scan_shift --level full $(scan_full_top) $(scan_full_lane) --out $(SCAN_BUILD)/full
