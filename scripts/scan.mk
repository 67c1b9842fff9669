# ==========================================================================
# scan.mk  scan shift simulation of the placed databases
# ==========================================================================

SCAN_BUILD   ?= build/checks/scan
SCAN_LANE_DB ?= build/hca_lane/3_3_place.odb
SCAN_TOP_DB  ?= build/crevasse_hca/3_3_place.odb

.PHONY: check-scan check-scan-lane check-scan-top

check-scan: check-scan-lane check-scan-top

check-scan-lane: $(SCAN_LANE_DB)
	scripts/scan_shift --level lane --db $(SCAN_LANE_DB) --out $(SCAN_BUILD)/hca_lane

check-scan-top: $(SCAN_TOP_DB)
	scripts/scan_shift --level top --db $(SCAN_TOP_DB) --out $(SCAN_BUILD)/crevasse_hca
