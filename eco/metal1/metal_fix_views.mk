# METAL FIX 1 HAND-OFF VIEWS
# The base's hand-off rules write the fix's views from the fix's final layout into a folder of
# their own, and check them against that layout as the base's are checked.
METAL_FIX_HANDOFF = $(ECO_DIR)/handoff
METAL_FIX_VIEWS   = HANDOFF_RESULTS=$(METAL_FIX_RESULTS) HANDOFF_DIR=$(METAL_FIX_HANDOFF)
LEF_COMPARE_DIR   = $(METAL_FIX_HANDOFF)/lef_compare

.PHONY: metal-fix-handoff metal-fix-handoff-check metal-fix-handoff-readback metal-fix-lef-compare metal-fix-lef-compare-negative
.PHONY: metal-fix-handoff-check-negative metal-fix-handoff-readback-negative

metal-fix-handoff:
	$(MAKE) --no-print-directory handoff $(METAL_FIX_VIEWS)

metal-fix-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(METAL_FIX_VIEWS)

metal-fix-handoff-readback:
	$(MAKE) --no-print-directory handoff-readback $(METAL_FIX_VIEWS)

# The base's bad inputs, made from the fix's views and run against the fix's layout.
metal-fix-handoff-check-negative:
	$(MAKE) --no-print-directory handoff-check-negative $(METAL_FIX_VIEWS)

metal-fix-handoff-readback-negative:
	$(MAKE) --no-print-directory handoff-readback-negative $(METAL_FIX_VIEWS)

# ABSTRACT AND PIN ORDER
# The fix reuses the base's abstract at the top, so its LEF and pin order must equal the base's.
# Both rules read what make handoff and make metal-fix-handoff wrote and build nothing.
metal-fix-lef-compare:
	mkdir -p $(LEF_COMPARE_DIR)
	python3 scripts/compare_lef.py --base $(HANDOFF_DIR)/albacore_duc.lef --fix $(METAL_FIX_HANDOFF)/albacore_duc.lef \
		--base-pins $(HANDOFF_DIR)/albacore_duc_pins.txt --fix-pins $(METAL_FIX_HANDOFF)/albacore_duc_pins.txt \
		> $(LEF_COMPARE_DIR)/compare.txt 2>&1; status=$$?; cat $(LEF_COMPARE_DIR)/compare.txt; exit $$status

# The bad inputs are copies of the base's views: the LEF with the pins dac_data[4] and
# dac_data[5] in each other's place in the file, the LEF with dac_data[5] 1 um up the notch edge,
# and the pin order with those two pins' names exchanged. The compare must fail on each.
metal-fix-lef-compare-negative:
	test -s $(HANDOFF_DIR)/albacore_duc.lef || { echo "no LEF in $(HANDOFF_DIR): run make handoff"; exit 1; }
	rm -rf $(LEF_COMPARE_DIR)/negative && mkdir -p $(LEF_COMPARE_DIR)/negative
	python3 -c 'import re, sys; \
	  text = open(sys.argv[1]).read(); \
	  block = lambda name: re.search(r"\n  PIN %s\n.*?\n  END %s\n" % (re.escape(name), re.escape(name)), text, re.S); \
	  first, second = block("dac_data[4]"), block("dac_data[5]"); \
	  assert first and second and first.end() == second.start() + 1, "dac_data[4] and dac_data[5] are not neighbours"; \
	  open(sys.argv[2], "w").write(text[:first.start()] + second.group(0)[:-1] + first.group(0) + text[second.end():]); \
	  start = second.start(); end = second.end(); \
	  move = lambda m: "RECT  %s %g %s %g ;" % (m.group(1), float(m.group(2)) + 1.0, m.group(3), float(m.group(4)) + 1.0); \
	  pin, count = re.subn(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", move, text[start:end]); \
	  assert count == 1, "no dac_data[5] shape"; \
	  open(sys.argv[3], "w").write(text[:start] + pin + text[end:])' \
		$(HANDOFF_DIR)/albacore_duc.lef $(LEF_COMPARE_DIR)/negative/swapped.lef $(LEF_COMPARE_DIR)/negative/moved.lef
	sed -e 's/^dac_data\[4\] /dac_data[x] /' -e 's/^dac_data\[5\] /dac_data[4] /' -e 's/^dac_data\[x\] /dac_data[5] /' \
		$(HANDOFF_DIR)/albacore_duc_pins.txt > $(LEF_COMPARE_DIR)/negative/swapped_pins.txt
	! cmp -s $(HANDOFF_DIR)/albacore_duc_pins.txt $(LEF_COMPARE_DIR)/negative/swapped_pins.txt
	if python3 scripts/compare_lef.py --base $(HANDOFF_DIR)/albacore_duc.lef --fix $(LEF_COMPARE_DIR)/negative/swapped.lef \
		> $(LEF_COMPARE_DIR)/negative/swapped.txt 2>&1; then echo "the compare passed two pins out of order"; exit 1; fi
	grep -E '^FAIL lef: pin [0-9]+ in order is dac_data\[5\] in the fix, dac_data\[4\] in the base$$' $(LEF_COMPARE_DIR)/negative/swapped.txt
	grep -E '^FAIL lef compare: 2 differences$$' $(LEF_COMPARE_DIR)/negative/swapped.txt
	if python3 scripts/compare_lef.py --base $(HANDOFF_DIR)/albacore_duc.lef --fix $(LEF_COMPARE_DIR)/negative/moved.lef \
		> $(LEF_COMPARE_DIR)/negative/moved.txt 2>&1; then echo "the compare passed a moved pin"; exit 1; fi
	grep -E '^FAIL lef: pin dac_data\[5\] is M4 RECT ' $(LEF_COMPARE_DIR)/negative/moved.txt
	grep -E '^FAIL lef compare: 1 differences$$' $(LEF_COMPARE_DIR)/negative/moved.txt
	if python3 scripts/compare_lef.py --base $(HANDOFF_DIR)/albacore_duc.lef --fix $(HANDOFF_DIR)/albacore_duc.lef \
		--base-pins $(HANDOFF_DIR)/albacore_duc_pins.txt --fix-pins $(LEF_COMPARE_DIR)/negative/swapped_pins.txt \
		> $(LEF_COMPARE_DIR)/negative/swapped_pins.txt.log 2>&1; then echo "the compare passed a changed pin order"; exit 1; fi
	grep -E '^FAIL pin order: row notch_vertical [0-9]+ is dac_data\[5\] output notch_vertical ' $(LEF_COMPARE_DIR)/negative/swapped_pins.txt.log
	grep -E '^FAIL lef compare: 2 differences$$' $(LEF_COMPARE_DIR)/negative/swapped_pins.txt.log
