# SPARE CELL ECO TRIAL
# Two spare inverters go in series into one net of a copy of a routed layout, in metal only
# (flow/spare_eco_trial.tcl). SPARE_ECO_BASE is the folder of the layout to copy, which is only
# read. SPARE_ECO_GROUP names a spare group to take in place of the one nearest the APB interface.
# The folders and the expected nets are in mk/spare_eco.mk.
SPARE_ECO_BASE  ?= $(FLOW_RESULTS)
SPARE_ECO_GROUP ?=

# laypnr's detailed_route cures antennas with repeaters or diodes by default; this keeps it to metal.
SPARE_ECO_ROUTE_OPTIONS = -bridge_antennas

.PHONY: spare-eco spare-eco-equiv spare-eco-equiv-negative spare-eco-parasitics spare-eco-timing
spare-eco:
	rm -rf $(SPARE_ECO_RESULTS) $(SPARE_ECO_REPORTS) $(FLOW_BUILD)/logs/asap7/albacore_duc/$(SPARE_ECO_VARIANT)
	mkdir -p $(SPARE_ECO_RESULTS)
	for file in 6_final.odb 6_final.def 6_final.v 6_final.sdc; do \
	  cp $(SPARE_ECO_BASE)/$$file $(SPARE_ECO_RESULTS)/ || exit 1; done
	$(ORFS) run FLOW_VARIANT=$(SPARE_ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/spare_eco_trial.tcl RUN_LOG_NAME_STEM=spare_eco \
		SPARE_ECO_GROUP=$(SPARE_ECO_GROUP) SPARE_ECO_ROUTE_OPTIONS="$(SPARE_ECO_ROUTE_OPTIONS)"
	test -f $(SPARE_ECO_RESULTS)/spare_eco.odb -a -f $(SPARE_ECO_RESULTS)/spare_eco.def -a -f $(SPARE_ECO_RESULTS)/spare_eco.v
	cat $(SPARE_ECO_REPORTS)/spare_eco.txt

# EQUIVALENCE
# The ECO netlist against the netlist that it was made from, register by register with every pin
# equal, so the scan chains are inside the proof. Only exit 0 passes.
SPARE_ECO_EQUIV = $(SPARE_ECO_RESULTS)/equiv

# $(call spare_eco_proof,DIR,NETLIST) proves NETLIST against the base netlist in DIR and leaves
# the checker's exit code in DIR/status.
spare_eco_proof = rm -rf $(1) && mkdir -p $(1)/in \
	&& cp $(SPARE_ECO_RESULTS)/6_final.v $(1)/in/base.v && cp $(2) $(1)/in/eco.v \
	&& printf '%s\n' \
		"input_paths: ['in/base.v', 'in/eco.v']" \
		"verilog_design1_top: albacore_duc" \
		"verilog_design2_top: albacore_duc" \
		"liberty_files: [$(EQUIV_LIBS)]" \
		"registers: paired" \
		"clock: [tx_clk, obs_clk, pclk, scan_clk]" \
		"report_json: equiv.json" \
		"log_file: equiv.log" \
		"threads: $(THREADS)" \
		"budget_wall_s: 1800" \
		> $(1)/job.yaml \
	&& cd $(1) && { $(EQUIV_EXE) --config job.yaml > equiv.out 2>&1; echo $$? > status; tail -3 equiv.out; }

spare-eco-equiv:
	test -f $(SPARE_ECO_RESULTS)/spare_eco.v || { echo "no ECO netlist: run make spare-eco"; exit 1; }
	$(call spare_eco_proof,$(SPARE_ECO_EQUIV),$(SPARE_ECO_RESULTS)/spare_eco.v)
	test "$$(cat $(SPARE_ECO_EQUIV)/status)" = 0

# The bad input takes the load from between the two spares, one inversion short, so the proof must
# end not equivalent (exit 1), not with no answer.
spare-eco-equiv-negative:
	test -f $(SPARE_ECO_RESULTS)/spare_eco.v || { echo "no ECO netlist: run make spare-eco"; exit 1; }
	mkdir -p $(SPARE_ECO_EQUIV)-negative
	python3 -c 'import re, sys; \
	  text, count = re.subn(r"(\n\s*\S+ \S+ \(\.A\()spare_eco_restored\)", r"\1spare_eco_inverted)", open(sys.argv[1]).read()); \
	  assert count == 1, "no load on spare_eco_restored"; \
	  open(sys.argv[2], "w").write(text)' $(SPARE_ECO_RESULTS)/spare_eco.v $(SPARE_ECO_EQUIV)-negative.v
	$(call spare_eco_proof,$(SPARE_ECO_EQUIV)-negative,$(SPARE_ECO_EQUIV)-negative.v)
	test "$$(cat $(SPARE_ECO_EQUIV)-negative/status)" = 1 || { echo "the proof did not find the missing inversion"; exit 1; }

# PARASITICS
# Both layouts are extracted as the hand-off views are, so the two timings differ by the ECO alone.
spare-eco-parasitics:
	test -f $(SPARE_ECO_RESULTS)/spare_eco.odb || { echo "no ECO layout: run make spare-eco"; exit 1; }
	for layout in 6_final spare_eco; do \
	  VIEW_ODB=$(SPARE_ECO_RESULTS)/$$layout.odb VIEW_SPEF=$(SPARE_ECO_RESULTS)/$$layout.spef \
	    $(HANDOFF_RUN) -threads $(THREADS) flow/handoff_parasitics.tcl > $(SPARE_ECO_RESULTS)/$$layout.extract.log 2>&1 \
	    || { tail -5 $(SPARE_ECO_RESULTS)/$$layout.extract.log; exit 1; }; \
	done

# TIMING
# The paths through the fixed net's load in both layouts, for each mode and corner, one session of
# one thread each, then the table of the changes (scripts/spare_eco_table.py).
SPARE_ECO_MODES   = func shift
SPARE_ECO_CORNERS = SS FF
SPARE_ECO_TIMING  = $(SPARE_ECO_RESULTS)/timing

spare-eco-timing:
	rm -rf $(SPARE_ECO_TIMING) && mkdir -p $(SPARE_ECO_TIMING)
	load=$$(sed -n 's/^load //p' $(SPARE_ECO_REPORTS)/spare_eco.txt); test -n "$$load" || { echo "no load in the ECO report"; exit 1; }; \
	printf '%s\n' $(foreach layout,6_final spare_eco,$(foreach mode,$(SPARE_ECO_MODES),$(foreach corner,$(SPARE_ECO_CORNERS),$(layout).$(mode).$(corner)))) \
	| xargs -P 4 -I RUN sh -c ' \
	  layout=$${1%%.*}; rest=$${1#*.}; mode=$${rest%.*}; corner=$${rest#*.}; \
	  test -f $(SPARE_ECO_RESULTS)/$$layout.spef || { echo "no SPEF of $$layout"; exit 1; }; \
	  TIMING_CORNER=$$corner TIMING_ODB=$(SPARE_ECO_RESULTS)/$$layout.odb TIMING_SPEF=$(SPARE_ECO_RESULTS)/$$layout.spef \
	  TIMING_SDC=constraints/$$mode.sdc TIMING_THROUGH='"$$load"' TIMING_OUT=$(SPARE_ECO_TIMING)/$$1.txt \
	    $(HANDOFF_RUN) -threads 1 scripts/spare_eco_timing.tcl > $(SPARE_ECO_TIMING)/$$1.log 2>&1 \
	  || { echo "timing $$1 failed"; tail -5 $(SPARE_ECO_TIMING)/$$1.log; exit 1; }' sh RUN; \
	python3 scripts/spare_eco_table.py --dir $(SPARE_ECO_TIMING) --load "$$load" --modes $(SPARE_ECO_MODES) \
		--corners $(SPARE_ECO_CORNERS) > $(SPARE_ECO_TIMING)/table.txt; status=$$?; cat $(SPARE_ECO_TIMING)/table.txt; exit $$status
