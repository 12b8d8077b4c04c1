# Checks beyond sign-off: scan shift, four-state run, idle power, restarts and the FIFO reset on netlists with delays

include tools/simulate.mk

CHECKS      = build/checks
CELL_MODELS = -DFUNCTIONAL -DUNIT_DELAY= $(KIT)/sky130_fd_sc_hd/verilog/primitives.v \
              $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODEL  = $(KIT)/sky130_sram_macros/verilog/$(SRAM).v

SCAN_NETLIST     ?= $(BUILD)/7_placed.v
SCAN_REPORT      ?= $(REPORTS)/scan_chains.txt
FOURSTATE_TESTS  ?= restart_a workload short_loss
POWER_NETLIST    ?= $(BUILD)/7_placed.v
POWER_SPEF       ?=
IDLE_POWER_LIMIT ?= 15

.PHONY: scan-sim scan-sim-fault fourstate fourstate-fault power-reports idle-power idle-power-fault
.PHONY: gatesim-sdf restart-gatesim restart-gatesim-fault

# Inputs are taken as they stand: a missing one fails the check, and none is rebuilt.
define need_files
	@for file in $(1); do test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done
endef

# scan shift through every chain, raw resets toggling
define scan_shift
	( $(call simulate_netlist,scan_shift_tb,+incdir+$(CHECKS)/scan $(CELL_MODELS) $(SRAM_MODEL) $(1) \
	  tests/scan/scan_shift_tb.sv) > $(2) 2>&1; status=$$?; \
	  grep -E '^(scan shift|chain [0-9]|reset toggles|raw reset|SCAN|ERROR)' $(2); exit $$status )
endef

define scan_lengths
	mkdir -p $(CHECKS)/scan
	$(PYTHON) tests/scan/chain_lengths.py $(SCAN_REPORT) $(CHECKS)/scan/scan_chains.svh
endef

scan-sim:
	$(call need_files,$(SCAN_NETLIST) $(SCAN_REPORT))
	$(scan_lengths)
	$(call scan_shift,$(SCAN_NETLIST),$(CHECKS)/scan/scan_sim.log)
	grep -q '^SCAN PASS' $(CHECKS)/scan/scan_sim.log

# The flop of v_count[5] first loses its scan input, then takes the raw rst_n
# as its reset: each time exactly one chain must fail.
SCAN_FAULT_FLOP = /^ *sky130_fd_sc_hd__sdf[a-z]*_[0-9]* \\u_timing_generator\.v_count\[5\]\$$/,/;/

# Then the lock-up latch ahead of link A's falling-edge capture flop becomes a plain buffer, as if
# the chain went from the rising-edge flop ahead of it straight into the falling-edge flop: that
# chain shifts one stage short and must fail.
SCAN_FAULT_LOCKUP = s/sky130_fd_sc_hd__dlxtn_1 (\\u_loss_capture_a\S+_lockup)\s+\(\.D\(([^)]*)\),\s*\.Q\(([^)]*)\),\s*\.GATE_N\([^)]*\)\);/sky130_fd_sc_hd__buf_1 $$1 (.A($$2), .X($$3));/

scan-sim-fault:
	$(call need_files,$(SCAN_NETLIST) $(SCAN_REPORT))
	$(scan_lengths)
	sed -e '$(SCAN_FAULT_FLOP)s/\.SCD([^)]*)/.SCD()/' $(SCAN_NETLIST) > $(CHECKS)/scan/cut_link.v
	test "$$(diff $(SCAN_NETLIST) $(CHECKS)/scan/cut_link.v | grep -c '^>.*SCD()')" -eq 1
	! $(call scan_shift,$(CHECKS)/scan/cut_link.v,$(CHECKS)/scan/cut_link.log)
	grep -q 'SCAN FAIL: 1 of 8 chains' $(CHECKS)/scan/cut_link.log
	sed -e '$(SCAN_FAULT_FLOP)s/\.RESET_B([^)]*)/.RESET_B(rst_n)/' $(SCAN_NETLIST) > $(CHECKS)/scan/raw_reset.v
	test "$$(diff $(SCAN_NETLIST) $(CHECKS)/scan/raw_reset.v | grep -c '^>.*RESET_B(rst_n)')" -eq 1
	! $(call scan_shift,$(CHECKS)/scan/raw_reset.v,$(CHECKS)/scan/raw_reset.log)
	grep -q 'SCAN FAIL: 1 of 8 chains' $(CHECKS)/scan/raw_reset.log
	perl -0pe '$(SCAN_FAULT_LOCKUP)' $(SCAN_NETLIST) > $(CHECKS)/scan/no_lockup.v
	test "$$(diff $(SCAN_NETLIST) $(CHECKS)/scan/no_lockup.v | grep -c '^>.*buf_1 .*lockup')" -eq 1
	! $(call scan_shift,$(CHECKS)/scan/no_lockup.v,$(CHECKS)/scan/no_lockup.log)
	grep -q 'SCAN FAIL: 1 of 8 chains' $(CHECKS)/scan/no_lockup.log

