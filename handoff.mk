# Checks of the hand-off views, read as the chip's top level reads them

VIEW_CHECKS      ?= $(BUILD)/view_checks
VIEW_MODES        = func shift
# Bounds in ps. A view may be pessimistic by the first of each pair, and optimistic only by the
# rounding of the two figures compared: the Liberty check's slacks are written to 0.1 ps on both
# sides; sign-off gives five significant digits, 0.5 ps for a slack of 10 ns or more.
LIBERTY_BOUND_PS ?= 15
LIBERTY_OPTIMISTIC_PS ?= 0.1
SDC_TOLERANCE_PS ?= 10
SDC_OPTIMISTIC_PS ?= 0.5

# Sign-off run whose slack check the SDCs must reproduce, on the same layout as the views.
SIGNOFF_OUT ?= build/signoff/dprx

# the kit's Liberty at each corner, and sign-off's name for the corner
SRAM_KIT_LIB     = $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
slow_KIT_LIBS    = $(CELL_LIB) $(SRAM_KIT_LIB)
typical_KIT_LIBS = $(TYPICAL_CELL_LIB) $(SRAM_KIT_LIB)
fast_KIT_LIBS    = $(FAST_CELL_LIB) $(SRAM_KIT_LIB)
corner_name      = $(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(firstword $($(1)_KIT_LIBS))))

# Parasitics for the SDC check: the hand-off SPEF, or with SDC_PARASITICS=signoff sign-off's own
# extraction, which separates what the SDC does from what the SPEF does.
SDC_PARASITICS ?= handoff
ifeq ($(SDC_PARASITICS),signoff)
sdc_spef = $(SIGNOFF_OUT)/parasitics/$(call corner_name,$(1)).spef
else
sdc_spef = $(HANDOFF)/dprx_$(1).spef
endif

.PHONY: layout-check-views check-lef check-liberty check-sdc check-lef-fault check-liberty-fault check-sdc-fault

# the checks of the views of the layout in BUILD
layout-check-views: check-lef check-liberty check-sdc

# Inputs are taken as they stand: a missing one fails the check, and none is rebuilt.
define need_views
	@for file in $(1); do test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done
endef

# LEF: pins, straps and obstructions, and a route to every pin from a small top level
define lef_check
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) VIEW_LEF=$(1) VIEW_NETLIST=$(HANDOFF)/dprx.v VIEW_DEF=$(BUILD)/final.def \
	  CHECK_DIR=$(2) $(LAYOUT) scripts/check_lef.tcl > $(2).log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL|LEF|Error)' $(2).log; test $$status -eq 0 && grep -q '^LEF PASS' $(2).log
endef

check-lef:
	$(call need_views,$(HANDOFF)/dprx.lef $(HANDOFF)/dprx.v $(BUILD)/final.def)
	mkdir -p $(VIEW_CHECKS)
	$(call lef_check,$(HANDOFF)/dprx.lef,$(VIEW_CHECKS)/lef)

# The check must refuse a LEF without the pin of scan_out[3], and one whose link_a_clk pin stands
# 5 um inside the west edge.
LEF_FAULTS = $(VIEW_CHECKS)/lef_fault

check-lef-fault:
	$(call need_views,$(HANDOFF)/dprx.lef $(HANDOFF)/dprx.v $(BUILD)/final.def)
	mkdir -p $(LEF_FAULTS)
	awk '/^  PIN scan_out\[3\]$$/,/^  END scan_out\[3\]$$/ {next} {print}' $(HANDOFF)/dprx.lef > $(LEF_FAULTS)/removed.lef
	test "$$(diff $(HANDOFF)/dprx.lef $(LEF_FAULTS)/removed.lef | grep -c '^< *PIN ')" -eq 1
	! ( $(call lef_check,$(LEF_FAULTS)/removed.lef,$(LEF_FAULTS)/removed) )
	grep -q '^FAIL  LEF pins match .*missing {scan_out\[3\]}' $(LEF_FAULTS)/removed.log
	awk '/^  PIN link_a_clk$$/ {pin = 1} pin && $$1 == "RECT" {$$2 += 5; $$4 += 5; $$0 = "        " $$0} /^  END link_a_clk$$/ {pin = 0} {print}' \
	  $(HANDOFF)/dprx.lef > $(LEF_FAULTS)/moved.lef
	test "$$(diff $(HANDOFF)/dprx.lef $(LEF_FAULTS)/moved.lef | grep -c '^> *RECT')" -eq 1
	! ( $(call lef_check,$(LEF_FAULTS)/moved.lef,$(LEF_FAULTS)/moved) )
	grep -q '^FAIL  every signal pin on the die edge.*link_a_clk' $(LEF_FAULTS)/moved.log
	grep -q '^FAIL  every signal pin routed from its port.*unrouted link_a_clk' $(LEF_FAULTS)/moved.log

