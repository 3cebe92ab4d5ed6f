# HAND-OFF VIEWS
# GDS, LEF abstract of the L, final netlist, SPEF per corner, the three stand-alone mode
# constraints, the pin order, and a Liberty model for each mode at SS, TT and FF. The router
# writes each model in a session of its own, one corner loaded, one thread each, four at a time.
# HANDOFF_RESULTS names the flow results that the views are taken from, so a variant of the
# layout gets its own views in a HANDOFF_DIR of its own.
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_MODES   = func shift capture
HANDOFF_CORNERS = SS TT FF
HANDOFF_PAIRS   = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))
HANDOFF_JOBS    = 4
HANDOFF_BUILD  ?= $(shell git describe --always --dirty 2>/dev/null)
HANDOFF_RUN     = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(PNR_EXE) -no_init -exit

.PHONY: handoff handoff-sdc handoff-check handoff-readback
handoff: $(HANDOFF_RESULTS)/6_final.gds
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/views
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/albacore_duc.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_DIR)/albacore_duc.v

	VIEW_ODB=$(HANDOFF_RESULTS)/6_final.odb VIEW_SPEF=$(HANDOFF_DIR)/views/albacore_duc.spef \
		$(HANDOFF_RUN) -threads $(HANDOFF_JOBS) flow/handoff_parasitics.tcl > $(HANDOFF_DIR)/views/parasitics.log 2>&1 \
		|| { tail -5 $(HANDOFF_DIR)/views/parasitics.log; exit 1; }
	for corner in ss tt ff; do cp $(HANDOFF_DIR)/views/albacore_duc.spef $(HANDOFF_DIR)/albacore_duc_$$corner.spef; done

	VIEW_ODB=$(HANDOFF_RESULTS)/6_final.odb VIEW_LEF=$(HANDOFF_DIR)/views/abstract.lef \
		$(HANDOFF_RUN) -threads 1 flow/handoff_abstract.tcl > $(HANDOFF_DIR)/views/abstract.log 2>&1 \
		|| { tail -5 $(HANDOFF_DIR)/views/abstract.log; exit 1; }
	python3 scripts/lef_outline.py $(HANDOFF_DIR)/views/abstract.lef $(HANDOFF_RESULTS)/6_final.def $(HANDOFF_DIR)/albacore_duc.lef
	python3 scripts/pin_order.py $(HANDOFF_RESULTS)/6_final.def $(HANDOFF_DIR)/albacore_duc_pins.txt

	for mode in $(HANDOFF_MODES); do grep -v '^set_driving_cell' constraints/$$mode.sdc > $(HANDOFF_DIR)/views/$$mode.sdc; done
	printf '%s\n' $(HANDOFF_PAIRS) | xargs -P $(HANDOFF_JOBS) -I PAIR sh -c ' \
	  mode=$${1%.*}; corner=$${1#*.}; lower=$$(echo $$corner | tr A-Z a-z); \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_ODB=$(HANDOFF_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(HANDOFF_DIR)/albacore_duc_$$lower.spef VIEW_SDC=$(HANDOFF_DIR)/views/$$mode.sdc VIEW_DIR=$(HANDOFF_DIR) \
	    $(HANDOFF_RUN) -threads 1 flow/handoff_views.tcl > $(HANDOFF_DIR)/views/$$mode.$$lower.log 2>&1 \
	  || { echo "view $$mode $$corner failed"; tail -5 $(HANDOFF_DIR)/views/$$mode.$$lower.log; exit 1; }' sh PAIR
	mv $(HANDOFF_DIR)/*.arrival $(HANDOFF_DIR)/views/
	$(MAKE) --no-print-directory handoff-sdc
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
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_ODB=$(HANDOFF_RESULTS)/6_final.odb \
	  CHECK_SPEF=$(HANDOFF_DIR)/albacore_duc_$$lower.spef CHECK_SDC=constraints/$$mode.sdc \
	  CHECK_OUT=$(HANDOFF_CHECK_DIR)/$${mode}_$$lower.txt \
	    $(HANDOFF_RUN) -threads 1 scripts/port_timing.tcl > $(HANDOFF_CHECK_DIR)/$$mode.$$lower.log 2>&1 \
	  || { echo "port timing $$mode $$corner failed"; tail -5 $(HANDOFF_CHECK_DIR)/$$mode.$$lower.log; exit 1; }' sh PAIR
	python3 scripts/check_views.py --def $(HANDOFF_RESULTS)/6_final.def --lef $(HANDOFF_DIR)/albacore_duc.lef \
		--views $(HANDOFF_DIR) --flat $(HANDOFF_CHECK_DIR) > $(HANDOFF_CHECK_DIR)/check_views.txt 2>&1; status=$$?; \
		cat $(HANDOFF_CHECK_DIR)/check_views.txt; exit $$status

# STAND-ALONE CONSTRAINTS
# The router and OpenROAD each read each mode's own constraints at each corner, one session each,
# and write the register pins that the budgets count from, every register's clock arrival and the
# clock trees. The writer takes from these, for each port delay, a register that is never optimistic
# at SS, TT and FF in either timer. It reads the layout and the SPEF that make handoff wrote and
# builds nothing. OpenROAD reads the SEQ files as scripts/clock_gate_liberty.py writes them, since
# with the kit's own it leaves gated registers untimed in shift; $(call clock_gate_libs,DIR,CORNERS)
# writes them.
clock_gate_libs = mkdir -p $(1) && \
	for lib in $(foreach corner,$(2),$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_$(corner)_nldm_*.lib)); do \
	  python3 scripts/clock_gate_liberty.py --input $$lib --output $(1)/$$(basename $$lib) || exit 1; done; \
	test $$(ls $(1) | wc -l) -eq $$(( 3 * $(words $(2)) ))

REFERENCE_ROUTER   = REFERENCE_ODB=$(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RUN)
REFERENCE_OPENROAD = REFERENCE_DEF=$(HANDOFF_RESULTS)/6_final.def REFERENCE_SEQ_DIR=$(HANDOFF_DIR)/views/liberty \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(OPENROAD) -no_init -no_splash -exit

handoff-sdc:
	mkdir -p $(HANDOFF_DIR)/views
	$(call clock_gate_libs,$(HANDOFF_DIR)/views/liberty,$(HANDOFF_CORNERS))
	printf '%s\n' $(foreach pair,$(HANDOFF_PAIRS),$(pair).router $(pair).openroad) | xargs -P $(HANDOFF_JOBS) -I PAIR sh -c ' \
	  timer=$${1##*.}; pair=$${1%.*}; mode=$${pair%.*}; corner=$${pair#*.}; lower=$$(echo $$corner | tr A-Z a-z); \
	  test -f $(HANDOFF_DIR)/albacore_duc_$$lower.spef || { echo "no SPEF for $$corner"; exit 1; }; \
	  if [ $$timer = router ]; then run="$(REFERENCE_ROUTER)"; else run="$(REFERENCE_OPENROAD)"; fi; \
	  REFERENCE_CORNER=$$corner REFERENCE_SPEF=$(HANDOFF_DIR)/albacore_duc_$$lower.spef \
	  REFERENCE_SDC=constraints/$$mode.sdc REFERENCE_OUT=$(HANDOFF_DIR)/views/albacore_duc_$${mode}_$$lower.$$timer.references \
	    env $$run -threads 1 flow/handoff_references.tcl > $(HANDOFF_DIR)/views/$$mode.$$lower.$$timer.references.log 2>&1 \
	  || { echo "references $$mode $$corner $$timer failed"; tail -5 $(HANDOFF_DIR)/views/$$mode.$$lower.$$timer.references.log; exit 1; }' sh PAIR
	for mode in $(HANDOFF_MODES); do \
	  python3 scripts/write_handoff_sdc.py --mode $$mode --sdc constraints/$$mode.sdc --build '$(HANDOFF_BUILD)' \
	    --slow $(HANDOFF_DIR)/views/albacore_duc_$${mode}_ss.router.references $(HANDOFF_DIR)/views/albacore_duc_$${mode}_ss.openroad.references \
	    --typical $(HANDOFF_DIR)/views/albacore_duc_$${mode}_tt.router.references $(HANDOFF_DIR)/views/albacore_duc_$${mode}_tt.openroad.references \
	    --fast $(HANDOFF_DIR)/views/albacore_duc_$${mode}_ff.router.references $(HANDOFF_DIR)/views/albacore_duc_$${mode}_ff.openroad.references \
	    --output $(HANDOFF_DIR)/albacore_duc_$$mode.sdc || exit 1; \
	done

# STAND-ALONE CONSTRAINTS READ BACK
# Worst setup and hold slack at every port of the final layout, at SS and FF, under each mode's own
# constraints and under its stand-alone file, one session each; scripts/check_sdc_readback.py then
# holds the stand-alone file to never optimistic and the project's worst slack to zero or more.
# Every session runs twice, in the router's timer on its database and in OpenROAD, the sign-off's
# timer, on the DEF. $(call readback_sessions,KIND,SDC,DIR,TIMER) runs the sessions of one kind,
# with MODE in SDC standing for the mode, and TIMER the design and the command that read it.
READBACK_DIR      = $(HANDOFF_DIR)/readback
READBACK_CORNERS  = SS FF
READBACK_JOBS     = 6
READBACK_ROUTER   = READBACK_ODB=$(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RUN)
READBACK_OPENROAD = READBACK_DEF=$(HANDOFF_RESULTS)/6_final.def READBACK_SEQ_DIR=$(READBACK_DIR)/liberty PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(OPENROAD) -no_init -no_splash -exit

readback_sessions = mkdir -p $(3) && \
	printf '%s\n' $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(READBACK_CORNERS),$(mode).$(corner))) \
	| xargs -P $(READBACK_JOBS) -I RUN sh -c ' \
	  mode=$${1%.*}; corner=$${1\#*.}; lower=$$(echo $$corner | tr A-Z a-z); sdc=$$(echo $(2) | sed "s/MODE/$$mode/"); \
	  test -f $$sdc || { echo "no constraints $$sdc"; exit 1; }; \
	  test -f $(HANDOFF_DIR)/albacore_duc_$$lower.spef || { echo "no SPEF for $$corner"; exit 1; }; \
	  READBACK_CORNER=$$corner READBACK_SPEF=$(HANDOFF_DIR)/albacore_duc_$$lower.spef \
	  READBACK_SDC=$$sdc READBACK_OUT=$(3)/$${mode}_$$lower.txt \
	    $(4) -threads 1 scripts/sdc_readback.tcl > $(3)/$$mode.$$lower.log 2>&1 \
	  || { echo "$(1) read-back $$mode $$corner failed"; tail -5 $(3)/$$mode.$$lower.log; exit 1; }' sh RUN

handoff-readback:
	rm -rf $(READBACK_DIR) && mkdir -p $(READBACK_DIR)/openroad
	$(call clock_gate_libs,$(READBACK_DIR)/liberty,$(READBACK_CORNERS))
	$(call readback_sessions,project,constraints/MODE.sdc,$(READBACK_DIR)/project,$(READBACK_ROUTER))
	$(call readback_sessions,stand-alone,$(HANDOFF_DIR)/albacore_duc_MODE.sdc,$(READBACK_DIR)/standalone,$(READBACK_ROUTER))
	$(call readback_sessions,project,constraints/MODE.sdc,$(READBACK_DIR)/openroad/project,$(READBACK_OPENROAD))
	$(call readback_sessions,stand-alone,$(HANDOFF_DIR)/albacore_duc_MODE.sdc,$(READBACK_DIR)/openroad/standalone,$(READBACK_OPENROAD))
	status=0; \
	python3 scripts/check_sdc_readback.py --project $(READBACK_DIR)/project --standalone $(READBACK_DIR)/standalone --floor 0 \
		> $(READBACK_DIR)/check_sdc_readback.txt 2>&1 || status=1; \
	python3 scripts/check_sdc_readback.py --project $(READBACK_DIR)/openroad/project --standalone $(READBACK_DIR)/openroad/standalone --floor 0 \
		> $(READBACK_DIR)/openroad/check_sdc_readback.txt 2>&1 || status=1; \
	echo "router's timer:"; cat $(READBACK_DIR)/check_sdc_readback.txt; \
	echo "OpenROAD:"; cat $(READBACK_DIR)/openroad/check_sdc_readback.txt; exit $$status
