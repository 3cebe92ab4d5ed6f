# WHOLE SIGN-OFF
# Rebuilds the design to GDS with its route ECO, runs every own check on the final layout and then
# the whole sign-off run. A failing check does not stop the others; the rule fails at the end.
SIGNOFF_OUT   = $(BUILD)/signoff/albacore_duc
SIGNOFF_JOBS ?= 3
OWN_CHECKS    = floorplan-check scan-shift clock-tree occ-test xcheck xcheck-netlist handoff-check handoff-readback
FINAL_DEF     = $(BUILD)/flow/results/asap7/albacore_duc/base/6_final.def
FINAL_NETLIST = $(BUILD)/flow/results/asap7/albacore_duc/base/6_final.v

.PHONY: signoff

signoff: gds handoff
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory vt-share DEF=$(FINAL_DEF) || failed="$$failed vt-share"; \
	$(MAKE) --no-print-directory controller-coverage NETLIST=$(FINAL_NETLIST) || failed="$$failed controller-coverage"; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) || failed="$$failed signoff"; \
	echo "own checks and sign-off failed:$${failed:- none}"; test -z "$$failed"