# Liberty: the ports timed through each corner's model in a small top level, and on the routed
# block with that corner's parasitics, under the same port constraints in both modes
define liberty_session
	CHECK_SIDE=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) VIEW_LIB=$(4) VIEW_SDC=$(HANDOFF)/dprx_$(2)_$(3).sdc \
	  VIEW_LIBS="$($(3)_KIT_LIBS)" VIEW_NETLIST=$(HANDOFF)/dprx.v VIEW_SPEF=$(HANDOFF)/dprx_$(3).spef \
	  CHECK_OUT=$(5)/$(1)_$(2)_$(3).tsv $(LAYOUT) scripts/check_liberty.tcl > $(5)/$(1)_$(2)_$(3).log 2>&1 \
	  || { echo "$(1) $(2) $(3) did not run:"; tail -5 $(5)/$(1)_$(2)_$(3).log; status=1; };
endef

# $(1) is the folder, $(2) a corner whose view is replaced by the file $(3)
define liberty_check
	status=0; rm -rf $(1) && mkdir -p $(1); \
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(foreach side,block model,\
	  $(call liberty_session,$(side),$(mode),$(corner),$(if $(filter $(corner),$(2)),$(3),$(HANDOFF)/dprx_$(corner).lib),$(1))))) \
	$(PYTHON) scripts/check_liberty.py --netlist $(HANDOFF)/dprx.v --figures $(1) --bound-ps $(LIBERTY_BOUND_PS) --optimistic-ps $(LIBERTY_OPTIMISTIC_PS) \
	  --modes $(VIEW_MODES) --differences $(1)/differences.tsv \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(if $(filter $(corner),$(2)),$(3),$(HANDOFF)/dprx_$(corner).lib) $(firstword $($(corner)_KIT_LIBS))) \
	  > $(1)/check.txt || status=1; cat $(1)/check.txt; exit $$status
endef

LIBERTY_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/dprx_$(corner).lib $(HANDOFF)/dprx_$(corner).spef)
MODE_SDCS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/dprx_$(mode)_$(corner).sdc))

check-liberty:
	$(call need_views,$(LIBERTY_VIEWS) $(HANDOFF)/dprx.v $(MODE_SDCS))
	@$(call liberty_check,$(VIEW_CHECKS)/liberty)

# The check must refuse a fast view whose video_data[0] clock-to-output arcs are 10% slower.
LIBERTY_FAULT = $(VIEW_CHECKS)/liberty_fault

check-liberty-fault:
	$(call need_views,$(LIBERTY_VIEWS) $(HANDOFF)/dprx.v $(MODE_SDCS))
	mkdir -p $(LIBERTY_FAULT)
	awk '/^    pin\("video_data\[0\]"\)/ {pin = 1} pin && /cell_(rise|fall)\(/ {arc = 1} pin && /_transition\(/ {arc = 0} \
	  pin && arc && /^ *(values\(|")/ {rest = $$0; out = ""; \
	    while (match(rest, /[0-9]+\.[0-9]+/)) {out = out substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) * 1.1); rest = substr(rest, RSTART + RLENGTH)} \
	    $$0 = out rest} \
	  pin && /^    }$$/ {pin = 0} {print}' $(HANDOFF)/dprx_fast.lib > $(LIBERTY_FAULT)/slower_arc.lib
	test "$$(diff $(HANDOFF)/dprx_fast.lib $(LIBERTY_FAULT)/slower_arc.lib | grep -c '^>')" -gt 0
	! ( $(call liberty_check,$(LIBERTY_FAULT)/run,fast,$(LIBERTY_FAULT)/slower_arc.lib) )
	grep -q '^FAIL  func at fast: model within .*video_data\[0\] output_setup' $(LIBERTY_FAULT)/run/check.txt
	! grep -q '^FAIL  .* at \(slow\|typical\)' $(LIBERTY_FAULT)/run/check.txt