# bench runs in four states, every pixel-side register checked at each pixel clock and every
# word through the crossing FIFOs checked against those written
FIFO_MONITOR = +incdir+tests/fifo tests/fifo/fifo_monitor.sv

define fourstate_run
	( $(call simulate,fourstate_tb,-f $(1) $(FIFO_MONITOR) tests/fourstate/fourstate_tb.sv +test=$(2)) > $(3) 2>&1; status=$$?; \
	  grep -E '^(ERROR|RESULT|BENCH|FOURSTATE|FIFO)' $(3); \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(3) && ! grep -q '^BENCH FAIL' $(3) && grep -q '^FOURSTATE PASS' $(3) )
endef

fourstate:
	mkdir -p $(CHECKS)/fourstate
	$(PYTHON) tests/fourstate/listed_registers.py
	@status=0; for test in $(FOURSTATE_TESTS); do \
	  echo "fourstate: $$test"; \
	  $(call fourstate_run,tb/dprx_tb.f,$$test,$(CHECKS)/fourstate/$$test.log) || status=1; \
	done; exit $$status

# line buffer copy without the reset of check_write_pending, which the bench alone does not notice
fourstate-fault:
	mkdir -p $(CHECKS)/fourstate/fault
	sed "/check_write_pending <= 1'b0;/d" rtl/line_buffer.sv > $(CHECKS)/fourstate/fault/line_buffer.sv
	test "$$(diff rtl/line_buffer.sv $(CHECKS)/fourstate/fault/line_buffer.sv | grep -c '^<')" -eq 1
	sed 's@^rtl/line_buffer.sv$$@$(CHECKS)/fourstate/fault/line_buffer.sv@' $(RTL_LIST) > $(CHECKS)/fourstate/fault/files.f
	sed 's@^-f rtl/files.f$$@-f $(CHECKS)/fourstate/fault/files.f@' tb/dprx_tb.f > $(CHECKS)/fourstate/fault/bench.f
	grep -q 'fault/line_buffer.sv' $(CHECKS)/fourstate/fault/files.f
	grep -q 'fault/files.f' $(CHECKS)/fourstate/fault/bench.f
	! $(call fourstate_run,$(CHECKS)/fourstate/fault/bench.f,restart_a,$(CHECKS)/fourstate/fault/restart_a.log)
	grep -q 'u_line_buffer_a.check_write_pending is unknown' $(CHECKS)/fourstate/fault/restart_a.log
	@# A status snapshot whose acknowledge synchronizer has lost its reset (sign-off mutant 10),
	@# which no two-state bench run can notice: the check must name that register.
	mkdir -p $(CHECKS)/fourstate/unreset_sync
	sed "/u_acknowledge_sync (/,/);/s/\.rst_n (source_block_rst_n)/.rst_n (1'b1)/" rtl/status_snapshot.sv \
	  > $(CHECKS)/fourstate/unreset_sync/status_snapshot.sv
	test "$$(diff rtl/status_snapshot.sv $(CHECKS)/fourstate/unreset_sync/status_snapshot.sv | grep -c '^<')" -eq 1
	sed 's@^rtl/status_snapshot.sv$$@$(CHECKS)/fourstate/unreset_sync/status_snapshot.sv@' $(RTL_LIST) \
	  > $(CHECKS)/fourstate/unreset_sync/files.f
	sed 's@^-f rtl/files.f$$@-f $(CHECKS)/fourstate/unreset_sync/files.f@' tb/dprx_tb.f > $(CHECKS)/fourstate/unreset_sync/bench.f
	grep -q 'unreset_sync/status_snapshot.sv' $(CHECKS)/fourstate/unreset_sync/files.f
	grep -q 'unreset_sync/files.f' $(CHECKS)/fourstate/unreset_sync/bench.f
	! $(call fourstate_run,$(CHECKS)/fourstate/unreset_sync/bench.f,registers,$(CHECKS)/fourstate/unreset_sync/registers.log)
	grep -q 'u_register_file.u_pixel_status.u_acknowledge_sync.stage is unknown' $(CHECKS)/fourstate/unreset_sync/registers.log

# Each run goes twice through the netlist: once whole for its window, then up to
# the window's end with the activity recorded from its start.
POWER = $(CHECKS)/power

