# OWN CHECKS
OPENROAD      ?= openroad
STA           ?= sta
PLATFORM_DIR  ?= /opt/orfs/flow/platforms/asap7
CHECKS_BUILD   = $(BUILD)/checks
CHECKS_FLOW    = $(BUILD)/flow/results/asap7/albacore_duc/base
NETLIST       ?= $(CHECKS_FLOW)/1_2_yosys.v
# OpenROAD cannot read the flow's own databases, so the layout comes as DEF.
DEF           ?= $(CHECKS_FLOW)/3_place.def

# $(call checks_run,TOOL,SCRIPT,INPUT VARIABLE,LOG,NAME) runs one check script and passes on a zero exit and
# its PASS line only, so a crash or a missing report is a failure.
checks_run = mkdir -p $(dir $(4)) \
  && PLATFORM_DIR=$(PLATFORM_DIR) $(3) $(1) -no_init -no_splash -exit $(2) > $(4) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL)|^$(5):|^(tx|obs)_clk:' $(4); \
  test $$status -eq 0 && grep -q '^PASS $(5)$$' $(4)

.PHONY: xcheck xcheck-negative xcheck-netlist xcheck-netlist-negative controller-coverage controller-coverage-negative vt-share vt-share-negative handoff-check-negative handoff-readback-negative readback-floor-negative

# FOUR-STATE RESET CHECK
xcheck: xcheck-sim

xcheck-negative: xcheck-sim-negative

# The same bench on the final netlist of the flow.
xcheck-netlist: xcheck-netlist-sim

xcheck-netlist-negative: xcheck-netlist-sim-negative

# CONTROLLER COVERAGE
# The rules read what the flow has left and build nothing, so a missing netlist or layout fails here.
controller-coverage:
	test -f $(NETLIST) || { echo "no netlist at $(NETLIST)"; exit 1; }
	$(call checks_run,$(STA),scripts/check_controller_coverage.tcl,CHECK_NETLIST=$(NETLIST),$(CHECKS_BUILD)/controller_coverage.log,controller coverage)

# The bad inputs wire the clock pin of the first tx register block flop straight to the tx_clk port, and
# the clock pin of band 0's error buffer write gate to the obs_clk port.
controller-coverage-negative:
	test -f $(NETLIST) || { echo "no netlist at $(NETLIST)"; exit 1; }
	mkdir -p $(CHECKS_BUILD)/negative
	python3 -c 'import re, sys; \
	  text, count = re.subn(r"(\\u_config_tx\.\S+\s+\(\s*(?:\.\w+\([^()]*\),\s*)*?\.CLK\()[^()]*\)", r"\1tx_clk)", open(sys.argv[1]).read(), count=1); \
	  assert count == 1, "no tx register block flop found"; \
	  open(sys.argv[2], "w").write(text)' $(NETLIST) $(CHECKS_BUILD)/negative/raw_clock.v
	if $(call checks_run,$(STA),scripts/check_controller_coverage.tcl,CHECK_NETLIST=$(CHECKS_BUILD)/negative/raw_clock.v,$(CHECKS_BUILD)/negative/controller_coverage.log,controller coverage); then \
	  echo "the controller coverage check passed a flop on the raw clock"; exit 1; fi
	grep -E '^FAIL tx_clk reaches u_config_tx\.' $(CHECKS_BUILD)/negative/controller_coverage.log
	grep -E '^controller coverage: .* 1 offenders$$' $(CHECKS_BUILD)/negative/controller_coverage.log
	python3 -c 'import re, sys; \
	  text, count = re.subn(r"(\\gen_band\[0\]\.u_obs_frontend\.u_error_buffer\.u_write_gate\.u_cell\s+\(\s*(?:\.\w+\([^()]*\),\s*)*?\.CLK\()[^()]*\)", r"\1obs_clk)", open(sys.argv[1]).read(), count=1); \
	  assert count == 1, "no error buffer write gate found"; \
	  open(sys.argv[2], "w").write(text)' $(NETLIST) $(CHECKS_BUILD)/negative/raw_macro_clock.v
	if $(call checks_run,$(STA),scripts/check_controller_coverage.tcl,CHECK_NETLIST=$(CHECKS_BUILD)/negative/raw_macro_clock.v,$(CHECKS_BUILD)/negative/controller_coverage_macro.log,controller coverage); then \
	  echo "the controller coverage check passed a macro write clock on the raw clock"; exit 1; fi
	grep -E '^FAIL obs_clk reaches .*u_error_buffer\.u_macro/wclk' $(CHECKS_BUILD)/negative/controller_coverage_macro.log