# SDC: each mode at each corner in a fresh session with the netlist, the kit's Liberty and the
# parasitics alone, no warning while it is read, sign-off's worst slacks, and the half-cycle paths
# (SRAM reads, falling-edge flops) as the project's constraints time them in the same session

# The sessions run in OpenSTA, the timer of sign-off. The layout tool's timer takes a reference
# pin's early arrival for setup and its late arrival for hold, which put output slacks 50 to 300 ps
# below sign-off's on the same files, and it gave a few other slacks up to 3.7 ps above them.
SDC_TIMER ?= sta -no_splash -threads $(THREADS) -exit

# $(5) is set for the project's own constraints
define sdc_session
	CHECK_MODE=$(1) CHECK_CORNER=$(2) VIEW_SDC=$(3) CHECK_PROJECT=$(if $(5),1,0) VIEW_LIBS="$($(2)_KIT_LIBS)" \
	  VIEW_NETLIST=$(HANDOFF)/dprx.v VIEW_SPEF=$(call sdc_spef,$(2)) CHECK_OUT=$(4)/$(1)_$(2).tsv \
	  $(SDC_TIMER) scripts/check_sdc.tcl > $(4)/$(1)_$(2).log 2>&1 || { grep '^FAIL' $(4)/$(1)_$(2).log; tail -3 $(4)/$(1)_$(2).log; status=1; }; \
	if sed -n '/^constraints: reading/,/^constraints: read$$/p' $(4)/$(1)_$(2).log | grep -E -i 'warning|error'; then \
	  echo "FAIL  $(1) at $(2): $(if $(5),the project's constraints were,the SDC was) not read cleanly"; status=1; fi;
endef

# The reference for the half-cycle paths: the project's constraints, which sign-off reads, in the
# folder $(1)
PROJECT_SDCS = $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc) constraints/common.sdc

define sdc_project
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(call sdc_session,$(mode),$(corner),constraints/$(mode).sdc,$(1),project)))
endef

# the SDC of mode $(1) at corner $(2), or the file $(4) where $(1)_$(2) is the scenario $(3)
sdc_of = $(if $(filter $(1)_$(2),$(3)),$(4),$(HANDOFF)/dprx_$(1)_$(2).sdc)