define power_run
	echo "power: $(1) run on $(POWER_NETLIST)"; \
	$(call simulate_netlist,dprx_tb,-f $(POWER)/bench_netlist.f +test=$(1)) > $(POWER)/$(1).log 2>&1 \
	  || { tail -5 $(POWER)/$(1).log; exit 1; }; \
	start=$$(sed -n 's/^FIGURE $(1)_start_ns \([0-9]*\)$$/\1/p' $(POWER)/$(1).log); \
	end=$$(sed -n 's/^FIGURE $(1)_end_ns \([0-9]*\)$$/\1/p' $(POWER)/$(1).log); \
	test -n "$$start" -a -n "$$end" || { echo "power: no window in $(POWER)/$(1).log"; exit 1; }; \
	echo "power: $(1) activity from $$start to $$end ns"; \
	$(call simulate_netlist,power_tb,-f $(POWER)/bench_netlist.f tests/power/power_tb.sv +test=$(1) \
	  +window_start_ns=$$start +window_end_ns=$$end $(call activity,$(POWER)/$(1).saif,power_tb.bench.dut,$${start})) \
	  > $(POWER)/$(1).activity.log 2>&1 || { tail -5 $(POWER)/$(1).activity.log; exit 1; }; \
	grep -q "^POWER WINDOW $$start $$end ns" $(POWER)/$(1).activity.log \
	  || { echo "power: the $(1) activity run did not reach its window's end"; exit 1; }; \
	mkdir -p $(POWER)/$(1); \
	POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER)/$(1).saif \
	  POWER_SCOPE=power_tb/bench/dut POWER_REPORTS=$(POWER)/$(1) CELL_LIB=$(CELL_LIB) SRAM_LIB=$(SRAM_LIB) \
	  SDC_FILE=constraints/func.sdc sta -no_splash -exit tests/power/power.tcl > $(POWER)/$(1).power.log 2>&1 \
	  || { tail -5 $(POWER)/$(1).power.log; exit 1; }; \
	test -s $(POWER)/$(1)/sram_power.txt || { tail -5 $(POWER)/$(1).power.log; exit 1; }
endef

# The two runs go side by side on half the threads each.
power-reports: SIM_THREADS = 2
power-reports:
	$(call need_files,$(POWER_NETLIST) $(POWER_SPEF) $(CELL_LIB) $(SRAM_LIB) tb/dprx_tb.f)
	rm -rf $(POWER) && mkdir -p $(POWER)
	sed 's@^-f rtl/files.f$$@$(POWER_NETLIST)@' tb/dprx_tb.f > $(POWER)/bench_netlist.f
	grep -qx '$(POWER_NETLIST)' $(POWER)/bench_netlist.f
	@( $(call power_run,workload) ) > $(POWER)/workload.steps 2>&1 & workload=$$!; \
	( $(call power_run,idle) ) > $(POWER)/idle.steps 2>&1 & idle=$$!; \
	wait $$workload; workload_status=$$?; wait $$idle; idle_status=$$?; \
	cat $(POWER)/workload.steps $(POWER)/idle.steps; test $$workload_status -eq 0 -a $$idle_status -eq 0

define idle_power
	$(PYTHON) tests/power/idle_power.py --workload $(POWER)/workload --workload-log $(POWER)/workload.log \
	  --idle $(POWER)/idle --idle-log $(POWER)/idle.log --limit-pct $(1)
endef

idle-power: power-reports
	$(call idle_power,$(IDLE_POWER_LIMIT)) > $(POWER)/idle_power.txt; status=$$?; cat $(POWER)/idle_power.txt; exit $$status

# the same reports against a limit of 1%, which must fail
idle-power-fault:
	$(call need_files,$(POWER)/workload/power.txt $(POWER)/idle/power.txt)
	! $(call idle_power,1) > $(POWER)/idle_power_fault.txt
	cat $(POWER)/idle_power_fault.txt
	grep -q '^idle / workload .*, limit 1%' $(POWER)/idle_power_fault.txt
	grep -q '^IDLE POWER FAIL' $(POWER)/idle_power_fault.txt

# Restart runs on the routed netlist with the layout's delays at each corner of GATESIM_CORNERS
GATESIM          = $(CHECKS)/gatesim
GATESIM_TESTS   ?= restart_a restart_b short_loss msa_read
GATESIM_CORNERS ?= slow
GATESIM_NETLIST ?= $(BUILD)/handoff/dprx.v
GATESIM_ODB     ?= $(BUILD)/final.odb
slow_GATESIM_SPEF ?= $(BUILD)/final_slow.spef
fast_GATESIM_SPEF ?= $(BUILD)/final_fast.spef
slow_GATESIM_SDF  ?= $(BUILD)/final_slow.sdf
fast_GATESIM_SDF  ?= $(BUILD)/final_fast.sdf
slow_GATESIM_LIBS  = $(CELL_LIB) $(SRAM_LIB_COPY)
fast_GATESIM_LIBS  = $(FAST_CELL_LIB) $(SRAM_LIB_COPY)

