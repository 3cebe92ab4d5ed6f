# WHOLE SIGN-OFF
# Rebuilds the design to GDS with its route ECO, runs every own check on the final layout and then
# the whole sign-off run. Metal fix 1 follows on the same base: its layout, the synthesis of its
# RTL, its hand-off views and checks, and its own sign-off run. The two runs go one after the other,
# never side by side. A failing check does not stop the others; the rule fails at the end.
SIGNOFF_OUT   = $(BUILD)/signoff/albacore_duc
SIGNOFF_JOBS ?= 3
OWN_CHECKS    = floorplan-check scan-shift clock-tree occ-test xcheck xcheck-netlist handoff-check handoff-readback
FINAL_DEF     = $(BUILD)/flow/results/asap7/albacore_duc/base/6_final.def
FINAL_NETLIST = $(BUILD)/flow/results/asap7/albacore_duc/base/6_final.v

METAL_FIX_SIGNOFF_CONFIG = signoff/albacore_duc_metal1.toml
METAL_FIX_SIGNOFF_OUT    = $(BUILD)/signoff/albacore_duc-metal1
METAL_FIX_STEPS          = metal-fix eco-synth metal-fix-handoff
METAL_FIX_OWN_CHECKS     = metal-fix-handoff-check metal-fix-handoff-readback metal-fix-lef-compare metal-fix-checks

.PHONY: signoff

signoff: gds handoff
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory vt-share DEF=$(FINAL_DEF) || failed="$$failed vt-share"; \
	$(MAKE) --no-print-directory controller-coverage NETLIST=$(FINAL_NETLIST) || failed="$$failed controller-coverage"; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) || failed="$$failed signoff"; \
	for step in $(METAL_FIX_STEPS) $(METAL_FIX_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	$(SIGNOFF) run $(METAL_FIX_SIGNOFF_CONFIG) --record --out $(METAL_FIX_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) || failed="$$failed signoff-metal1"; \
	echo "own checks and sign-off failed:$${failed:- none}"; test -z "$$failed"
