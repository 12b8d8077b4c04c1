# Short loss flags on the routed netlist with delays, at each corner of GATESIM_CORNERS

FLAG_SWEEP = $(GATESIM)/sweep

# Shortest flag: the set pin's minimum pulse width of the capture flops (dfstp) at the
# corner's fastest input slew, rounded up
slow_FLAG_MIN_WIDTH ?= 0.35
fast_FLAG_MIN_WIDTH ?= 0.12

# The specification's floor (section Resets): the largest minimum pulse width of a flop's set or
# reset pin in the kit's Liberty at the table's fastest edge, over the netlists' flop types
# (RESET_B of dfrtp_4: 0.680 ns in ss_100C_1v60, 0.212 ns in ff_n40C_1v95). Every flag from the
# floor up must be caught; a narrower one may instead leave both domains untouched.
slow_FLAG_FLOOR ?= 0.680
fast_FLAG_FLOOR ?= 0.212

# +widths=N, +offsets=N or +stopped_offsets=N cut a sweep short, and +step_ns=S sets its step.
FLAG_SWEEP_PLUSARGS ?=

FLAG_SWEEP_MODELS = $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                    tb/sram_macro_model.sv

.PHONY: flag-sweep flag-sweep-fault

# The probes take the netlist's own flop names: every flop of the loss capture, the loss
# synchronizers and the link and pixel reset synchronizers, and the last stages by role.
define flag_probes
	awk ' \
	  $$1 ~ /^sky130_fd_sc_hd__s?df[a-z]*_[0-9]+$$/ && \
	  $$2 ~ /^\\(u_loss_capture_[ab]|u_loss_sync_[ab]|u_reset_sync_(link_[ab]|pix)\.u_sync)\./ { \
	    names[count++] = substr($$2, 2) } \
	  END { \
	    print "// flops of $(1)"; \
	    for (i = 0; i < count; i++) { \
	      pin = "bench.dut.\\" names[i] " ."; \
	      if (names[i] ~ /^u_loss_sync_[ab]\.stage\[1\]/) \
	        print "wire lost_" substr(names[i], 13, 1) " = " pin "Q;"; \
	      if (names[i] ~ /^u_reset_sync_link_[ab]\.u_sync\.stage\[1\]/) { \
	        print "wire link_" substr(names[i], 19, 1) "_reset_n = " pin "Q;"; \
	        print "wire link_" substr(names[i], 19, 1) "_reset_clk = " pin "CLK;" } \
	      if (names[i] ~ /^u_reset_sync_pix\.u_sync\.stage\[1\]/) \
	        print "wire pixel_reset_n = " pin "Q;" } \
	    print "localparam int PROBES = " count ";"; \
	    print "wire [PROBES-1:0] probes;"; \
	    print "string probe_names [PROBES];"; \
	    for (i = 0; i < count; i++) \
	      print "assign probes[" i "] = bench.dut.\\" names[i] " .Q;"; \
	    print "initial begin"; \
	    for (i = 0; i < count; i++) \
	      print "  probe_names[" i "] = \"" names[i] "/Q\";"; \
	    print "end" }' $(1) > $(2)
	test "$$(grep -c '^wire \(lost_[ab]\|link_[ab]_reset_n\|link_[ab]_reset_clk\|pixel_reset_n\) ' $(2))" -eq 7
endef