# An SDF older than its layout or parasitics is written again.
define write_sdf
	test $($(1)_GATESIM_SDF) -nt $(GATESIM_ODB) -a $($(1)_GATESIM_SDF) -nt $($(1)_GATESIM_SPEF) || { \
	  echo "gatesim: writing $($(1)_GATESIM_SDF)"; \
	  SDF_LIB_FILES="$($(1)_GATESIM_LIBS)" STAGE_IN=$(GATESIM_ODB) SDC_FILE=constraints/func.sdc \
	    SPEF_FILE=$($(1)_GATESIM_SPEF) SDF_OUT=$($(1)_GATESIM_SDF) \
	    $(LAYOUT) scripts/write_sdf.tcl > $(GATESIM)/write_sdf_$(1).log 2>&1 \
	    || { tail -5 $(GATESIM)/write_sdf_$(1).log; rm -f $($(1)_GATESIM_SDF); exit 1; }; }

endef

gatesim-sdf:
	$(call need_files,$(GATESIM_ODB) $(foreach corner,$(GATESIM_CORNERS),$($(corner)_GATESIM_SPEF)) $(SRAM_LIB_COPY))
	mkdir -p $(GATESIM)
	$(foreach corner,$(GATESIM_CORNERS),$(call write_sdf,$(corner)))

# The pixel clock's flops come from the layout's clock network; every register of the RTL
# four-state check must stand among them.
define pixel_registers
	mkdir -p $(GATESIM)
	LIB_FILES="$(slow_GATESIM_LIBS)" STAGE_IN=$(GATESIM_ODB) SDC_FILE=constraints/func.sdc \
	  REGISTER_LIST=$(GATESIM)/clock_registers.txt CLOCK_GATE_LIST=$(GATESIM)/clock_gates.txt \
	  $(LAYOUT) tests/gatesim/clock_registers.tcl \
	  > $(GATESIM)/clock_registers.log 2>&1 || { tail -5 $(GATESIM)/clock_registers.log; exit 1; }
	$(PYTHON) tests/gatesim/register_checks.py --registers $(GATESIM)/clock_registers.txt \
	  --rtl-harness tests/fourstate/fourstate_tb.sv --out $(GATESIM)/pixel_registers.svh
	$(PYTHON) tests/gatesim/fifo_probes.py --registers $(GATESIM)/clock_registers.txt --out $(GATESIM)/fifo_probes.svh
endef

# $(call gatesim_run,NETLIST,SDF,FOLDER,TEST,PLUSARGS): one bench run, judged on its log and timing checks
define gatesim_run
	( $(call simulate_timed,gatesim_tb,$(2),$(3)/$(4).tchk,+incdir+$(GATESIM) -f tests/gatesim/gatesim_tb.f \
	    $(1) +test=$(4) $(5)) > $(3)/$(4).log 2>&1; status=$$?; \
	  $(call timing_violations,$(3)/$(4).tchk) > $(3)/$(4).violations || status=2; \
	  $(PYTHON) tests/gatesim/restart_report.py --log $(3)/$(4).log --violations $(3)/$(4).violations \
	    --status $$status --clocks $(GATESIM)/clock_registers.txt $(GATESIM)/clock_gates.txt \
	    > $(3)/$(4).report; result=$$?; cat $(3)/$(4).report; exit $$result )
endef

