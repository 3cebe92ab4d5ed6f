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

# The bad input turns the first basis macro to R0, moves the test enable of the first clock gate
# outside the controllers onto the tie of a controller gate, joins the first lockup latch's input
# and output nets, puts the clock pin of the first spare flop on that latch's clock, and lifts the
# routing layer limit to M9; the check must fail on each.
floorplan-check-negative: place
	@mkdir -p $(FLOW_CHECK_DIR)/negative
	sed -e '0,/fakeram_256x128 + FIXED/s/\(fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) FN/\1 N/' \
		$(FLOW_PLACED_DEF) > $(FLOW_CHECK_DIR)/negative/macro.def
	python3 -c 'import re, sys; \
	  text = open(sys.argv[1]).read(); start = text.index("\nNETS "); end = text.index("\nEND NETS"); \
	  nets = re.split(r"(?m)^(?=\s*- )", text[start:end]); \
	  find = lambda pattern: next(i for i, net in enumerate(nets) if re.search(pattern, net)); \
	  add = lambda i, pins: re.sub(r"^(\s*- \S+)", lambda m: m.group(1) + " " + pins, nets[i], count=1); \
	  gate = find(r"\( (?!u_clock_control\.)\S+gate\.u_cell SE \)"); \
	  pin = re.search(r"\( (?!u_clock_control\.)\S+gate\.u_cell SE \)", nets[gate]).group(0); \
	  nets[gate] = nets[gate].replace(pin, "", 1); \
	  tie = find(r"\( u_clock_control\.u_tx_occ\.u_gate\.u_cell SE \)"); nets[tie] = add(tie, pin); \
	  latch = re.search(r"\( (scan_lockup_\S+) D \)", text[start:end]).group(1); \
	  d = find(r"\( " + re.escape(latch) + r" D \)"); q = find(r"\( " + re.escape(latch) + r" Q \)"); \
	  nets[d] = nets[d].replace("( " + latch + " D )", "", 1); \
	  loads = [p for p in re.findall(r"\( \S+ \S+ \)", nets[q]) if p != "( " + latch + " Q )"]; \
	  nets[d] = add(d, " ".join(loads)); nets[q] = re.match(r"\s*- \S+", nets[q]).group(0) + " ;\n"; \
	  spare = "( " + re.search(r"\( (spare_\S+_dff_\d+) CLK \)", text[start:end]).group(1) + " CLK )"; \
	  tie = find(re.escape(spare)); nets[tie] = nets[tie].replace(spare, "", 1); \
	  clock = find(r"\( " + re.escape(latch) + r" CLK \)"); nets[clock] = add(clock, spare); \
	  print("bad scan:", pin, "on the controller tie,", latch, "bypassed,", spare, "on its clock"); \
	  open(sys.argv[2], "w").write(text[:start] + "".join(nets) + text[end:])' \
		$(FLOW_CHECK_DIR)/negative/macro.def $(FLOW_CHECK_DIR)/negative/bad.def
	sed -e 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER = M9/' flow/config.mk \
		> $(FLOW_CHECK_DIR)/negative/bad_config.mk
	if CHECK_DEF=$(FLOW_CHECK_DIR)/negative/bad.def CHECK_CONFIG=$(FLOW_CHECK_DIR)/negative/bad_config.mk \
		$(CHECK_FLOORPLAN) > $(FLOW_CHECK_DIR)/negative/check.txt 2>&1; then \
		echo "the floorplan check passed a bad input"; exit 1; fi
	grep '^FAIL orientation basis history pair 0' $(FLOW_CHECK_DIR)/negative/check.txt
	grep '^FAIL routing layer setting' $(FLOW_CHECK_DIR)/negative/check.txt
	grep -E '^FAIL scan chain crossings: .* without a lockup latch' $(FLOW_CHECK_DIR)/negative/check.txt
	grep -E '^FAIL clock gate test enable: .* 1 faults' $(FLOW_CHECK_DIR)/negative/check.txt
	grep -E '^FAIL spare cells apart: .* 2 faults .* shares ' $(FLOW_CHECK_DIR)/negative/check.txt
