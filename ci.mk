# Checks that run on every landing, in CI order

.PHONY: model-test function ci

# reference model and its generated link cases
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# testbench, coverage and mutants on the tree's RTL, judged by sign-off
function:
	signoff run signoff/dprx.toml --only lock,design,bench,coverage,mutants --out build/signoff_function

CI_ALL_STEPS = model-test function $(CI_STEPS)

# Every step runs even after one fails, and the last line counts them.
ci:
	@passed=0; failed=0; failed_steps=""; \
	for step in $(CI_ALL_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failed_steps="$$failed_steps $$step"; echo "=== $$step failed"; fi; \
	done; \
	[ -z "$$failed_steps" ] || echo "failed steps:$$failed_steps"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