# The runs of each corner go side by side, one thread each.
restart-gatesim: SIM_THREADS = 1
restart-gatesim: gatesim-sdf
	$(call need_files,$(GATESIM_NETLIST) $(GATESIM_ODB))
	$(pixel_registers)
	@status=0; for corner_sdf in $(foreach corner,$(GATESIM_CORNERS),$(corner):$($(corner)_GATESIM_SDF)); do \
	  corner=$${corner_sdf%%:*}; sdf=$${corner_sdf#*:}; mkdir -p $(GATESIM)/$$corner; pids=""; \
	  for test in $(GATESIM_TESTS); do \
	    ( start=$$(date +%s); $(call gatesim_run,$(GATESIM_NETLIST),$$sdf,$(GATESIM)/$$corner,$$test) \
	      > $(GATESIM)/$$corner/$$test.steps 2>&1; result=$$?; \
	      echo "wall time $$(( $$(date +%s) - start )) s" >> $(GATESIM)/$$corner/$$test.steps; exit $$result ) & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for test in $(GATESIM_TESTS); do echo "restart-gatesim: $$test, $$corner corner"; \
	    cat $(GATESIM)/$$corner/$$test.steps; done; \
	done; exit $$status

# Two bad inputs, each run only until the fault shows: a netlist whose link A reset synchronizer
# has lost the reset of its last stage, so link A's reset is unknown until its clock first runs,
# and a delay file whose hold limit at h_count[0] of the timing generator is 5 ns, longer than
# any path into that flop. The judge then takes the second run's outputs again with link A's flag
# falling 1 us after the reset's release and two data checks at link A's lock-up latch, 0.5 and
# 1.5 pixel clocks after that edge: the first is accepted and the second refused. Last, the same
# log with a rise of link A's flag 1 us after the release and setup checks at the second stage of
# link A's settings guard 5.2 ns and 20 ns after it: the first is accepted and the second refused.
GATESIM_FAULT      = $(GATESIM)/fault
GATESIM_FAULT_FLOP = /^ *sky130_fd_sc_hd__sdf[a-z]*_[0-9]* \\u_reset_sync_link_a\.u_sync\.stage\[1\]\$$_DFF_PP0_ /,/;$$/
GATESIM_FAULT_HOLD = /INSTANCE u_timing_generator\\\.h_count\\\[0\\\]\\\$$_DFF_PP0_)/,/^ )/
GATESIM_FAULT_LATCH = u_loss_capture_a.held_fall$$_DFFE_NP1P__lockup
GATESIM_FAULT_GUARD = u_register_file.u_link_a_settings.u_destination_reset_sync.stage[1]$$_DFF_PP0_

restart-gatesim-fault: SIM_THREADS = 2
restart-gatesim-fault: gatesim-sdf
	$(call need_files,$(GATESIM_NETLIST) $(GATESIM_ODB))
	$(pixel_registers)
	rm -rf $(GATESIM_FAULT) && mkdir -p $(GATESIM_FAULT)
	sed -e '$(GATESIM_FAULT_FLOP)s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' $(GATESIM_NETLIST) > $(GATESIM_FAULT)/reset_lost.v
	test "$$(diff $(GATESIM_NETLIST) $(GATESIM_FAULT)/reset_lost.v | grep -c '^>.*RESET_B(1.b1)')" -eq 1
	! $(call gatesim_run,$(GATESIM_FAULT)/reset_lost.v,$(slow_GATESIM_SDF),$(GATESIM_FAULT),restart_a,+stop_ns=20000)
	grep -q '^unknown: dut.u_link_ok_sync_a.stage' $(GATESIM_FAULT)/restart_a.report
	mkdir -p $(GATESIM_FAULT)/hold
	sed -e '$(GATESIM_FAULT_HOLD)s/(HOLD (\(pos\|neg\)edge D) (posedge CLK) ([^)]*))/(HOLD (\1edge D) (posedge CLK) (5.0::5.0))/' \
	  $(slow_GATESIM_SDF) > $(GATESIM_FAULT)/hold/hold_broken.sdf
	test "$$(diff $(slow_GATESIM_SDF) $(GATESIM_FAULT)/hold/hold_broken.sdf | grep -c '^>.*(5.0::5.0)')" -eq 2
	! $(call gatesim_run,$(GATESIM_NETLIST),$(GATESIM_FAULT)/hold/hold_broken.sdf,$(GATESIM_FAULT)/hold,restart_a,+stop_ns=20000)
	grep -q '^violation: $$hold at u_timing_generator.h_count\[0\]' $(GATESIM_FAULT)/hold/restart_a.report
	grep -qF '\$(GATESIM_FAULT_LATCH) ' $(GATESIM_NETLIST)
	rm -rf $(GATESIM_FAULT)/lockup && mkdir -p $(GATESIM_FAULT)/lockup
	set -e; latch='$(GATESIM_FAULT_LATCH)'; folder=$(GATESIM_FAULT)/lockup; \
	  release=$$(sed -n 's/^GATESIM reset released at \([0-9.]*\) ns$$/\1/p' $(GATESIM_FAULT)/hold/restart_a.log); \
	  test -n "$$release"; fall=$$(awk -v t=$$release 'BEGIN { printf "%.3f", t + 1000 }'); \
	  { cat $(GATESIM_FAULT)/hold/restart_a.log; echo "GATESIM link A lock regained at $$fall ns"; } > $$folder/restart_a.log; \
	  cp $(GATESIM_FAULT)/hold/restart_a.violations $$folder/restart_a.violations; \
	  for offset in 6.494 19.481; do \
	    awk -v name="gatesim_tb.bench.dut.$$latch" -v t=$$fall -v d=$$offset \
	      'BEGIN { printf "%s %s %.0f\n", name, "$$setup", (t + d) * 1000 }'; \
	  done >> $$folder/restart_a.violations; \
	  tail -2 $$folder/restart_a.violations; \
	  if $(PYTHON) tests/gatesim/restart_report.py --log $$folder/restart_a.log --violations $$folder/restart_a.violations \
	    --status 0 --clocks $(GATESIM)/clock_registers.txt $(GATESIM)/clock_gates.txt > $$folder/restart_a.report; then \
	    echo "$@: the judge passed $$folder"; exit 1; fi; \
	  grep 'lock-up\|_lockup' $$folder/restart_a.report; \
	  refused=$$(awk -v t=$$fall 'BEGIN { printf "%.3f", t + 19.481 }'); \
	  grep -qxF "violation: \$$setup at $$latch, 1 times, first at $$refused ns, 19.5 ns after link A regained lock" \
	    $$folder/restart_a.report; \
	  grep -q "^timing checks: 1 violations at the capture flops' lock-up latches within" $$folder/restart_a.report
	rm -rf $(GATESIM_FAULT)/guard && mkdir -p $(GATESIM_FAULT)/guard
	set -e; stage='$(GATESIM_FAULT_GUARD)'; folder=$(GATESIM_FAULT)/guard; \
	  grep -qF "\\$$stage " $(GATESIM_NETLIST); \
	  release=$$(sed -n 's/^GATESIM reset released at \([0-9.]*\) ns$$/\1/p' $(GATESIM_FAULT)/hold/restart_a.log); \
	  test -n "$$release"; rise=$$(awk -v t=$$release 'BEGIN { printf "%.3f", t + 1000 }'); \
	  { cat $(GATESIM_FAULT)/hold/restart_a.log; echo "GATESIM link A lost at $$rise ns"; } > $$folder/restart_a.log; \
	  cp $(GATESIM_FAULT)/hold/restart_a.violations $$folder/restart_a.violations; \
	  for offset in 5.200 20.000; do \
	    awk -v name="gatesim_tb.bench.dut.$$stage" -v t=$$rise -v d=$$offset \
	      'BEGIN { printf "%s %s %.0f\n", name, "$$setup", (t + d) * 1000 }'; \
	  done >> $$folder/restart_a.violations; \
	  tail -2 $$folder/restart_a.violations; \
	  if $(PYTHON) tests/gatesim/restart_report.py --log $$folder/restart_a.log --violations $$folder/restart_a.violations \
	    --status 0 --clocks $(GATESIM)/clock_registers.txt $(GATESIM)/clock_gates.txt > $$folder/restart_a.report; then \
	    echo "$@: the judge passed $$folder"; exit 1; fi; \
	  grep 'settings guard\|destination_reset_sync' $$folder/restart_a.report; \
	  refused=$$(awk -v t=$$rise 'BEGIN { printf "%.3f", t + 20 }'); \
	  grep -qxF "violation: \$$setup at $$stage, 1 times, first at $$refused ns, 20.0 ns after link A was lost" \
	    $$folder/restart_a.report; \
	  grep -q "^timing checks: 1 violations at the second stage of a link settings guard within" $$folder/restart_a.report

