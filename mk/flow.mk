# FLOORPLAN CHECK
OPENROAD        ?= openroad
PLATFORM_DIR    ?= /opt/orfs/flow/platforms/asap7
FLOW_PLACED_DEF  = $(BUILD)/flow/results/asap7/albacore_duc/base/3_place.def
FLOW_CHECK_DIR   = $(BUILD)/flow/check
CHECK_FLOORPLAN  = PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

.PHONY: floorplan-check floorplan-check-negative

floorplan-check: place
	@mkdir -p $(FLOW_CHECK_DIR)
	CHECK_DEF=$(FLOW_PLACED_DEF) CHECK_CONFIG=flow/config.mk $(CHECK_FLOORPLAN) \
		> $(FLOW_CHECK_DIR)/floorplan_check.txt 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL)|passed, .* failed' $(FLOW_CHECK_DIR)/floorplan_check.txt; exit $$status

# The bad input turns the first basis macro to R0 and lifts the routing layer limit to M9; the
# check must fail on both.
floorplan-check-negative: place
	@mkdir -p $(FLOW_CHECK_DIR)/negative
	sed -e '0,/fakeram_256x128 + FIXED/s/\(fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) FN/\1 N/' \
		$(FLOW_PLACED_DEF) > $(FLOW_CHECK_DIR)/negative/bad.def
	sed -e 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER = M9/' flow/config.mk \
		> $(FLOW_CHECK_DIR)/negative/bad_config.mk
	if CHECK_DEF=$(FLOW_CHECK_DIR)/negative/bad.def CHECK_CONFIG=$(FLOW_CHECK_DIR)/negative/bad_config.mk \
		$(CHECK_FLOORPLAN) > $(FLOW_CHECK_DIR)/negative/check.txt 2>&1; then \
		echo "the floorplan check passed a bad input"; exit 1; fi
	grep '^FAIL orientation basis history pair 0' $(FLOW_CHECK_DIR)/negative/check.txt
	grep '^FAIL routing layer setting' $(FLOW_CHECK_DIR)/negative/check.txt
