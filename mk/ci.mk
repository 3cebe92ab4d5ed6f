# CONTINUOUS INTEGRATION
# Each step writes its own folder under $(BUILD)/ci, and the summary counts the steps.
CI_DIR = $(BUILD)/ci
SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/albacore_duc.toml
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
CI_PLACED_DEF = $(BUILD)/flow/results/asap7/albacore_duc/base/3_place.def
CI_FUNCTION_JOBS ?= 7

# Two groups run side by side: the model, the controller test and the RTL checks on one side, the
# flow through placement and what reads its result on the other. Within a group the steps run in
# turn, since the placed steps all pass through the flow's content stamps. The flow keeps its pinned
# THREADS, so its result repeats; the RTL checks take CI_FUNCTION_JOBS of the other cores.
CI_FUNCTION_STEPS = ci-model ci-occ ci-function
CI_LAYOUT_STEPS   = ci-place
CI_PLACED_STEPS   = ci-floorplan ci-equiv ci-early
CI_STEPS = $(CI_FUNCTION_STEPS) $(CI_LAYOUT_STEPS) $(CI_PLACED_STEPS)

.PHONY: ci $(CI_STEPS)

# $(call ci_step,STEP) runs one step with its output in its own log and leaves its status beside it
ci_step = start=$$(date +%s); \
  if $(MAKE) --no-print-directory $(1) > $(CI_DIR)/$(1).log 2>&1; then echo pass > $(CI_DIR)/$(1).status; \
  else echo fail > $(CI_DIR)/$(1).status; fi; \
  echo "== $(1) $$(cat $(CI_DIR)/$(1).status) in $$(( $$(date +%s) - start )) s"

ci:
	@rm -f $(CI_DIR)/*.status; mkdir -p $(CI_DIR)
	@{ $(foreach step,$(CI_FUNCTION_STEPS),$(call ci_step,$(step));) } & \
	{ $(foreach step,$(CI_LAYOUT_STEPS) $(CI_PLACED_STEPS),$(call ci_step,$(step));) } & \
	wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -qx pass $(CI_DIR)/$$step.status 2>/dev/null; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$$step FAILED"; tail -n 30 $(CI_DIR)/$$step.log 2>/dev/null; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

ci-model: model-test
	$(MODEL_ENV) python3 model/make_vectors.py --beats 2048 --out tests/cases --check

ci-occ: occ-test

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function -j $(CI_FUNCTION_JOBS)

ci-place: place

ci-floorplan: floorplan-check

ci-equiv: equiv

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(CI_PLACED_DEF) -D final=3_place --out $(CI_DIR)/early -j $(THREADS)