# Short loss flags swept on the routed netlist with delays
include tests/gatesim/flag_sweep.mk

# The short-flag writes run with the settings transfers to both links watched inside the design,
# and the same run refusing copies of the RTL with release 2.0's behaviour: the config side's
# synchronizer of each link reset without its clear from that reset, and the link reset ending
# when the capture flops clear
SETTINGS_PROBES = $(CHECKS)/settings

define settings_probes_run
	rm -rf $(SETTINGS_PROBES)/$(1) && mkdir -p $(SETTINGS_PROBES)/$(1)
	verilator --binary --timing -Wno-fatal -j $(THREADS) -f $(2) tests/settings/settings_probes_tb.sv \
	  --top settings_probes_tb -Mdir $(SETTINGS_PROBES)/$(1) > $(SETTINGS_PROBES)/$(1)/build.log 2>&1 \
	  || { tail -20 $(SETTINGS_PROBES)/$(1)/build.log; exit 1; }
	$(SETTINGS_PROBES)/$(1)/Vsettings_probes_tb +test=short_flag_writes > $(SETTINGS_PROBES)/$(1).log 2>&1; \
	  echo $$? > $(SETTINGS_PROBES)/$(1).status
	grep -E '^(ERROR|short_flag_writes|RESULT|BENCH)' $(SETTINGS_PROBES)/$(1).log | head -30
endef

.PHONY: settings-probes settings-probes-fault

settings-probes:
	$(call settings_probes_run,rtl,tb/dprx_tb.f)
	grep -qx 0 $(SETTINGS_PROBES)/rtl.status
	grep -q '^BENCH PASS' $(SETTINGS_PROBES)/rtl.log
	! grep -q '^BENCH FAIL' $(SETTINGS_PROBES)/rtl.log

