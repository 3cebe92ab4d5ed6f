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
