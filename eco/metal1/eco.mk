# METAL FIX SOURCES
# The fix's RTL and testbench are a copy of rtl/ and tb/ with eco/metal_revision.patch applied.
# Its design file names that copy, so the sign-off configuration of the fix reads it in place of
# the base's.
# The folders are named in tools/eco.mk.
.PHONY: eco-sources
eco-sources: $(ECO_DESIGN)

$(eval $(call content_stamp,eco_sources,$(ECO_PATCH) $(DESIGN_JSON) $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.txt) scripts/eco_design.py))
$(ECO_DESIGN): $(STAMPS)/eco_sources.sum
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	python3 scripts/eco_design.py $(DESIGN_JSON) $(ECO_SOURCES) > $@

# BASE REBUILT
# The base's final layout and netlists must come out of make as they did in an earlier build
# (BASE_REFERENCE, its results folder). The GDS differs in its dates only.
BASE_REFERENCE ?=
BASE_RESULTS    = $(BUILD)/flow/results/asap7/albacore_duc/base

.PHONY: base-compare base-compare-negative
base-compare:
	test -n "$(BASE_REFERENCE)" || { echo "name the earlier results folder in BASE_REFERENCE"; exit 1; }
	for file in 1_2_yosys.v 6_final.def 6_final.v; do \
	  cmp $(BASE_REFERENCE)/$$file $(BASE_RESULTS)/$$file && echo "PASS $$file equal" || exit 1; done
	python3 scripts/gds_compare.py $(BASE_REFERENCE)/6_final.gds $(BASE_RESULTS)/6_final.gds

# The fix's layout stands in for a base that came out different: both compares must fail.
base-compare-negative:
	! cmp -s $(BASE_RESULTS)/6_final.def $(BUILD)/flow/results/asap7/albacore_duc/metal1/6_final.def
	if python3 scripts/gds_compare.py $(BASE_RESULTS)/6_final.gds \
		$(BUILD)/flow/results/asap7/albacore_duc/metal1/6_final.gds; then \
		echo "the GDS compare passed the fix's layout"; exit 1; fi
	if python3 scripts/gds_compare.py $(BASE_RESULTS)/6_final.gds tests/cases/no_such_layout.gds; then \
		echo "the GDS compare passed a missing file"; exit 1; fi

# MARKERS OF THE FIX
# The marker compare of flow/metal_fix.tcl must find a short that the base does not have.
.PHONY: metal-fix-markers-negative
metal-fix-markers-negative:
	tclsh tests/metal_fix/markers_test.tcl
