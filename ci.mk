# Checks that run on every landing, in CI order

.PHONY: model-test function ci

# reference model and its generated link cases
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# testbench, coverage and mutants on the tree's RTL, judged by sign-off
function:
	signoff run signoff/dprx.toml --only lock,design,bench,coverage,mutants --out build/signoff_function

# the unpacker's MSA fields, and the same check refusing release 1.1.1's unpacker, which loaded
# them a byte at a time
UNIT_BUILD = build/unit

define msa_unit
	rm -rf $(UNIT_BUILD)/$(1) && mkdir -p $(UNIT_BUILD)/$(1)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --timescale 1ns/1ps --top stream_unpacker_msa_tb \
	  -Mdir $(UNIT_BUILD)/$(1) $(2) tb/unit/stream_unpacker_msa_tb.sv > $(UNIT_BUILD)/$(1)/build.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/$(1)/build.log; exit 1; }
	$(UNIT_BUILD)/$(1)/Vstream_unpacker_msa_tb > $(UNIT_BUILD)/$(1).log 2>&1; echo $$? > $(UNIT_BUILD)/$(1).status
	grep -E '^(MSAs|UNIT)' $(UNIT_BUILD)/$(1).log
endef

.PHONY: unit-msa unit-msa-fault

unit-msa:
	$(call msa_unit,msa,rtl/stream_unpacker.sv)
	grep -qx 0 $(UNIT_BUILD)/msa.status
	grep -q '^UNIT PASS' $(UNIT_BUILD)/msa.log

unit-msa-fault:
	$(call msa_unit,msa_fault,tests/cases/stream_unpacker_1_1_1.sv)
	grep -q '^UNIT FAIL' $(UNIT_BUILD)/msa_fault.log

CI_ALL_STEPS = model-test function unit-msa unit-msa-fault $(CI_STEPS)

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