# SLVT SHARE
vt-share:
	test -f $(DEF) || { echo "no layout at $(DEF)"; exit 1; }
	$(call checks_run,$(OPENROAD) -threads 4,scripts/check_vt_share.tcl,CHECK_DEF=$(DEF),$(CHECKS_BUILD)/vt_share.log,vt share)

# The bad input swaps every third LVT or RVT standard cell of the layout to its SLVT twin, which puts the share
# above a third whatever it was.
vt-share-negative:
	test -f $(DEF) || { echo "no layout at $(DEF)"; exit 1; }
	mkdir -p $(CHECKS_BUILD)/negative
	python3 -c 'import itertools, re, sys; \
	  text = open(sys.argv[1]).read(); start = text.index("\nCOMPONENTS"); end = text.index("\nEND COMPONENTS"); \
	  order = itertools.count(); \
	  swap = lambda match: match.group(1) + ("SL" if next(order) % 3 == 0 else match.group(2)) + " "; \
	  body = re.sub(r"^(\s*- \S+ (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)(R|L) ", swap, text[start:end], flags=re.M); \
	  assert body != text[start:end], "no cell to swap"; \
	  open(sys.argv[2], "w").write(text[:start] + body + text[end:])' $(DEF) $(CHECKS_BUILD)/negative/slvt.def
	if $(call checks_run,$(OPENROAD) -threads 4,scripts/check_vt_share.tcl,CHECK_DEF=$(CHECKS_BUILD)/negative/slvt.def,$(CHECKS_BUILD)/negative/vt_share.log,vt share); then \
	  echo "the SLVT share check passed a layout above the limit"; exit 1; fi
	grep -E '^FAIL vt share$$' $(CHECKS_BUILD)/negative/vt_share.log

