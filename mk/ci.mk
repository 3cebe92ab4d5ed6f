# CONTINUOUS INTEGRATION
# Each step writes its own folder under $(BUILD)/ci, and the summary counts the steps.
CI_DIR = $(BUILD)/ci
SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/albacore_duc.toml
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
CI_PLACED_DEF = $(BUILD)/flow/results/asap7/albacore_duc/base/3_place.def
CI_FUNCTION_JOBS ?= 11
CI_EARLY_JOBS ?= 9

# The flow through placement, the RTL checks, the model and the controller test start at once.
# The floorplan check, the equivalence proof and the early sign-off run read only the placed
# design, so they start together once placement has passed, and fail unrun if it has not.
# The flow keeps its pinned THREADS, so its result repeats.
#
# The sign-off command holds four cores for each of its three bench builds and starts a build
# only while one of its cores is free. With seven jobs the mutant bench waited six minutes for
# the other two builds, so the RTL checks take eleven, which lets all three build at once and
# leaves a core for each timing audit of the early run. The early run takes one job for each
# of its nine modes and corners, which it times side by side.
CI_PLACED_STEPS = ci-floorplan ci-equiv ci-early
CI_STEPS = ci-model ci-occ ci-function ci-place $(CI_PLACED_STEPS)

.PHONY: ci $(CI_STEPS)

# $(call ci_step,STEP) runs one step with its output in its own log and leaves its status beside it
ci_step = start=$$(date +%s); \
  if $(MAKE) --no-print-directory $(1) > $(CI_DIR)/$(1).log 2>&1; then echo pass > $(CI_DIR)/$(1).status; \
  else echo fail > $(CI_DIR)/$(1).status; fi; \
  echo "== $(1) $$(cat $(CI_DIR)/$(1).status) in $$(( $$(date +%s) - start )) s"

# $(call ci_unrun,STEP,REASON) fails a step that could not start
ci_unrun = echo "not run: $(2)" > $(CI_DIR)/$(1).log; echo fail > $(CI_DIR)/$(1).status; \
  echo "== $(1) fail, not run"

ci:
	@rm -f $(CI_DIR)/*.status; mkdir -p $(CI_DIR)
	@{ $(call ci_step,ci-function); } & \
	{ $(call ci_step,ci-model); $(call ci_step,ci-occ); } & \
	{ $(call ci_step,ci-place); \
	  if grep -qx pass $(CI_DIR)/ci-place.status; then \
	    $(foreach step,$(CI_PLACED_STEPS),{ $(call ci_step,$(step)); } &) wait; \
	  else $(foreach step,$(CI_PLACED_STEPS),$(call ci_unrun,$(step),ci-place failed);) fi; } & \
	wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -qx pass $(CI_DIR)/$$step.status 2>/dev/null; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$$step FAILED"; tail -n 30 $(CI_DIR)/$$step.log 2>/dev/null; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

ci-model: model-test
	$(MODEL_ENV) python3 model/make_vectors.py --beats 2048 --out tests/cases --check
	$(MODEL_ENV) python3 model/make_pair_vectors.py --out tests/cases --check

ci-occ: occ-test

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function -j $(CI_FUNCTION_JOBS)

ci-place: place

ci-floorplan: floorplan-check

ci-equiv: equiv

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(CI_PLACED_DEF) -D final=3_place --out $(CI_DIR)/early -j $(CI_EARLY_JOBS)
