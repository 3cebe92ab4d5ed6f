# METAL FIX CHECKS
# The own checks of the layout, run on the fix's final files. None of them builds its input, so a
# missing file fails the check.
METAL_FIX_CHECK_DIR = $(BUILD)/checks/metal1
METAL_FIX_REPORT    = $(METAL_FIX_REPORTS)/metal_fix.txt
METAL_FIX_DEF       = $(METAL_FIX_RESULTS)/6_final.def
METAL_FIX_NETLIST   = $(METAL_FIX_RESULTS)/6_final.v
METAL_FIX_SPEF      = $(METAL_FIX_RESULTS)/6_final.spef
METAL_FIX_CHECKS    = metal-fix-floorplan-check metal-fix-scan-shift metal-fix-clock-tree

# The fix changes no scan net, so the chain report of the base's stitch serves for its netlist.
METAL_FIX_SCAN_CHAINS = $(FLOW_REPORTS)/scan_chains.txt

# The spares in use are those named on the "spare" lines of the fix's report.
metal_fix_spares = awk '$$1 == "spare" { names = names separator $$2; separator = " " } \
  END { print names; exit names == "" }' $(METAL_FIX_REPORT)

.PHONY: metal-fix-checks $(METAL_FIX_CHECKS) metal-fix-floorplan-check-negative \
  metal-fix-scan-shift-negative metal-fix-clock-tree-negative

# ALL CHECKS
# A failing check does not stop the others; the rule fails at the end.
metal-fix-checks: metal-fix
	@failed=""; \
	for check in $(METAL_FIX_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "metal fix checks failed:$${failed:- none}"; test -z "$$failed"

# FLOORPLAN
# The final layout is read with its wires. Its utilization is printed and not judged, since the
# target holds at placement and the fix moves no cell.
metal-fix-floorplan-check:
	@mkdir -p $(METAL_FIX_CHECK_DIR)
	@spares=$$($(metal_fix_spares)) || { echo "no spare named in $(METAL_FIX_REPORT)"; exit 1; }; \
	echo "spares in use: $$spares"; \
	CHECK_DEF=$(METAL_FIX_DEF) CHECK_CONFIG=flow/config.mk CHECK_STAGE=final CHECK_SPARES_USED="$$spares" \
	  $(CHECK_FLOORPLAN) > $(METAL_FIX_CHECK_DIR)/floorplan_check.txt 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE)|passed, .* failed' $(METAL_FIX_CHECK_DIR)/floorplan_check.txt; exit $$status

# The bad input puts the spares in use back on a tie of their group, leaves their outputs open and
# lifts the first wire of the first output net to M8. The good layout is also checked without the
# list of spares in use. The rule passes only if each run fails on its faults.
METAL_FIX_NEGATIVE = $(METAL_FIX_CHECK_DIR)/negative

metal-fix-floorplan-check-negative:
	@mkdir -p $(METAL_FIX_NEGATIVE)
	@spares=$$($(metal_fix_spares)) || { echo "no spare named in $(METAL_FIX_REPORT)"; exit 1; }; \
	first=$${spares%% *}; \
	python3 tests/metal_fix/retie_spares.py $(METAL_FIX_DEF) $(METAL_FIX_NEGATIVE)/bad.def $$spares || exit 1; \
	CHECK_DEF=$(METAL_FIX_NEGATIVE)/bad.def CHECK_CONFIG=flow/config.mk CHECK_STAGE=final \
	  CHECK_SPARES_USED="$$spares" $(CHECK_FLOORPLAN) > $(METAL_FIX_NEGATIVE)/retied.txt 2>&1 & retied=$$!; \
	CHECK_DEF=$(METAL_FIX_DEF) CHECK_CONFIG=flow/config.mk CHECK_STAGE=final CHECK_SPARES_USED= \
	  $(CHECK_FLOORPLAN) > $(METAL_FIX_NEGATIVE)/unlisted.txt 2>&1 & unlisted=$$!; \
	if wait $$retied; then echo "the floorplan check passed spares in use on their ties"; exit 1; fi; \
	if wait $$unlisted; then echo "the floorplan check passed a connected spare left off the list"; exit 1; fi; \
	grep -E "^FAIL spare cells in use: .*$$first/A1 is on the tie " $(METAL_FIX_NEGATIVE)/retied.txt && \
	grep -E "^FAIL spare cells in use: .*$$first/Y is open" $(METAL_FIX_NEGATIVE)/retied.txt && \
	grep -E '^FAIL signals up to M7: 1 pins or nets above it .* wired on M8' $(METAL_FIX_NEGATIVE)/retied.txt && \
	grep -E '^PASS spare cells apart: ' $(METAL_FIX_NEGATIVE)/retied.txt && \
	grep -E "^FAIL spare cells apart: .*$$first/A1 shares " $(METAL_FIX_NEGATIVE)/unlisted.txt && \
	grep -E '^[0-9]+ passed, 1 failed' $(METAL_FIX_NEGATIVE)/unlisted.txt

# SCAN SHIFT
metal-fix-scan-shift:
	$(MAKE) --no-print-directory scan-shift NETLIST=$(METAL_FIX_NETLIST) SCAN_CHAINS=$(METAL_FIX_SCAN_CHAINS) \
	  SCAN_BUILD=$(BUILD)/scan_shift/metal1

metal-fix-scan-shift-negative:
	$(MAKE) --no-print-directory scan-shift-negative NETLIST=$(METAL_FIX_NETLIST) SCAN_CHAINS=$(METAL_FIX_SCAN_CHAINS) \
	  SCAN_BUILD=$(BUILD)/scan_shift/metal1

# CLOCK TREE
metal-fix-clock-tree:
	$(MAKE) --no-print-directory clock-tree CLOCK_TREE_DEF=$(METAL_FIX_DEF) CLOCK_TREE_SPEF=$(METAL_FIX_SPEF) \
	  CLOCK_TREE_DIR=$(BUILD)/checks/clock_tree/metal1

metal-fix-clock-tree-negative:
	$(MAKE) --no-print-directory clock-tree-negative CLOCK_TREE_DEF=$(METAL_FIX_DEF) \
	  CLOCK_TREE_DIR=$(BUILD)/checks/clock_tree/metal1