# The link settings' flops: the held copy on the config side (request, held_data, held_event),
# checked at its Q pins, the flops that take it at a link's first load after a reset (loaded,
# acknowledge, event_seen, destination_data), at their clock and reset pins, and the reset pin of
# the first stage of the config side's copy of the link reset (u_destination_reset_sync).
define settings_probes
	awk ' \
	  BEGIN { held_count = 0; load_count = 0 } \
	  $$1 ~ /^sky130_fd_sc_hd__s?df[a-z]*_[0-9]+$$/ && \
	  $$2 ~ /^\\u_register_file\.u_link_[ab]_settings\.(request|held_data|held_event|loaded|acknowledge|event_seen|destination_data|u_destination_reset_sync\.stage\[0\])(\[[0-9]+\])?\$$/ { \
	    name = substr($$2, 2); match(name, /u_link_[ab]_/); link = substr(name, RSTART + 7, 1); \
	    role = name; sub(/^u_register_file\.u_link_[ab]_settings\./, "", role); sub(/(\[[0-9]+\])?\$$.*$$/, "", role); \
	    roles[link " " role]++; \
	    if (role ~ /^u_destination_reset_sync/) { \
	      if ($$1 !~ /^sky130_fd_sc_hd__s?dfr/) { print "no reset pin known for " $$1 " " name > "/dev/stderr"; failed = 1 } \
	      guard[link] = name } \
	    else if (role ~ /^(request|held_data|held_event)$$/) { \
	      held[held_count] = name; held_link[held_count++] = link } \
	    else { \
	      cell = $$1; sub(/^sky130_fd_sc_hd__/, "", cell); \
	      pin = cell ~ /^s?dfr/ ? "RESET_B" : cell ~ /^s?dfs/ ? "SET_B" : ""; \
	      if (pin == "") { print "no reset pin known for " $$1 " " name > "/dev/stderr"; failed = 1 } \
	      load[load_count] = name; load_link[load_count] = link; load_pin[load_count++] = pin; \
	      if (role == "destination_data") descramble[link] = name } } \
	  END { \
	    split("request held_data held_event loaded acknowledge event_seen destination_data u_destination_reset_sync.stage", needed, " "); \
	    for (side = 1; side <= 2; side++) for (i = 1; i <= 8; i++) { \
	      key = substr("ab", side, 1) " " needed[i]; \
	      if (!(key in roles) || (i > 3 && roles[key] != 1)) { \
	        print "link " key ": " (key in roles ? roles[key] : 0) " flops" > "/dev/stderr"; failed = 1 } } \
	    if (failed) exit 1; \
	    print "// link settings flops of $(1)"; \
	    print "localparam int HELD_FLOPS = " held_count ";"; \
	    print "localparam int LOAD_FLOPS = " load_count ";"; \
	    print "wire [HELD_FLOPS-1:0] held_q;"; \
	    print "wire [LOAD_FLOPS-1:0] load_clk;"; \
	    print "wire [LOAD_FLOPS-1:0] load_reset_n;"; \
	    print "int held_links [HELD_FLOPS];"; \
	    print "int load_links [LOAD_FLOPS];"; \
	    print "string held_names [HELD_FLOPS];"; \
	    print "wire descramble_a = bench.dut.\\" descramble["a"] " .Q;"; \
	    print "wire descramble_b = bench.dut.\\" descramble["b"] " .Q;"; \
	    print "wire guard_clear_a = bench.dut.\\" guard["a"] " .RESET_B;"; \
	    print "wire guard_clear_b = bench.dut.\\" guard["b"] " .RESET_B;"; \
	    for (i = 0; i < held_count; i++) \
	      print "assign held_q[" i "] = bench.dut.\\" held[i] " .Q;"; \
	    for (i = 0; i < load_count; i++) { \
	      print "assign load_clk[" i "] = bench.dut.\\" load[i] " .CLK;"; \
	      print "assign load_reset_n[" i "] = bench.dut.\\" load[i] " ." load_pin[i] ";" } \
	    print "initial begin"; \
	    for (i = 0; i < held_count; i++) { \
	      print "  held_links[" i "] = " (held_link[i] == "a" ? 0 : 1) ";"; \
	      print "  held_names[" i "] = \"" held[i] "/Q\";" } \
	    for (i = 0; i < load_count; i++) \
	      print "  load_links[" i "] = " (load_link[i] == "a" ? 0 : 1) ";"; \
	    print "end" }' $(1) > $(2)
endef

# The layout's registers and clock gates by clock, for the timing-check judge
define sweep_clocks
	LIB_FILES="$(slow_GATESIM_LIBS)" STAGE_IN=$(GATESIM_ODB) SDC_FILE=constraints/func.sdc \
	  REGISTER_LIST=$(FLAG_SWEEP)/clock_registers.txt CLOCK_GATE_LIST=$(FLAG_SWEEP)/clock_gates.txt \
	  $(LAYOUT) tests/gatesim/clock_registers.tcl > $(FLAG_SWEEP)/clock_registers.log 2>&1 \
	  || { tail -5 $(FLAG_SWEEP)/clock_registers.log; exit 1; }
endef

# Violations from the block reset's release on, judged by tests/gatesim/sweep_violations.py:
# $(call flag_violations,VIOLATIONS,LOG,RELEASE_PS,FLOOR_NS)
define flag_violations
	$(PYTHON) tests/gatesim/sweep_violations.py --violations $(1) --log $(2) --release $(3) --floor $(4) \
	  --clocks $(FLAG_SWEEP)/clock_registers.txt $(FLAG_SWEEP)/clock_gates.txt
endef