# HAND-OFF VIEWS
# The bad input moves the LEF pin of dac_data[5] 1 um up the notch edge and makes the setup of
# car_tvalid 20 ps longer in the func model at SS; the check must fail on each. It reuses the
# flat timing that make handoff-check wrote.
handoff-check-negative:
	test -s $(HANDOFF_CHECK_DIR)/func_ss.txt || { echo "no flat timing in $(HANDOFF_CHECK_DIR): run make handoff-check"; exit 1; }
	rm -rf $(HANDOFF_CHECK_DIR)/negative && mkdir -p $(HANDOFF_CHECK_DIR)/negative
	for lib in $(HANDOFF_DIR)/*.lib; do ln -s $(abspath $(HANDOFF_DIR))/$$(basename $$lib) $(HANDOFF_CHECK_DIR)/negative/; done
	python3 -c 'import re, sys; \
	  text = open(sys.argv[1]).read(); \
	  start = text.index("\n  PIN dac_data[5]\n"); end = text.index("\n  END dac_data[5]\n", start); \
	  move = lambda m: "RECT  %s %g %s %g ;" % (m.group(1), float(m.group(2)) + 1.0, m.group(3), float(m.group(4)) + 1.0); \
	  pin, count = re.subn(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", move, text[start:end]); \
	  assert count == 1, "no dac_data[5] shape"; \
	  open(sys.argv[2], "w").write(text[:start] + pin + text[end:])' \
		$(HANDOFF_DIR)/albacore_duc.lef $(HANDOFF_CHECK_DIR)/negative/moved_pin.lef
	rm $(HANDOFF_CHECK_DIR)/negative/albacore_duc_func_ss.lib
	python3 -c 'import re, sys; \
	  text = open(sys.argv[1]).read(); \
	  pin = text.index("pin(\"car_tvalid\")"); arc = text.index("timing_type : setup_rising", pin); \
	  table = text.index("values(\"", arc) + len("values(\""); end = text.index(",", table); \
	  print("bad model: car_tvalid setup", text[table:end], "ps raised by 20 ps"); \
	  open(sys.argv[2], "w").write(text[:table] + "%.2f" % (float(text[table:end]) + 20.0) + text[end:])' \
		$(HANDOFF_DIR)/albacore_duc_func_ss.lib $(HANDOFF_CHECK_DIR)/negative/albacore_duc_func_ss.lib
	if python3 scripts/check_views.py --def $(HANDOFF_RESULTS)/6_final.def --lef $(HANDOFF_CHECK_DIR)/negative/moved_pin.lef \
		--views $(HANDOFF_CHECK_DIR)/negative --flat $(HANDOFF_CHECK_DIR) > $(HANDOFF_CHECK_DIR)/negative/check_views.txt 2>&1; then \
		echo "the view check passed a bad input"; exit 1; fi
	grep -E '^FAIL lef: pin dac_data\[5\] is ' $(HANDOFF_CHECK_DIR)/negative/check_views.txt
	grep -E '^FAIL albacore_duc_func_ss: setup car_tvalid to tx_clk ' $(HANDOFF_CHECK_DIR)/negative/check_views.txt
	grep -E '^FAIL views: 2 faults$$' $(HANDOFF_CHECK_DIR)/negative/check_views.txt

# STAND-ALONE CONSTRAINTS
# The bad input is the stand-alone files of release 1.0, which write the mean clock arrival as one
# number a corner. The read-back check must find them optimistic at the carrier inputs in setup at
# SS and somewhere in hold at FF. It reuses the project's read-backs of make handoff-readback.
handoff-readback-negative: readback-floor-negative
	test -s $(READBACK_DIR)/project/func_ss.txt || { echo "no read-back in $(READBACK_DIR): run make handoff-readback"; exit 1; }
	rm -rf $(READBACK_DIR)/negative
	$(call readback_sessions,1.0,tests/fixtures/handoff_1.0/albacore_duc_MODE.sdc,$(READBACK_DIR)/negative,$(READBACK_ROUTER))
	if python3 scripts/check_sdc_readback.py --project $(READBACK_DIR)/project --standalone $(READBACK_DIR)/negative \
		> $(READBACK_DIR)/negative/check_sdc_readback.txt 2>&1; then \
		echo "the read-back check passed the 1.0 files"; exit 1; fi
	grep -E '^FAIL func SS: setup car_tdata\[0\] ' $(READBACK_DIR)/negative/check_sdc_readback.txt
	grep -m 1 -E '^FAIL [a-z]+ FF: hold ' $(READBACK_DIR)/negative/check_sdc_readback.txt
	grep -E '^FAIL sdc readback: [0-9]+ faults$$' $(READBACK_DIR)/negative/check_sdc_readback.txt

# The read-back files in tests/cases/sdc_readback hold a worst hold below zero under the project's
# constraints and an APB output 5 ps optimistic in the stand-alone file. The check must find both.
# The clock gate copy of the SEQ files must refuse a file that holds no clock gate.
readback-floor-negative:
	if python3 scripts/check_sdc_readback.py --project tests/cases/sdc_readback/project \
		--standalone tests/cases/sdc_readback/standalone --modes func --corners ss --floor 0 \
		> $(BUILD)/readback_floor_negative.txt 2>&1; then \
		echo "the read-back check passed a bad input"; exit 1; fi
	grep -E '^FAIL func SS: worst hold is -1.50 ps under the project.s constraints, below 0.00 ps$$' $(BUILD)/readback_floor_negative.txt
	grep -E '^FAIL func SS: hold apb_slverr is 15.00 ps stand-alone, .* 5.00 ps optimistic$$' $(BUILD)/readback_floor_negative.txt
	grep -E '^FAIL sdc readback: 2 faults$$' $(BUILD)/readback_floor_negative.txt
	if python3 scripts/clock_gate_liberty.py --input $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
		--output $(BUILD)/clock_gate_negative.lib > $(BUILD)/clock_gate_negative.txt 2>&1; then \
		echo "the clock gate copy passed a file without clock gates"; exit 1; fi
	grep -E '^FAIL .*: 0 clock gate cells, arcs changed in none$$' $(BUILD)/clock_gate_negative.txt

