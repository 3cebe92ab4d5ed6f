# HAND-OFF VIEWS
# GDS, LEF abstract of the L, final netlist, SPEF per corner, the three stand-alone mode
# constraints, the pin order, and a Liberty model for each mode at SS, TT and FF. The router
# writes each model in a session of its own, one corner loaded, one thread each, four at a time.
HANDOFF_DIR     = $(BUILD)/handoff
HANDOFF_MODES   = func shift capture
HANDOFF_CORNERS = SS TT FF
HANDOFF_PAIRS   = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))
HANDOFF_JOBS    = 4
HANDOFF_BUILD  ?= $(shell git describe --always --dirty 2>/dev/null)
HANDOFF_RUN     = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(PNR_EXE) -no_init -exit

.PHONY: handoff handoff-check handoff-readback
handoff: $(FLOW_RESULTS)/6_final.gds
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/views
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF_DIR)/albacore_duc.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF_DIR)/albacore_duc.v

	VIEW_ODB=$(FLOW_RESULTS)/6_final.odb VIEW_SPEF=$(HANDOFF_DIR)/views/albacore_duc.spef \
		$(HANDOFF_RUN) -threads $(HANDOFF_JOBS) flow/handoff_parasitics.tcl > $(HANDOFF_DIR)/views/parasitics.log 2>&1 \
		|| { tail -5 $(HANDOFF_DIR)/views/parasitics.log; exit 1; }
	for corner in ss tt ff; do cp $(HANDOFF_DIR)/views/albacore_duc.spef $(HANDOFF_DIR)/albacore_duc_$$corner.spef; done

	VIEW_ODB=$(FLOW_RESULTS)/6_final.odb VIEW_LEF=$(HANDOFF_DIR)/views/abstract.lef \
		$(HANDOFF_RUN) -threads 1 flow/handoff_abstract.tcl > $(HANDOFF_DIR)/views/abstract.log 2>&1 \
		|| { tail -5 $(HANDOFF_DIR)/views/abstract.log; exit 1; }
	python3 scripts/lef_outline.py $(HANDOFF_DIR)/views/abstract.lef $(FLOW_RESULTS)/6_final.def $(HANDOFF_DIR)/albacore_duc.lef
	python3 scripts/pin_order.py $(FLOW_RESULTS)/6_final.def $(HANDOFF_DIR)/albacore_duc_pins.txt

	for mode in $(HANDOFF_MODES); do grep -v '^set_driving_cell' constraints/$$mode.sdc > $(HANDOFF_DIR)/views/$$mode.sdc; done
	printf '%s\n' $(HANDOFF_PAIRS) | xargs -P $(HANDOFF_JOBS) -I PAIR sh -c ' \
	  mode=$${1%.*}; corner=$${1#*.}; lower=$$(echo $$corner | tr A-Z a-z); \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_ODB=$(FLOW_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(HANDOFF_DIR)/albacore_duc_$$lower.spef VIEW_SDC=$(HANDOFF_DIR)/views/$$mode.sdc VIEW_DIR=$(HANDOFF_DIR) \
	    $(HANDOFF_RUN) -threads 1 flow/handoff_views.tcl > $(HANDOFF_DIR)/views/$$mode.$$lower.log 2>&1 \
	  || { echo "view $$mode $$corner failed"; tail -5 $(HANDOFF_DIR)/views/$$mode.$$lower.log; exit 1; }' sh PAIR
	mv $(HANDOFF_DIR)/*.arrival $(HANDOFF_DIR)/views/

	for mode in $(HANDOFF_MODES); do \
	  python3 scripts/write_handoff_sdc.py --mode $$mode --sdc constraints/$$mode.sdc --build '$(HANDOFF_BUILD)' \
	    --slow $(HANDOFF_DIR)/views/albacore_duc_$${mode}_ss.arrival --typical $(HANDOFF_DIR)/views/albacore_duc_$${mode}_tt.arrival \
	    --fast $(HANDOFF_DIR)/views/albacore_duc_$${mode}_ff.arrival --output $(HANDOFF_DIR)/albacore_duc_$$mode.sdc || exit 1; \
	done
	@status=0; for pair in $(HANDOFF_PAIRS); do \
	  name=albacore_duc_$$(echo $$pair | tr A-Z. a-z_); \
	  test -s $(HANDOFF_DIR)/$$name.lib || { echo "missing view $$name.lib"; status=1; }; \
	done; exit $$status
	ls -l $(HANDOFF_DIR)

# VIEWS AGAINST THE LAYOUT
# The flat port timing of the final layout, one session a mode and corner, then the comparison
# with the LEF and the models (scripts/check_views.py). It reads what make handoff wrote and
# builds nothing, so a missing view fails.
HANDOFF_CHECK_DIR = $(HANDOFF_DIR)/check

handoff-check:
	rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	printf '%s\n' $(HANDOFF_PAIRS) | xargs -P $(HANDOFF_JOBS) -I PAIR sh -c ' \
	  mode=$${1%.*}; corner=$${1#*.}; lower=$$(echo $$corner | tr A-Z a-z); \
	  test -f $(HANDOFF_DIR)/albacore_duc_$$lower.spef || { echo "no SPEF for $$corner"; exit 1; }; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_ODB=$(FLOW_RESULTS)/6_final.odb \
	  CHECK_SPEF=$(HANDOFF_DIR)/albacore_duc_$$lower.spef CHECK_SDC=constraints/$$mode.sdc \
	  CHECK_OUT=$(HANDOFF_CHECK_DIR)/$${mode}_$$lower.txt \
	    $(HANDOFF_RUN) -threads 1 scripts/port_timing.tcl > $(HANDOFF_CHECK_DIR)/$$mode.$$lower.log 2>&1 \
	  || { echo "port timing $$mode $$corner failed"; tail -5 $(HANDOFF_CHECK_DIR)/$$mode.$$lower.log; exit 1; }' sh PAIR
	python3 scripts/check_views.py --def $(FLOW_RESULTS)/6_final.def --lef $(HANDOFF_DIR)/albacore_duc.lef \
		--views $(HANDOFF_DIR) --flat $(HANDOFF_CHECK_DIR) > $(HANDOFF_CHECK_DIR)/check_views.txt 2>&1; status=$$?; \
		cat $(HANDOFF_CHECK_DIR)/check_views.txt; exit $$status

# STAND-ALONE CONSTRAINTS READ BACK
# Worst slacks of the final layout under each mode's own constraints and under its stand-alone
# file, at SS and FF, side by side. A report, not a check: the two files differ by design where
# the stand-alone one writes the mean clock arrival as a number (doc/integration.rst).
READBACK_DIR = $(HANDOFF_DIR)/readback

handoff-readback:
	rm -rf $(READBACK_DIR) && mkdir -p $(READBACK_DIR)
	printf '%s\n' $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,$(mode).$(corner).project $(mode).$(corner).handoff)) \
	| xargs -P $(HANDOFF_JOBS) -I RUN sh -c ' \
	  mode=$$(echo $$1 | cut -d. -f1); corner=$$(echo $$1 | cut -d. -f2); kind=$$(echo $$1 | cut -d. -f3); \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  if [ $$kind = project ]; then sdc=constraints/$$mode.sdc; else sdc=$(HANDOFF_DIR)/albacore_duc_$$mode.sdc; fi; \
	  test -f $$sdc || { echo "no constraints $$sdc"; exit 1; }; \
	  READBACK_CORNER=$$corner READBACK_ODB=$(FLOW_RESULTS)/6_final.odb READBACK_SPEF=$(HANDOFF_DIR)/albacore_duc_$$lower.spef \
	  READBACK_SDC=$$sdc READBACK_OUT=$(READBACK_DIR)/$$1.txt \
	    $(HANDOFF_RUN) -threads 1 scripts/sdc_readback.tcl > $(READBACK_DIR)/$$1.log 2>&1 \
	  || { echo "read-back $$1 failed"; tail -5 $(READBACK_DIR)/$$1.log; exit 1; }; \
	  test -s $(READBACK_DIR)/$$1.txt || { echo "read-back $$1 wrote nothing"; exit 1; }' sh RUN
	@for file in $(READBACK_DIR)/*.txt; do name=$$(basename $$file .txt); sed "s/^/$$name /" $$file; done
