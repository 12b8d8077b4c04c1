# Tool commands of the flow. The Makefile names only the variables below.

THREADS ?= 8

SYNTHESIS   = gatesyn tools/synth.tcl
UNIT_SYNTHESIS = gatesyn tools/synth_unit.tcl
REFERENCE   = gatesyn ref
LAYOUT      = laypnr -no_splash -threads $(THREADS) -exit
EQUIVALENCE = eqcheck

# options of the layout tool's own, which the layout stages add to OpenROAD's commands
LAYOUT_OPTIONS = tools/layout_options.tcl
export LAYOUT_OPTIONS

# A constraint that matches nothing is only a warning to the tools: it stops the flow here.
define check_constraints_log
	! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)|SDC-002' $(1)
endef

# Equivalence of a netlist with the RTL, in the real folder $(1) (the checker refuses a path
# through a link and inputs in its own folder): reference and netlist go one folder below,
# scan_out off both, scan_en held at 0.
EQUIVALENCE_CLOCKS = link_a_clk, link_b_clk, pix_clk, cfg_clk, scan_clk
define equivalence_check
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(CELL_LIB) $(1)/in/cells.lib
	cp $(SRAM_LIB_COPY) $(1)/in/sram.lib
	cp -r $(BUILD)/stages $(1)/in/stages
	$(PYTHON) scripts/drop_ports.py $(2) $(1)/in/net.v scan_out
	$(REFERENCE) --top dprx --lib $(1)/in/cells.lib --lib $(1)/in/sram.lib --remove-port scan_out \
	  --findings $(1)/in/ref.v.findings -o $(1)/in/ref.v $(abspath $(RTL_FILES)) > $(1)/ref.log 2>&1
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'dprx'" "verilog_design2_top: 'dprx'" \
	  "liberty_files: ['in/cells.lib', 'in/sram.lib']" "mode: replace" "golden_x: free" "coarse_cells: true" \
	  "clock: [$(EQUIVALENCE_CLOCKS)]" "hints: ['in/stages']" "control_rule: off" "constants: {scan_en: 0}" \
	  "threads: $(THREADS)" "budget_wall_s: 1800" "report_json: report.json" "log_file: eqcheck.log" > $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE) --config job.yaml > result.txt 2>&1; status=$$?; tail -5 result.txt; exit $$status
endef