settings-probes-fault:
	rm -rf $(SETTINGS_PROBES)/release_2_0 && mkdir -p $(SETTINGS_PROBES)/release_2_0
	sed "s/CLEAR_ON_DESTINATION_RESET = 1'b1/CLEAR_ON_DESTINATION_RESET = 1'b0/" rtl/settings_transfer.sv \
	  > $(SETTINGS_PROBES)/release_2_0/settings_transfer.sv
	test "$$(diff rtl/settings_transfer.sv $(SETTINGS_PROBES)/release_2_0/settings_transfer.sv | grep -c '^<')" -eq 1
	sed 's/~(loss_held_\([ab]\) | lost_[ab])/~loss_held_\1/' rtl/dprx.sv > $(SETTINGS_PROBES)/release_2_0/dprx.sv
	test "$$(diff rtl/dprx.sv $(SETTINGS_PROBES)/release_2_0/dprx.sv | grep -c '^>.*rst_n & ~loss_held_[ab])')" -eq 2
	sed -e 's@^rtl/settings_transfer.sv$$@$(SETTINGS_PROBES)/release_2_0/settings_transfer.sv@' \
	  -e 's@^rtl/dprx.sv$$@$(SETTINGS_PROBES)/release_2_0/dprx.sv@' $(RTL_LIST) > $(SETTINGS_PROBES)/release_2_0/files.f
	sed 's@^-f rtl/files.f$$@-f $(SETTINGS_PROBES)/release_2_0/files.f@' tb/dprx_tb.f > $(SETTINGS_PROBES)/release_2_0/bench.f
	test "$$(grep -c 'release_2_0/' $(SETTINGS_PROBES)/release_2_0/files.f)" -eq 2
	grep -q 'release_2_0/files.f' $(SETTINGS_PROBES)/release_2_0/bench.f
	$(call settings_probes_run,fault,$(SETTINGS_PROBES)/release_2_0/bench.f)
	grep -q '^BENCH FAIL' $(SETTINGS_PROBES)/fault.log
	grep -q '^ERROR .* short_flag_writes: MISS link [AB] held copy changed at [0-9.]* ns, first load at [0-9.]* ns$$' \
	  $(SETTINGS_PROBES)/fault.log

# The crossing FIFO alone, synthesized and timed at the fast corner, with its write-side reset
# asserted at every phase of a link clock period while words still wait to be read
FIFO_RESET     ?= $(CHECKS)/fifo_reset
FIFO_RESET_RTL ?= rtl/async_fifo.sv
FIFO_RESET_PLUSARGS ?=
FIFO_RESET_DEFINES ?=

# Reset arrival at write_pointer[0] to [4], in ns. The FIFO's netlist alone feeds every reset pin
# straight from the port, so its pointer bits clear within 25 ps of each other. In the routed
# block they cleared up to 0.22 ns apart, which these delays bring back.
FIFO_RESET_SKEW = 0.25 0.05 0.15 0.20 0.10

FIFO_RESET_MODELS = $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

.PHONY: fifo-reset-gates fifo-reset-gates-fault

define fifo_reset_probes
	awk ' \
	  $$1 ~ /^sky130_fd_sc_hd__s?df[a-z]*_[0-9]+$$/ && $$2 ~ /^\\storage\[[0-9]+\]\[[0-9]+\]\$$/ { \
	    split($$2, field, /[][]/); key = field[2] * 50 + field[4]; \
	    if (key in names) { print "a second flop for " $$2 > "/dev/stderr"; exit 1 } \
	    names[key] = $$2; count++ } \
	  END { \
	    if (count != 800) { print count " storage flops, not 800" > "/dev/stderr"; exit 1 } \
	    print "// storage flops of $(1)"; \
	    print "wire [799:0] stored;"; \
	    for (i = 0; i < 800; i++) print "assign stored[" i "] = bench.dut." names[i] " .Q;" }' $(1) > $(2)
endef

define fifo_reset_skew
	awk -v skew='$(FIFO_RESET_SKEW)' ' \
	  BEGIN { split(skew, arrival, " ") } \
	  /^ *\(INTERCONNECT write_rst_n write_pointer\\\[[0-4]\\\]\\\$$[A-Za-z0-9_]*\/RESET_B \(0\.0000::0\.0000\)\)$$/ { \
	    bit = substr($$0, index($$0, "write_pointer\\[") + 15, 1); \
	    sub(/\(0\.0000::0\.0000\)\)$$/, "(" arrival[bit + 1] "::" arrival[bit + 1] "))"); count++ } \
	  { print } \
	  END { if (count != 5) { print count " write pointer reset pins in $(1), not 5" > "/dev/stderr"; exit 1 } }' $(1) > $(2)