# $(call flag_sweep_run,SDF,FOLDER,MIN_WIDTH,FLOOR,NETLIST,PLUSARGS): one corner's sweep, judged on its
# log and timing checks
define flag_sweep_run
	( $(call simulate_timed,flag_sweep_tb,$(1),$(2)/sweep.tchk,+incdir+$(FLAG_SWEEP) $(FLAG_SWEEP_MODELS) \
	    $(5) tests/gatesim/flag_sweep_tb.sv +min_width_ns=$(3) +floor_ns=$(4) $(6)) \
	    > $(2)/sweep.log 2>&1; status=$$?; \
	  echo "netlist $(5), delays $(1), simulator exit status $$status"; \
	  grep -E '^(FLAG SWEEP|UNKNOWN|ERROR)' $(2)/sweep.log; \
	  grep -m 20 ': MISS ' $(2)/sweep.log; \
	  release=$$(sed -n 's/^FLAG SWEEP block reset released at \([0-9]*\) ps$$/\1/p' $(2)/sweep.log); \
	  test -n "$$release" || { echo "no block reset release in $(2)/sweep.log"; status=2; }; \
	  $(call timing_violations,$(2)/sweep.tchk) > $(2)/sweep.violations || status=2; \
	  $(call flag_violations,$(2)/sweep.violations,$(2)/sweep.log,$${release:-0},$(4)) || status=3; \
	  test $$status -eq 0 && grep -q '^FLAG SWEEP PASS' $(2)/sweep.log )
endef

