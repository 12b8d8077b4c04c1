# Short loss flags on the routed netlist with delays, at each corner of GATESIM_CORNERS

FLAG_SWEEP = $(GATESIM)/sweep

# Shortest flag: the set pin's minimum pulse width of the capture flops (dfstp) at the
# corner's fastest input slew, rounded up
slow_FLAG_MIN_WIDTH ?= 0.35
fast_FLAG_MIN_WIDTH ?= 0.12

# +widths=N, +offsets=N or +stopped_offsets=N cut a sweep short, and +step_ns=S sets its step.
FLAG_SWEEP_PLUSARGS ?=

FLAG_SWEEP_MODELS = $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                    tb/sram_macro_model.sv

.PHONY: flag-sweep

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

# Violations from the block reset's release on. Accepted are any check at the capture flops,
# whose set pins take the raw flag and whose data pins follow the synchronized loss, setup and
# hold at a synchronizer's first stage (the config side's copies of the link resets among them),
# and recovery, removal and pulse width at the stages of a reset synchronizer, whose reset pins
# take the flag. Setup or hold at a reset synchronizer's second stage means a runt reset and
# fails. The report names no pin, so a pulse width check at those flops is taken as one at
# their set or reset pin: the bench's clocks have no short pulses.
define flag_violations
	awk -v release=$(2) ' \
	  { instance = $$1; sub(/^.*\.dut\./, "", instance) } \
	  $$3 < release { early++; next } \
	  instance ~ /^u_loss_capture_[ab]\./ { accepted[$$2 " at " instance]++; next } \
	  $$2 ~ /^\$$(setup|hold|setuphold)$$/ && \
	    instance ~ /sync[a-z0-9_]*(\[[0-9]+\])?\.(u_sync\.)?stage\[0\]\$$/ { accepted[$$2 " at " instance]++; next } \
	  $$2 ~ /^\$$(recovery|removal|recrem|width)$$/ && \
	    instance ~ /reset_sync[a-z0-9_]*\.(u_sync\.)?stage\[[0-9]+\]\$$/ { accepted[$$2 " at " instance]++; next } \
	  { rejected[$$2 " at " instance]++; faults++ } \
	  END { \
	    printf "timing checks: %d violations before the block reset release, not judged\n", early; \
	    for (key in accepted) print "accepted: " key ", " accepted[key] " times"; \
	    for (key in rejected) if (shown++ < 20) print "violation: " key ", " rejected[key] " times"; \
	    printf "timing checks: %d violations elsewhere, at %d flops and checks\n", faults, shown; \
	    exit (faults != 0) }' $(1)
endef

# $(call flag_sweep_run,SDF,FOLDER,MIN_WIDTH): one corner's sweep, judged on its log and timing checks
define flag_sweep_run
	( $(call simulate_timed,flag_sweep_tb,$(1),$(2)/sweep.tchk,+incdir+$(FLAG_SWEEP) $(FLAG_SWEEP_MODELS) \
	    $(GATESIM_NETLIST) tests/gatesim/flag_sweep_tb.sv +min_width_ns=$(3) $(FLAG_SWEEP_PLUSARGS)) \
	    > $(2)/sweep.log 2>&1; status=$$?; \
	  echo "netlist $(GATESIM_NETLIST), delays $(1), simulator exit status $$status"; \
	  grep -E '^(FLAG SWEEP|UNKNOWN|ERROR)' $(2)/sweep.log; \
	  grep -m 20 ': MISS ' $(2)/sweep.log; \
	  release=$$(sed -n 's/^FLAG SWEEP block reset released at \([0-9]*\) ps$$/\1/p' $(2)/sweep.log); \
	  test -n "$$release" || { echo "no block reset release in $(2)/sweep.log"; status=2; }; \
	  $(call timing_violations,$(2)/sweep.tchk) > $(2)/sweep.violations || status=2; \
	  $(call flag_violations,$(2)/sweep.violations,$${release:-0}) || status=3; \
	  test $$status -eq 0 && grep -q '^FLAG SWEEP PASS' $(2)/sweep.log )
endef

# The corners run side by side, one thread each.
flag-sweep: SIM_THREADS = 1
flag-sweep: gatesim-sdf
	$(call need_files,$(GATESIM_NETLIST) $(foreach corner,$(GATESIM_CORNERS),$($(corner)_GATESIM_SDF)))
	rm -rf $(FLAG_SWEEP) && mkdir -p $(FLAG_SWEEP)
	$(call flag_probes,$(GATESIM_NETLIST),$(FLAG_SWEEP)/flag_probes.svh)
	@status=0; pids=""; \
	for run in $(foreach corner,$(GATESIM_CORNERS),$(corner):$($(corner)_GATESIM_SDF):$($(corner)_FLAG_MIN_WIDTH)); do \
	  corner=$${run%%:*}; sdf=$${run#*:}; sdf=$${sdf%:*}; width=$${run##*:}; mkdir -p $(FLAG_SWEEP)/$$corner; \
	  ( start=$$(date +%s); $(call flag_sweep_run,$$sdf,$(FLAG_SWEEP)/$$corner,$$width) \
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
