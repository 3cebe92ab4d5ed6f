# TOOL PRESENCE
# The four tools come with the machine; a missing one stops the run before any step.
.PHONY: tools-check

tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "$$tool: $$($$tool --version 2>&1 | head -1)"; \
	done
