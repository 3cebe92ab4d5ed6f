# SPARE CELL ECO TRIAL
# The trial is a flow variant of its own beside the build's. SPARE_ECO_NETS are the nets whose
# connections the fix may change: the register's net, the tie net of the two spares and the two
# new nets.
SPARE_ECO_VARIANT ?= spare_eco
SPARE_ECO_RESULTS  = $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/flow/results/asap7/albacore_duc/$(SPARE_ECO_VARIANT)
SPARE_ECO_REPORTS  = $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/flow/reports/asap7/albacore_duc/$(SPARE_ECO_VARIANT)
SPARE_ECO_NETS    ?= _000038_ spare_apb_tie_0_low spare_eco_inverted spare_eco_restored

.PHONY: spare-eco-trial spare-eco-metal spare-eco-metal-negative
spare-eco-trial:
	$(MAKE) --no-print-directory spare-eco
	$(MAKE) --no-print-directory spare-eco-metal
	$(MAKE) --no-print-directory spare-eco-equiv
	$(MAKE) --no-print-directory spare-eco-parasitics
	$(MAKE) --no-print-directory spare-eco-timing

# METAL ONLY
spare-eco-metal:
	python3 scripts/check_metal_only.py $(SPARE_ECO_RESULTS)/6_final.def $(SPARE_ECO_RESULTS)/spare_eco.def \
		--expect $(SPARE_ECO_NETS)

# The bad input is a hand-written pair of layouts in which one cell has moved and a buffer has been
# added on a net. The check must fail on each fault, and on a file that it cannot read.
spare-eco-metal-negative:
	mkdir -p $(CHECKS_BUILD)/negative
	if python3 scripts/check_metal_only.py tests/cases/metal_only_before.def tests/cases/metal_only_after.def \
		--expect out > $(CHECKS_BUILD)/negative/metal_only.txt 2>&1; then \
		cat $(CHECKS_BUILD)/negative/metal_only.txt; echo "the metal-only check passed a moved and an added cell"; exit 1; fi
	cat $(CHECKS_BUILD)/negative/metal_only.txt
	grep -E '^FAIL component load_0 moved: PLACED \( 4320 1080 \) N to PLACED \( 4536 1080 \) N$$' $(CHECKS_BUILD)/negative/metal_only.txt
	grep -E '^FAIL component eco_buffer added: BUFx2_ASAP7_75t_R ' $(CHECKS_BUILD)/negative/metal_only.txt
	grep -E '^FAIL net eco_buffered \(new\): .*, not expected$$' $(CHECKS_BUILD)/negative/metal_only.txt
	grep -E '^FAIL metal only: 3 faults$$' $(CHECKS_BUILD)/negative/metal_only.txt
	if python3 scripts/check_metal_only.py tests/cases/metal_only_before.def tests/cases/no_such_layout.def \
		> $(CHECKS_BUILD)/negative/metal_only_missing.txt 2>&1; then \
		echo "the metal-only check passed a missing layout"; exit 1; fi
	grep -E '^FAIL metal only: .*no_such_layout.def: No such file or directory$$' $(CHECKS_BUILD)/negative/metal_only_missing.txt
