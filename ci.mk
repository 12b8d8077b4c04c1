# Checks that run on every landing, in CI order

.PHONY: model-test function ci

# reference model and its generated link cases
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# testbench, coverage and mutants on the tree's RTL, judged by sign-off
function:
	signoff run signoff/dprx.toml --only lock,design,bench,coverage,mutants --out build/signoff_function

# the unpacker's MSA fields, and the same check refusing release 1.1.1's unpacker, which loaded
# them a byte at a time (that unpacker has no sync_lost input; UNPACKER_1_1_1 leaves it unconnected)
UNIT_BUILD = build/unit

define msa_unit
	rm -rf $(UNIT_BUILD)/$(1) && mkdir -p $(UNIT_BUILD)/$(1)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --timescale 1ns/1ps --top stream_unpacker_msa_tb $(3) \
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
	$(call msa_unit,msa_fault,tests/cases/stream_unpacker_1_1_1.sv,-DUNPACKER_1_1_1)
	grep -q '^UNIT FAIL' $(UNIT_BUILD)/msa_fault.log

# Unit benches with the cell models, run on the tree's RTL or on a fault case: the build
# folder, the bench's top, the files, and the lines that the log shows
CELL_MODELS = $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

define cell_unit
	rm -rf $(UNIT_BUILD)/$(1) && mkdir -p $(UNIT_BUILD)/$(1)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --timescale 1ns/1ps --top $(2) -DFUNCTIONAL -DUNIT_DELAY= \
	  -Mdir $(UNIT_BUILD)/$(1) $(CELL_MODELS) $(3) > $(UNIT_BUILD)/$(1)/build.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/$(1)/build.log; exit 1; }
	$(UNIT_BUILD)/$(1)/V$(2) > $(UNIT_BUILD)/$(1).log 2>&1; echo $$? > $(UNIT_BUILD)/$(1).status
	grep -E '^($(4)|ERROR|[0-9]+ more|UNIT)' $(UNIT_BUILD)/$(1).log
endef

# The settings transfer's held copy around the destination's first load, and the same check
# refusing release 2.0's transfer, whose plain synchronizer misses a short destination reset
SETTINGS_UNIT_FILES = rtl/sync_cell.sv rtl/sync_cell_clear.sv rtl/clock_gate.sv

.PHONY: unit-settings-transfer unit-settings-transfer-fault

unit-settings-transfer:
	$(call cell_unit,settings_transfer,settings_transfer_tb,$(SETTINGS_UNIT_FILES) rtl/settings_transfer.sv tb/unit/settings_transfer_tb.sv,resets|source|NOTE (source|held))
	grep -qx 0 $(UNIT_BUILD)/settings_transfer.status
	grep -q '^UNIT PASS' $(UNIT_BUILD)/settings_transfer.log

unit-settings-transfer-fault:
	$(call cell_unit,settings_transfer_fault,settings_transfer_tb,$(SETTINGS_UNIT_FILES) tests/cases/settings_transfer_2_0.sv tb/unit/settings_transfer_tb.sv,resets|source|NOTE (source|held))
	grep -q '^UNIT FAIL: [1-9][0-9]* violations' $(UNIT_BUILD)/settings_transfer_fault.log
	grep -q '^ERROR .*held copy changes' $(UNIT_BUILD)/settings_transfer_fault.log

# Link resets from loss flags at the top level, and the same check refusing release 2.0's top
# level, whose link reset ends with the capture flops
LINK_RESET_UNIT_FILES = tb/sram_macro_model.sv $(filter-out rtl/dprx.sv,$(shell cat rtl/files.f))

.PHONY: unit-link-reset unit-link-reset-fault

unit-link-reset:
	$(call cell_unit,link_reset,link_reset_tb,$(LINK_RESET_UNIT_FILES) rtl/dprx.sv tb/unit/link_reset_tb.sv,link)
	grep -qx 0 $(UNIT_BUILD)/link_reset.status
	grep -q '^UNIT PASS' $(UNIT_BUILD)/link_reset.log

unit-link-reset-fault:
	$(call cell_unit,link_reset_fault,link_reset_tb,$(LINK_RESET_UNIT_FILES) tests/cases/dprx_2_0.sv tb/unit/link_reset_tb.sv,link)
	grep -q '^UNIT FAIL: [1-9][0-9]* violations' $(UNIT_BUILD)/link_reset_fault.log
	grep -q '^ERROR .*reset .* shorter than' $(UNIT_BUILD)/link_reset_fault.log

# The deskew's valid window and lock at kept and new alignments, and the same check refusing
# release 2.3's deskew, whose window opened a word after the marker of a kept alignment one
# symbol short
define deskew_unit
	rm -rf $(UNIT_BUILD)/$(1) && mkdir -p $(UNIT_BUILD)/$(1)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --timescale 1ns/1ps --top lane_deskew_tb \
	  -Mdir $(UNIT_BUILD)/$(1) $(2) tb/unit/lane_deskew_tb.sv > $(UNIT_BUILD)/$(1)/build.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/$(1)/build.log; exit 1; }
	$(UNIT_BUILD)/$(1)/Vlane_deskew_tb > $(UNIT_BUILD)/$(1).log 2>&1; echo $$? > $(UNIT_BUILD)/$(1).status
	grep -E '^(depth|UNIT)' $(UNIT_BUILD)/$(1).log | head -20
endef

.PHONY: unit-deskew unit-deskew-fault

unit-deskew:
	$(call deskew_unit,deskew,rtl/lane_deskew.sv)
	grep -qx 0 $(UNIT_BUILD)/deskew.status
	grep -q '^UNIT PASS' $(UNIT_BUILD)/deskew.log

unit-deskew-fault:
	$(call deskew_unit,deskew_fault,tests/cases/lane_deskew_2_3.sv)
	grep -q '^UNIT FAIL' $(UNIT_BUILD)/deskew_fault.log
	grep -q 'valid again without the aligning BS or SR' $(UNIT_BUILD)/deskew_fault.log

CI_ALL_STEPS = model-test function unit-msa unit-msa-fault unit-deskew unit-deskew-fault \
  unit-settings-transfer unit-settings-transfer-fault unit-link-reset unit-link-reset-fault settings-probes settings-probes-fault fifo-reset-gates fifo-reset-gates-fault \
  $(CI_STEPS)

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