# The corners run side by side, one thread each.
flag-sweep: SIM_THREADS = 1
flag-sweep: gatesim-sdf
	$(call need_files,$(GATESIM_NETLIST) $(foreach corner,$(GATESIM_CORNERS),$($(corner)_GATESIM_SDF)))
	rm -rf $(FLAG_SWEEP) && mkdir -p $(FLAG_SWEEP)
	$(call flag_probes,$(GATESIM_NETLIST),$(FLAG_SWEEP)/flag_probes.svh)
	$(call settings_probes,$(GATESIM_NETLIST),$(FLAG_SWEEP)/settings_probes.svh)
	$(sweep_clocks)
	@status=0; pids=""; \
	for run in $(foreach corner,$(GATESIM_CORNERS),$(corner):$($(corner)_GATESIM_SDF):$($(corner)_FLAG_MIN_WIDTH):$($(corner)_FLAG_FLOOR)); do \
	  corner=$${run%%:*}; sdf=$${run#*:}; sdf=$${sdf%%:*}; floor=$${run##*:}; width=$${run%:*}; width=$${width##*:}; mkdir -p $(FLAG_SWEEP)/$$corner; \
	  ( start=$$(date +%s); \
	    $(call flag_sweep_run,$$sdf,$(FLAG_SWEEP)/$$corner,$$width,$$floor,$(GATESIM_NETLIST),$(FLAG_SWEEP_PLUSARGS)) \
	    > $(FLAG_SWEEP)/$$corner/sweep.report 2>&1; result=$$?; \
	    echo "wall time $$(( $$(date +%s) - start )) s" >> $(FLAG_SWEEP)/$$corner/sweep.report; exit $$result ) & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(GATESIM_CORNERS); do \
	  echo "flag-sweep: $$corner corner"; cat $(FLAG_SWEEP)/$$corner/sweep.report; \
	  grep -q '^FLAG SWEEP PASS' $(FLAG_SWEEP)/$$corner/sweep.log || status=1; \
	done; \
	echo "flag-sweep: $$(test $$status -eq 0 && echo PASS || echo FAIL)"; exit $$status

# The judge must refuse four added lines of the slow corner's report: a setup violation at a link
# A register 20 ns after a flag of link A, beyond the window of the reset's assertion, a pulse
# width violation at a capture flop 1 ns after a flag of link A as wide as the floor, and at link
# A's settings guard a setup violation at each stage 20 ns after that flag, while the link reset
# holds the first stage clear and the second has taken it. Then a short sweep at the slow corner
# runs on a copy of the netlist in which that first stage has lost its clear, so that it samples
# the link reset as a plain synchronizer does. The held copy of link A must then change at first
# loads after short flags, and link B's must not.
FLAG_SWEEP_FAULT = $(FLAG_SWEEP)/fault
FLAG_SWEEP_FAULT_GUARD = /^ *sky130_fd_sc_hd__[a-z0-9_]* \\u_register_file\.u_link_a_settings\.u_destination_reset_sync\.stage\[0\]\$$_DFF_P[NP]0_ /,/;$$/

flag-sweep-fault: SIM_THREADS = 1
flag-sweep-fault:
	$(call need_files,$(FLAG_SWEEP)/slow/sweep.violations $(FLAG_SWEEP)/slow/sweep.log $(FLAG_SWEEP)/clock_registers.txt)
	rm -rf $(FLAG_SWEEP_FAULT) && mkdir -p $(FLAG_SWEEP_FAULT)
	rise=$$(sed -n 's/^flag A [0-9]* at \([0-9.]*\) ns: .*: ok$$/\1/p' $(FLAG_SWEEP)/slow/sweep.log | head -1); \
	  floor=$$(printf '%.3f' $(slow_FLAG_FLOOR)); \
	  wide=$$(sed -n "s/^flag A [0-9]* at \([0-9.]*\) ns: width $$floor ns, .*: ok$$/\1/p" $(FLAG_SWEEP)/slow/sweep.log | head -1); \
	  test -n "$$rise" -a -n "$$wide"; \
	  cp $(FLAG_SWEEP)/slow/sweep.violations $(FLAG_SWEEP_FAULT)/sweep.violations; \
	  echo "flag_sweep_tb.bench.dut.u_link_rx_a.u_stream_unpacker.parse_first[18]\$$_DFF_PP0_ \$$setup $$(awk -v t=$$rise 'BEGIN { printf "%d", t * 1000 + 20000 }')" \
	    >> $(FLAG_SWEEP_FAULT)/sweep.violations; \
	  echo "flag_sweep_tb.bench.dut.u_loss_capture_a.held_rise\$$_DFFE_PP1P_ \$$width $$(awk -v t=$$wide 'BEGIN { printf "%d", t * 1000 + 1000 }')" \
	    >> $(FLAG_SWEEP_FAULT)/sweep.violations; \
	  echo "flag_sweep_tb.bench.dut.u_register_file.u_link_a_settings.u_destination_reset_sync.stage[0]\$$_DFF_PP0_ \$$setup $$(awk -v t=$$rise 'BEGIN { printf "%d", t * 1000 + 20000 }')" \
	    >> $(FLAG_SWEEP_FAULT)/sweep.violations; \
	  echo "flag_sweep_tb.bench.dut.u_register_file.u_link_a_settings.u_destination_reset_sync.stage[1]\$$_DFF_PP0_ \$$setup $$(awk -v t=$$rise 'BEGIN { printf "%d", t * 1000 + 20000 }')" \
	    >> $(FLAG_SWEEP_FAULT)/sweep.violations
	tail -4 $(FLAG_SWEEP_FAULT)/sweep.violations
	release=$$(sed -n 's/^FLAG SWEEP block reset released at \([0-9]*\) ps$$/\1/p' $(FLAG_SWEEP)/slow/sweep.log); test -n "$$release"; \
	  ! $(call flag_violations,$(FLAG_SWEEP_FAULT)/sweep.violations,$(FLAG_SWEEP)/slow/sweep.log,$$release,$(slow_FLAG_FLOOR)) > $(FLAG_SWEEP_FAULT)/judge.txt
	grep '^violation: ' $(FLAG_SWEEP_FAULT)/judge.txt
	grep -q '^violation: .setup at u_link_rx_a.u_stream_unpacker.parse_first\[18\]' $(FLAG_SWEEP_FAULT)/judge.txt
	grep -q '^violation: .width at u_loss_capture_a.held_rise' $(FLAG_SWEEP_FAULT)/judge.txt
	grep -q '^violation: .setup at u_register_file.u_link_a_settings.u_destination_reset_sync.stage\[0\]' $(FLAG_SWEEP_FAULT)/judge.txt
	grep -q '^violation: .setup at u_register_file.u_link_a_settings.u_destination_reset_sync.stage\[1\]' $(FLAG_SWEEP_FAULT)/judge.txt
	grep -q '^timing checks: 4 violations elsewhere' $(FLAG_SWEEP_FAULT)/judge.txt
	mkdir -p $(FLAG_SWEEP_FAULT)/guard
	sed -e '$(FLAG_SWEEP_FAULT_GUARD)s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' $(GATESIM_NETLIST) > $(FLAG_SWEEP_FAULT)/guard_lost.v
	test "$$(diff $(GATESIM_NETLIST) $(FLAG_SWEEP_FAULT)/guard_lost.v | grep -c '^>.*RESET_B(1.b1)')" -eq 1
	! $(call flag_sweep_run,$(slow_GATESIM_SDF),$(FLAG_SWEEP_FAULT)/guard,$(slow_FLAG_MIN_WIDTH),$(slow_FLAG_FLOOR),$(FLAG_SWEEP_FAULT)/guard_lost.v,+offsets=12 +step_ns=1.0 +stopped_offsets=2) \
	  > $(FLAG_SWEEP_FAULT)/guard/sweep.report
	grep '^FLAG SWEEP link [AB] first loads' $(FLAG_SWEEP_FAULT)/guard/sweep.log
	grep -q '^first load of link A .*: MISS held copy changed' $(FLAG_SWEEP_FAULT)/guard/sweep.log
	! grep -q '^first load of link B .*: MISS' $(FLAG_SWEEP_FAULT)/guard/sweep.log
	grep -q '^FLAG SWEEP link B first loads: [0-9]* checked, [0-9]* with .*, 0 held-copy changes' $(FLAG_SWEEP_FAULT)/guard/sweep.log