# $(1) is the folder, $(2) a scenario (mode_corner) whose SDC is replaced by the file $(3), and $(4)
# a folder with the project's sessions, which otherwise run into $(1)/project
define sdc_check
	status=0; rm -rf $(1) && mkdir -p $(1); \
	$(if $(4),,mkdir -p $(1)/project; $(call sdc_project,$(1)/project)) \
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(call sdc_session,$(mode),$(corner),$(call sdc_of,$(mode),$(corner),$(2),$(3)),$(1)))) \
	$(PYTHON) scripts/check_sdc_slack.py --report $(SIGNOFF_OUT)/report.json --project $(or $(4),$(1)/project) --tolerance-ps $(SDC_TOLERANCE_PS) \
	  --optimistic-ps $(SDC_OPTIMISTIC_PS) --modes $(VIEW_MODES) \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(call corner_name,$(corner))) $(1)/*.tsv \
	  > $(1)/check.txt || status=1; cat $(1)/check.txt; exit $$status
endef

SDC_VIEWS = $(HANDOFF)/dprx.v $(MODE_SDCS) $(SIGNOFF_OUT)/report.json $(foreach corner,$(VIEW_CORNERS),$(call sdc_spef,$(corner))) \
            $(PROJECT_SDCS)

check-sdc:
	$(call need_views,$(SDC_VIEWS))
	@$(call sdc_check,$(VIEW_CHECKS)/sdc_$(SDC_PARASITICS))

# The check must refuse a shift SDC at slow whose scan_clk period is 20 ns, a functional one that
# still takes its port budgets from sign-off's SDC procedures, one that names registers the
# netlist does not have, a shift SDC at fast whose scan_out hold budgets are 5 ps looser, which is
# inside the tolerance but above sign-off, and a functional one at slow without the duty-cycle
# allowance, whose worst slacks are those of full-cycle paths and do not change.
SDC_FAULTS = $(VIEW_CHECKS)/sdc_fault
SDC_FAULT_PROJECT = $(SDC_FAULTS)/project

check-sdc-fault:
	$(call need_views,$(SDC_VIEWS))
	mkdir -p $(SDC_FAULTS)
	@status=0; rm -rf $(SDC_FAULT_PROJECT) && mkdir -p $(SDC_FAULT_PROJECT); $(call sdc_project,$(SDC_FAULT_PROJECT)) exit $$status
	sed -e 's/^\(create_clock -name scan_clk -period \)40\.0*/\120.0000/' $(HANDOFF)/dprx_shift_slow.sdc > $(SDC_FAULTS)/fast_scan_clk.sdc
	test "$$(diff $(HANDOFF)/dprx_shift_slow.sdc $(SDC_FAULTS)/fast_scan_clk.sdc | grep -c '^> create_clock -name scan_clk -period 20.0000')" -eq 1
	! ( $(call sdc_check,$(SDC_FAULTS)/period,shift_slow,$(SDC_FAULTS)/fast_scan_clk.sdc,$(SDC_FAULT_PROJECT)) )
	grep -E -q '^shift  slow     setup +-[0-9.]+ .*FAIL' $(SDC_FAULTS)/period/check.txt
	sed -e '1i source /opt/signoff/sdc.tcl' $(HANDOFF)/dprx_func_slow.sdc > $(SDC_FAULTS)/procedures.sdc
	! ( $(call sdc_check,$(SDC_FAULTS)/procedures,func_slow,$(SDC_FAULTS)/procedures.sdc,$(SDC_FAULT_PROJECT)) )
	grep -q '^FAIL  .*procedures.sdc reaches outside itself: source /opt/signoff/sdc.tcl' $(SDC_FAULTS)/procedures/func_slow.log
	sed -e 's/\(-reference_pin \[get_pins {\)u_/\1u_renamed_/' $(HANDOFF)/dprx_func_typical.sdc > $(SDC_FAULTS)/renamed.sdc
	test "$$(diff $(HANDOFF)/dprx_func_typical.sdc $(SDC_FAULTS)/renamed.sdc | grep -c '^> .*u_renamed_')" -gt 0
	! ( $(call sdc_check,$(SDC_FAULTS)/renamed,func_typical,$(SDC_FAULTS)/renamed.sdc,$(SDC_FAULT_PROJECT)) ) > $(SDC_FAULTS)/renamed.txt
	grep -q '^FAIL  func at typical: the SDC was not read cleanly' $(SDC_FAULTS)/renamed.txt
	sed -e 's/^\(set_output_delay \)0\.0000\( .* -min .*\[get_ports {scan_out\[[0-9]*\]}\]\)$$/\10.0050\2/' \
	  $(HANDOFF)/dprx_shift_fast.sdc > $(SDC_FAULTS)/loose_hold.sdc
	test "$$(diff $(HANDOFF)/dprx_shift_fast.sdc $(SDC_FAULTS)/loose_hold.sdc | grep -c '^> set_output_delay 0.0050 .*scan_out')" -eq 8
	! ( $(call sdc_check,$(SDC_FAULTS)/optimistic,shift_fast,$(SDC_FAULTS)/loose_hold.sdc,$(SDC_FAULT_PROJECT)) )
	grep -E -q '^shift  fast     output_hold .*FAIL optimistic' $(SDC_FAULTS)/optimistic/check.txt
	! grep -E -q '^(func|shift) +(slow|typical) .*FAIL' $(SDC_FAULTS)/optimistic/check.txt
	sed -e '/^set_clock_uncertainty -\(rise\|fall\)_from .* -setup /d' $(HANDOFF)/dprx_func_slow.sdc > $(SDC_FAULTS)/no_duty_cycle.sdc
	test "$$(diff $(HANDOFF)/dprx_func_slow.sdc $(SDC_FAULTS)/no_duty_cycle.sdc | grep -c '^< set_clock_uncertainty -.*_from .* -setup ')" -eq 8
	! ( $(call sdc_check,$(SDC_FAULTS)/duty_cycle,func_slow,$(SDC_FAULTS)/no_duty_cycle.sdc,$(SDC_FAULT_PROJECT)) )
	grep -E -q '^func   slow     sram_read .*FAIL optimistic' $(SDC_FAULTS)/duty_cycle/check.txt
	grep -E -q '^func   slow     falling_edge .*FAIL optimistic' $(SDC_FAULTS)/duty_cycle/check.txt
	test "$$(grep -E -c '^(func|shift) .*FAIL' $(SDC_FAULTS)/duty_cycle/check.txt)" -eq 2
