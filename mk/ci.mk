# CONTINUOUS INTEGRATION
# Each step writes its own folder under $(BUILD)/ci, and the summary counts the steps.
CI_DIR = $(BUILD)/ci
SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/albacore_duc.toml
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
CI_PLACED_DEF = $(BUILD)/flow/results/asap7/albacore_duc/base/3_place.def
CI_STEPS = ci-model ci-occ ci-function ci-place ci-floorplan ci-equiv ci-early

.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

ci-model: model-test
	$(MODEL_ENV) python3 model/make_vectors.py --beats 2048 --out tests/cases --check

ci-occ: occ-test

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function -j $(THREADS)

ci-place: place

ci-floorplan: floorplan-check

ci-equiv: equiv

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(CI_PLACED_DEF) -D final=3_place --out $(CI_DIR)/early -j $(THREADS)