endef

# $(call fifo_reset_run,SDF,NAME): one sweep, judged on its exit status, the delays taken and its verdict
define fifo_reset_run
	( $(call simulate_timed,reset_assert_tb,$(1),$(FIFO_RESET)/$(2).tchk,+incdir+$(FIFO_RESET) $(FIFO_RESET_DEFINES) $(FIFO_RESET_MODELS) \
	    $(FIFO_RESET)/async_fifo.v tests/fifo/reset_assert_tb.sv $(FIFO_RESET_PLUSARGS)) > $(FIFO_RESET)/$(2).log 2>&1; \
	  status=$$?; echo "fifo-reset-gates: $(2) delays, simulator exit status $$status"; \
	  grep -m 5 '^ERROR' $(FIFO_RESET)/$(2).log; \
	  sed -n 's/^ERROR fifo reset: \(entry [0-9]*\) changed .* after \([0-9]*\) words.*/\1 after \2 words/p' \
	    $(FIFO_RESET)/$(2).log | sort -k 4,4n -k 2,2n | uniq -c; \
	  grep '^FIFO RESET' $(FIFO_RESET)/$(2).log; \
	  $(call sdf_applied,$(FIFO_RESET)/$(2).log) || { echo "$(FIFO_RESET)/$(2).log: delays not all applied"; status=2; }; \
	  test $$status -eq 0 && grep -q '^FIFO RESET PASS' $(FIFO_RESET)/$(2).log )
endef

fifo-reset-gates: SIM_THREADS = 2
fifo-reset-gates: THREADS = 4
fifo-reset-gates:
	$(call need_files,$(FIFO_RESET_RTL) $(CELL_LIB) $(FAST_CELL_LIB))
	rm -rf $(FIFO_RESET) && mkdir -p $(FIFO_RESET)
	SYNTH_TOP=async_fifo SYNTH_FILES="rtl/sync_cell.sv $(FIFO_RESET_RTL)" SYNTH_SDC=tests/fifo/async_fifo.sdc \
	  SYNTH_NETLIST=$(FIFO_RESET)/async_fifo.v SYNTH_REPORTS=$(FIFO_RESET) SYNTH_CELL_LIB=$(CELL_LIB) \
	  SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) \
	  $(UNIT_SYNTHESIS) > $(FIFO_RESET)/synth.log 2>&1 || { tail -20 $(FIFO_RESET)/synth.log; exit 1; }
	SDF_LIB_FILES=$(FAST_CELL_LIB) SDF_NETLIST=$(FIFO_RESET)/async_fifo.v SDF_TOP=async_fifo \
	  SDC_FILE=tests/fifo/async_fifo.sdc SDF_OUT=$(FIFO_RESET)/fast.sdf \
	  $(LAYOUT) scripts/write_unit_sdf.tcl > $(FIFO_RESET)/write_sdf.log 2>&1 || { tail -5 $(FIFO_RESET)/write_sdf.log; exit 1; }
	$(call fifo_reset_skew,$(FIFO_RESET)/fast.sdf,$(FIFO_RESET)/fast_skewed.sdf)
	$(call fifo_reset_probes,$(FIFO_RESET)/async_fifo.v,$(FIFO_RESET)/storage_probes.svh)
	@( $(call fifo_reset_run,$(FIFO_RESET)/fast.sdf,fast) ) > $(FIFO_RESET)/fast.report 2>&1 & fast=$$!; \
	( $(call fifo_reset_run,$(FIFO_RESET)/fast_skewed.sdf,fast_skewed) ) > $(FIFO_RESET)/fast_skewed.report 2>&1 & skewed=$$!; \
	wait $$fast; fast_status=$$?; wait $$skewed; skewed_status=$$?; \
	cat $(FIFO_RESET)/fast.report $(FIFO_RESET)/fast_skewed.report; \
	test $$fast_status -eq 0 -a $$skewed_status -eq 0

# The same check on release 2.2's FIFO, whose storage address and write enable come from the
# asynchronously cleared write pointer; it must report a changed entry
fifo-reset-gates-fault:
	! $(MAKE) --no-print-directory fifo-reset-gates FIFO_RESET_RTL=tests/cases/async_fifo_2_2.sv \
	  FIFO_RESET=$(CHECKS)/fifo_reset_fault FIFO_RESET_DEFINES="$(call sim_define,FIFO_2_2)"
	grep -q '^ERROR fifo reset: entry [0-9]* changed at reset phase' $(CHECKS)/fifo_reset_fault/fast_skewed.log
	grep -q '^FIFO RESET FAIL' $(CHECKS)/fifo_reset_fault/fast_skewed.log
