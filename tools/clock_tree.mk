# CLOCK TREE CHECK
# scripts/check_clock_tree.tcl runs in the router's timer, which reads the macros' clock arcs
# from the DEF where the open timer found no path through them. One session a mode and corner.
CLOCK_TREE_DEF  ?= $(FLOW_RESULTS)/6_final.def
CLOCK_TREE_SPEF ?= $(if $(filter %6_final.def,$(CLOCK_TREE_DEF)),$(FLOW_RESULTS)/6_final.spef)
CLOCK_TREE_DIR  ?= $(BUILD)/checks/clock_tree
CLOCK_TREE_RUN   = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(PNR_EXE) -threads 2 -no_init -exit scripts/check_clock_tree.tcl

# Each session holds about 1.3 GB on the final layout. CLOCK_TREE_JOBS runs fewer of them at once
# where other runs share the machine.
CLOCK_TREE_JOBS ?= 6

define clock_tree_sessions
	@mkdir -p $(2) && rm -f $(foreach mode,func shift capture,$(2)/$(mode).*.log)
	@for mode in func shift capture; do for corner in slow fast; do echo $$mode $$corner; done; done | \
	  xargs -n 2 -P $(CLOCK_TREE_JOBS) sh -c 'CHECK_MODE=$$0 CHECK_CORNER=$$1 CHECK_DEF=$(1) CHECK_SPEF=$(3) \
	    $(CLOCK_TREE_RUN) > $(2)/$$0.$$1.log 2>&1' || true
	@status=0; for mode in func shift capture; do for corner in slow fast; do \
	  grep -E '^(tx_clk|obs_clk|pclk|scan_clk)[ /]|^(PASS|FAIL|aim )' $(2)/$$mode.$$corner.log; \
	  grep -q "^PASS clock tree $$mode $$corner$$" $(2)/$$mode.$$corner.log || status=1; \
	done; done; exit $$status
endef

.PHONY: clock-tree clock-tree-negative
clock-tree:
	$(call clock_tree_sessions,$(CLOCK_TREE_DEF),$(CLOCK_TREE_DIR),$(CLOCK_TREE_SPEF))

# The bad input moves one register far from the controller onto the root net of the tx tree, the
# controller's output, so its clock comes a whole tree earlier and skew breaks.
clock-tree-negative:
	@mkdir -p $(CLOCK_TREE_DIR)/negative
	python3 -c 'import re, sys; \
	  text = open(sys.argv[1]).read(); start = text.index("\nNETS "); end = text.index("\nEND NETS"); \
	  nets = re.split(r"(?m)^(?=\s*- )", text[start:end]); \
	  root = next(i for i, net in enumerate(nets) if re.search(r"\( u_clock_control\.u_tx_occ\.u_mux\.u_cell Y \)", net)); \
	  leaf = next(i for i, net in enumerate(nets) if re.match(r"\s*- clknet_leaf_\d+_", net) and "u_carrier_input" in net); \
	  pin = re.search(r"\( u_carrier_input\S+ CLK \)", nets[leaf]).group(0); \
	  nets[leaf] = nets[leaf].replace(pin, "", 1); \
	  nets[root] = re.sub(r"^(\s*- \S+)", lambda m: m.group(1) + " " + pin, nets[root], count=1); \
	  print("bad tree:", pin, "on the controller output"); \
	  open(sys.argv[2], "w").write(text[:start] + "".join(nets) + text[end:])' \
		$(CLOCK_TREE_DEF) $(CLOCK_TREE_DIR)/negative/bad.def
	@mkdir -p $(CLOCK_TREE_DIR)/negative/run
	CHECK_MODE=func CHECK_CORNER=slow CHECK_DEF=$(CLOCK_TREE_DIR)/negative/bad.def CHECK_SPEF= \
		$(CLOCK_TREE_RUN) > $(CLOCK_TREE_DIR)/negative/run/func.slow.log 2>&1; \
		if grep -q '^PASS clock tree' $(CLOCK_TREE_DIR)/negative/run/func.slow.log; then \
		echo "the clock tree check passed a bad tree"; exit 1; fi
	grep -E '^FAIL skew tx_clk func slow' $(CLOCK_TREE_DIR)/negative/run/func.slow.log
