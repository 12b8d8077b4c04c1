# Release 2.1's functional ECO on release 2.0's layout. It runs at commit 0c5068a, where the Makefile
# includes it; the Makefile of later releases, which are full-flow layouts, does not.

# Release 2.1: a functional ECO of the tree's RTL on the routed layout of release 2.0. The base is
# release 2.0 rebuilt from its commit by that commit's own Makefile, in an archive of it, and the
# new netlist the tree's synthesis: with release 2.0's RTL the patch is empty. The folders are
# named by absolute paths, so that no rule of the tree's own flow rebuilds them on the way.

ECO_BUILD ?= build/dprx_eco
BUILD_ROOT ?= build
BASE_COMMIT = c18cf6b
BASE_ROOT   = $(BUILD_ROOT)/release-2.0
BASE ?= $(BASE_ROOT)/dprx
BASE_DIR = $(abspath $(BASE))

# Flops that the ECO keeps out of scan, by a pattern of their names
ECO_SCAN_EXCLUDE ?=
# Most new clock sinks on one leaf of a tree
ECO_LEAF_CAP ?= 2
# Reach, in database units, round the cells that the patch touches within which the li1 and met1
# wires of other nets count as taken sites
ECO_OBSTACLE_MARGIN ?= 300000
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_STAMPS  = $(ECO_BUILD)/stamps
eco_content = $(patsubst %,$(ECO_STAMPS)/%.sum,$(1))

.PHONY: eco-synth eco-patch eco-layout eco-checks eco-timing
.PHONY: eco-footprint eco-footprint-fault eco-picture
.PHONY: eco-equivalence eco-equivalence-run eco-base

eco-layout: $(ECO_BUILD)/synth.v $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_BUILD)/final_slow.spef

eco-checks: eco-timing eco-footprint eco-footprint-fault eco-equivalence eco-overflow eco-overflow-fault

$(ECO_STAMPS)/%.sum: % always
	$(call update_stamp,sha256sum $<)

# The ECO's own copies of the SRAM's views, so that it reads nothing of the tree's layout build
ECO_SRAM_LIB = $(ECO_BUILD)/views/$(SRAM).lib
ECO_SRAM_LEF = $(ECO_BUILD)/views/$(SRAM).lef
ECO_VIEWS    = $(ECO_SRAM_LIB) $(ECO_SRAM_LEF)
ECO_ENV      = LIB_FILES="$(CELL_LIB) $(ECO_SRAM_LIB)" SLOW_LIB_FILES="$(CELL_LIB) $(ECO_SRAM_LIB)" \
               FAST_LIB_FILES="$(FAST_CELL_LIB) $(ECO_SRAM_LIB)" LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(ECO_SRAM_LEF)"

$(ECO_SRAM_LIB): $(SRAM_LIB)
	mkdir -p $(dir $@)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

$(ECO_SRAM_LEF): $(SRAM_LEF)
	mkdir -p $(dir $@)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# The new netlist is the tree's synthesis.
eco-synth: $(ECO_BUILD)/synth.v

# Its stages go with it, as the equivalence check's hints.
$(ECO_BUILD)/synth.v: $(BUILD)/synth.v
	mkdir -p $(dir $@)
	rm -rf $(ECO_BUILD)/stages
	cp -r $(BUILD)/stages $(ECO_BUILD)/stages
	cp $< $@

# the patch between the base netlist and the new one
ECO_LEFS = $(CELL_LEF) $(SRAM_LEF)

eco-patch: $(ECO_BUILD)/eco_patch.json

# The base's synthesized netlist does not name the cells that repair added: the patch is taken
# against the netlist of its routed database.
ECO_PREFIX ?= eco21_
# fill that the ECO places, named apart from the base's own
ECO_FILL_PREFIX ?= ECO21_FILLER_

$(ECO_BUILD)/base.v: $(BASE_DIR)/final.odb flow/eco_base_netlist.tcl
	mkdir -p $(ECO_REPORTS)
	STAGE_IN=$< ECO_BASE_NETLIST=$@ $(LAYOUT) flow/eco_base_netlist.tcl > $(ECO_REPORTS)/base_netlist.log 2>&1 \
	  || (tail -20 $(ECO_REPORTS)/base_netlist.log; rm -f $@; exit 1)

$(ECO_BUILD)/eco_patch.json $(ECO_BUILD)/eco_patch.tcl &: $(ECO_BUILD)/base.v $(ECO_BUILD)/synth.v scripts/eco_diff.py
	mkdir -p $(ECO_REPORTS)
	$(PYTHON) scripts/eco_diff.py $(ECO_BUILD)/base.v $(ECO_BUILD)/synth.v $@ $(addprefix --lef ,$(ECO_LEFS)) \
	  --prefix $(ECO_PREFIX) --ignore-port 'scan_out*' --layout-leaf '*_lockup' --liberty $(CELL_LIB) > $(ECO_REPORTS)/eco_diff.log 2>&1 || (cat $(ECO_REPORTS)/eco_diff.log; rm -f $@; exit 1)
	cat $(ECO_REPORTS)/eco_diff.log

# the patch applied to the base database, new cells placed
$(ECO_BUILD)/1_edit.odb: $(BASE_DIR)/final.odb $(ECO_BUILD)/eco_patch.json $(call eco_content,flow/eco_edit.tcl $(COMMON_SCRIPTS)) $(BASE_DIR)/npc_padding.tcl | $(ECO_VIEWS)
	$(ECO_ENV) STAGE_IN=$(BASE_DIR)/final.odb STAGE_OUT=$@ NPC_PADDING=$(BASE_DIR)/npc_padding.tcl ECO_PATCH=$(ECO_BUILD)/eco_patch.tcl ECO_NETS=$(ECO_BUILD)/eco_nets.txt \
	  ECO_FILL_PREFIX=$(ECO_FILL_PREFIX) ECO_SCAN_EXCLUDE='$(ECO_SCAN_EXCLUDE)' ECO_LEAF_CAP=$(ECO_LEAF_CAP) ECO_OBSTACLE_MARGIN=$(ECO_OBSTACLE_MARGIN) ECO_SCAN_REPORT=$(ECO_REPORTS)/scan_chains.txt \
	  ECO_CHANGES=$(ECO_BUILD)/eco_changes.txt REPORTS=$(ECO_REPORTS) $(LAYOUT) flow/eco_edit.tcl > $(ECO_REPORTS)/1_edit.log 2>&1 || (tail -20 $(ECO_REPORTS)/1_edit.log; rm -f $@; exit 1)
	$(call check_constraints_log,$(ECO_REPORTS)/1_edit.log)

# the changed nets routed in a scratch design from the DEF, every other net held as special wiring
# slew, load and timing repair of the changed nets, with every other cell and net held
$(ECO_BUILD)/1_repair.odb: $(ECO_BUILD)/1_edit.odb $(call eco_content,flow/eco_repair.tcl $(COMMON_SCRIPTS)) | $(ECO_VIEWS)
	$(ECO_ENV) STAGE_IN=$(ECO_BUILD)/1_edit.odb STAGE_OUT=$@ NPC_PADDING=$(BASE_DIR)/npc_padding.tcl ECO_FILL_PREFIX=$(ECO_FILL_PREFIX) CORNERS="slow fast" CLOCK_TREE_BUILT=1 \
	  SDC_FILE=constraints/func.sdc ECO_NETS=$(ECO_BUILD)/eco_nets.txt ECO_CHANGES=$(ECO_BUILD)/eco_changes.txt \
	  ECO_NETS_OUT=$(ECO_BUILD)/eco_nets_repair.txt ECO_CHANGES_OUT=$(ECO_BUILD)/eco_changes_repair.txt REPORTS=$(ECO_REPORTS) \
	  $(LAYOUT) flow/eco_repair.tcl > $(ECO_REPORTS)/1_repair.log 2>&1 || (tail -20 $(ECO_REPORTS)/1_repair.log; rm -f $@; exit 1)
	$(call check_constraints_log,$(ECO_REPORTS)/1_repair.log)

$(ECO_BUILD)/2_scratch.def $(ECO_BUILD)/eco_router_cells.tcl &: $(ECO_BUILD)/1_repair.odb $(call eco_content,flow/eco_route.tcl) | $(ECO_VIEWS)
	$(ECO_ENV) STAGE_DEF=$(ECO_BUILD)/1_repair.def STAGE_OUT=$(ECO_BUILD)/2_scratch.def ECO_NETS=$(ECO_BUILD)/eco_nets_repair.txt REPORTS=$(ECO_REPORTS) \
	  ECO_ROUTER_CELLS=$(ECO_BUILD)/eco_router_cells.tcl \
	  $(LAYOUT) flow/eco_route.tcl > $(ECO_REPORTS)/2_scratch.log 2>&1 || (tail -20 $(ECO_REPORTS)/2_scratch.log; rm -f $(ECO_BUILD)/2_scratch.def; exit 1)

$(ECO_BUILD)/eco_wires.tcl: $(ECO_BUILD)/2_scratch.def scripts/eco_wires.py
	$(PYTHON) scripts/eco_wires.py $< $(ECO_BUILD)/eco_nets_repair.txt $@

# their wiring put into the edited database, the antenna rules checked on them, the stage checks
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/1_repair.odb $(ECO_BUILD)/eco_wires.tcl $(ECO_BUILD)/eco_router_cells.tcl $(call eco_content,flow/eco_finish.tcl $(COMMON_SCRIPTS)) | $(ECO_VIEWS)
	$(ECO_ENV) STAGE_IN=$(ECO_BUILD)/1_repair.odb STAGE_OUT=$@ ECO_WIRES=$(ECO_BUILD)/eco_wires.tcl ECO_NETS=$(ECO_BUILD)/eco_nets_repair.txt \
	  ECO_ROUTER_CELLS=$(ECO_BUILD)/eco_router_cells.tcl ECO_CHANGES=$(ECO_BUILD)/eco_changes_repair.txt ECO_CHANGES_FINAL=$(ECO_BUILD)/eco_changes_final.txt \
	  REPORTS=$(ECO_REPORTS) $(LAYOUT) flow/eco_finish.tcl > $(ECO_REPORTS)/final.log 2>&1 || (tail -20 $(ECO_REPORTS)/final.log; rm -f $@; exit 1)
	$(call check_constraints_log,$(ECO_REPORTS)/final.log)

# parasitics, as the base layout's are extracted
$(ECO_BUILD)/final_slow.spef $(ECO_BUILD)/final_typical.spef $(ECO_BUILD)/final_fast.spef &: $(ECO_BUILD)/final.odb $(call eco_content,flow/extract.tcl) | $(ECO_VIEWS)
	$(ECO_ENV) STAGE_DEF=$(ECO_BUILD)/final.def RC_RULES="$(RC_RULES)" openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl \
	  > $(ECO_REPORTS)/extract_final.log 2>&1 || (tail -20 $(ECO_REPORTS)/extract_final.log; exit 1)

# GDS
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb scripts/gds.py | $(ECO_VIEWS)
	GDS_LYT=$(PLATFORM)/sky130hd.lyt GDS_DEF=$(ECO_BUILD)/final.def GDS_LEFS="$(TECH_LEF) $(CELL_LEF) $(ECO_SRAM_LEF)" \
	  GDS_CELLS="$(CELL_GDS) $(SRAM_GDS)" GDS_OUT=$@ \
	  $(PYTHON_EXE) scripts/gds.py > $(ECO_REPORTS)/gds.log 2>&1 || (tail -20 $(ECO_REPORTS)/gds.log; rm -f $@; exit 1)
	tail -1 $(ECO_REPORTS)/gds.log

# timing in both modes at both corners, with the new parasitics
eco-timing: $(ECO_REPORTS)/final_func.txt $(ECO_REPORTS)/final_shift.txt

$(ECO_REPORTS)/final_%.txt: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final_slow.spef flow/report_timing.tcl constraints/%.sdc constraints/common.sdc | $(ECO_VIEWS)
	$(ECO_ENV) STAGE_IN=$< SDC_FILE=constraints/$*.sdc TIMING_NAME=final_$* CORNERS="slow fast" CLOCK_TREE_BUILT=1 \
	  SPEF_FILES="slow $(ECO_BUILD)/final_slow.spef fast $(ECO_BUILD)/final_fast.spef" REPORTS=$(ECO_REPORTS) \
	  $(LAYOUT) flow/report_timing.tcl > $(ECO_REPORTS)/timing_final_$*.log 2>&1 || (tail -20 $(ECO_REPORTS)/timing_final_$*.log; exit 1)
	$(call check_constraints_log,$(ECO_REPORTS)/timing_final_$*.log)
	cat $@

# footprint: every cell and net but the ECO's as the base has them
ECO_FOOTPRINT = $(PYTHON) scripts/compare_def.py $(BASE_DIR)/final.def $(1) --patch $(ECO_BUILD)/eco_patch.json \
  --changes $(ECO_BUILD)/eco_changes_final.txt --widths $(CELL_LEF),$(SRAM_LEF) --report $(2)

eco-footprint: $(ECO_BUILD)/final.odb scripts/compare_def.py
	$(call ECO_FOOTPRINT,$(ECO_BUILD)/final.def,$(ECO_REPORTS)/footprint.txt)

# The check must refuse a DEF with one cell moved by a site and one wire moved by a track, both
# outside the ECO: the thousandth placed cell that is not fill, and the first routed net that
# the ECO left alone.
eco-footprint-fault: $(ECO_BUILD)/final.odb scripts/compare_def.py
	awk -v skip="$$(tr '\n' ' ' < $(ECO_BUILD)/eco_nets_repair.txt)" ' \
	  BEGIN { split(skip, names, " "); for (i in names) { gsub(/[][]/, "\\\\&", names[i]); held[names[i]] = 1 } } \
	  /^COMPONENTS/ { cells = 1 } /^END COMPONENTS/ { cells = 0 } /^NETS/ { nets = 1 } \
	  cells && / \+ PLACED \( / && !/__fill_/ && ++placed == 1000 { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	    sub(/\( [0-9]+ /, "( " (x + 460) " "); print "moved " $$2 > "/dev/stderr" } \
	  nets && /^    - / { name = $$2; candidate = !(name in held) } \
	  nets && !changed && candidate && /\+ ROUTED met[0-9] \( [0-9]+ / { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	    sub(/\( [0-9]+ /, "( " (x + 460) " "); changed = 1; print "rewired " name > "/dev/stderr" } \
	  { print }' $(ECO_BUILD)/final.def > $(ECO_BUILD)/spoiled.def
	! $(call ECO_FOOTPRINT,$(ECO_BUILD)/spoiled.def,$(ECO_REPORTS)/footprint_fault.txt) > /dev/null
	grep -A3 '^exceptions' $(ECO_REPORTS)/footprint_fault.txt
	grep -q '^exceptions: 2$$' $(ECO_REPORTS)/footprint_fault.txt

# the ECO's netlist proved equal to the tree's RTL, as the placed netlist is proved in CI
eco-equivalence: $(ECO_BUILD)/final.odb
	$(MAKE) --no-print-directory eco-equivalence-run BUILD=$(ECO_BUILD) SRAM_LIB_COPY=$(ECO_SRAM_LIB)

eco-equivalence-run:
	$(call equivalence_check,$(realpath $(BUILD))/equivalence,$(BUILD)/final.v)

# sign-off's [frozen] table, from the ECO's record: `make eco-frozen` writes the file that an ECO
# release's sign-off configuration includes, and `make eco-frozen-check` fails when it no longer
# matches the layout's record.
ECO_FROZEN = signoff/dprx.frozen.toml
# what the ECO changes, in a sentence, for the table's reason
ECO_FROZEN_REASON ?= release 2.1's functional ECO: the link resets held until the synchronized loss falls, the link settings' reset synchronizers cleared by the link reset, and VERSION 0x00020100
ECO_FROZEN_ARGS = $(ECO_BUILD)/eco_changes_final.txt --patch $(ECO_BUILD)/eco_patch.json --start $(patsubst $(abspath .)/%,%,$(BASE_DIR))/final.def --reason "$(ECO_FROZEN_REASON)"

.PHONY: eco-frozen eco-frozen-check

eco-frozen: $(ECO_BUILD)/final.odb scripts/eco_frozen.py
	test -n "$(ECO_FROZEN_REASON)" || { echo "eco-frozen: give ECO_FROZEN_REASON"; exit 1; }
	$(PYTHON) scripts/eco_frozen.py $(ECO_FROZEN_ARGS) --output $(ECO_FROZEN)

eco-frozen-check: $(ECO_BUILD)/final.odb scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py $(ECO_FROZEN_ARGS) --output $(ECO_BUILD)/frozen.toml
	diff $(ECO_FROZEN) $(ECO_BUILD)/frozen.toml

# picture of the ECO's cells and nets
ECO_PICTURE ?= runs/eco-2.1.png

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_BUILD)/final.odb flow/eco_picture.tcl | $(ECO_VIEWS)
	$(ECO_ENV) PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE=$(abspath $@) PICTURE_RESOLUTION=0.5 ECO_CHANGES=$(ECO_BUILD)/eco_changes_final.txt \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/eco_picture.tcl > $(ECO_REPORTS)/picture.log 2>&1 \
	  || (tail -5 $(ECO_REPORTS)/picture.log; exit 1)

# picture of the released layout for the README
released-picture: $(ECO_BUILD)/final.odb scripts/picture.tcl | $(ECO_VIEWS)
	$(ECO_ENV) PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE=$(abspath runs/layout.png) PICTURE_RESOLUTION=3.3 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/picture.tcl > $(ECO_REPORTS)/picture_layout.log 2>&1 || (tail -5 $(ECO_REPORTS)/picture_layout.log; exit 1)

# Release 2.0 rebuilt from its commit by that commit's own Makefile, in an archive of the commit
BASE_FILES = $(addprefix $(BASE_DIR)/,final.odb final.def final.gds synth.v npc_padding.tcl \
               final_slow.spef final_typical.spef final_fast.spef)

$(BASE_ROOT)/src/Makefile:
	rm -rf $(BASE_ROOT)/src
	mkdir -p $(BASE_ROOT)/src
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_ROOT)/src

eco-base: $(BASE_FILES)

# Built only where missing: the commit does not change.
$(BASE_FILES) &: | $(BASE_ROOT)/src/Makefile
	$(MAKE) -C $(BASE_ROOT)/src BUILD=$(BASE_DIR) THREADS=$(THREADS) layout

# The hand-off views and the project's own checks of the released layout are the tree's rules,
# run with BUILD set to the ECO's folder. The layout's files are taken as they stand (-o), since
# the tree's layout rules would build them by the full flow.
ECO_DIR  = $(abspath $(ECO_BUILD))
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) CHECKS=$(ECO_DIR)/checks THREADS=$(THREADS) \
           $(foreach file,synth.v final.odb final.def final.gds final_slow.spef final_typical.spef final_fast.spef,-o $(ECO_DIR)/$(file))
ECO_SIGNOFF_OUT ?= build/signoff/dprx_eco
ECO_CHECK_FILES = SCAN_NETLIST=$(ECO_DIR)/handoff/dprx.v SCAN_REPORT=$(ECO_DIR)/reports/scan_chains.txt \
                  POWER_NETLIST=$(ECO_DIR)/handoff/dprx.v POWER_SPEF=$(ECO_DIR)/final_slow.spef \
                  FOURSTATE_TESTS="$(OWN_FOURSTATE_TESTS)"

.PHONY: released-picture views check-views eco-own-checks eco-restart-gatesim eco-flag-sweep

# The hand-off views are those of the released layout, in build/dprx_eco/handoff.
# The layout's files are taken as they stand, so make would not see views older than them.
views: eco-layout
	test $(ECO_DIR)/handoff/dprx.v -nt $(ECO_DIR)/final.odb || rm -rf $(ECO_DIR)/handoff $(ECO_DIR)/views/dprx_*.lib
	$(ECO_MAKE) layout-views

check-views:
	$(ECO_MAKE) layout-check-views SIGNOFF_OUT=$(abspath $(ECO_SIGNOFF_OUT))

# Each check runs even if one before it fails.
eco-own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
	  echo "=== $$check (released layout)"; $(ECO_MAKE) $$check $(ECO_CHECK_FILES) || status=1; \
	done; exit $$status

# The restart runs and the short-flag sweep on the routed netlist with the layout's delays
ECO_GATESIM_CORNERS ?= slow fast

eco-restart-gatesim:
	$(ECO_MAKE) restart-gatesim GATESIM_CORNERS="$(ECO_GATESIM_CORNERS)"

eco-flag-sweep:
	$(ECO_MAKE) flag-sweep flag-sweep-fault GATESIM_CORNERS="$(ECO_GATESIM_CORNERS)"

# Global route overflow of the released layout against its base's: each layout routed again
# globally from its placement, by the same script and settings as the congestion map. The ECO's
# total may not exceed the base's. The fault case takes the base's total as one track below the
# ECO's and must be refused.
ECO_OVERFLOW = $(ECO_REPORTS)/overflow

define overflow_of
	$(ECO_ENV) PICTURE_DEF=$(1) PICTURE_REPORT=$(ECO_OVERFLOW)/$(2)_congestion.rpt \
	  $(LAYOUT) scripts/heatmaps.tcl > $(ECO_OVERFLOW)/$(2).log 2>&1 || { tail -5 $(ECO_OVERFLOW)/$(2).log; exit 1; }
	grep 'GRT-9038' $(ECO_OVERFLOW)/$(2).log | tail -1 | sed -n 's/.*Overflow: \([0-9]*\) tracks on \([0-9]*\) gcell edges.*/\1 \2/p' > $(ECO_OVERFLOW)/$(2).txt
	test -s $(ECO_OVERFLOW)/$(2).txt || { echo "no overflow line in $(ECO_OVERFLOW)/$(2).log"; exit 1; }
endef

# $(call overflow_judge,BASE_TRACKS,ECO_TRACKS)
overflow_judge = awk -v base=$(1) -v eco=$(2) 'BEGIN { printf "global route overflow: base %d tracks, ECO %d tracks: %s\n", base, eco, (eco <= base ? "PASS" : "FAIL"); exit !(eco <= base) }'

.PHONY: eco-overflow eco-overflow-fault

eco-overflow: $(ECO_BUILD)/final.odb scripts/heatmaps.tcl | $(ECO_VIEWS)
	rm -rf $(ECO_OVERFLOW) && mkdir -p $(ECO_OVERFLOW)
	$(call overflow_of,$(BASE_DIR)/final.def,base)
	$(call overflow_of,$(ECO_BUILD)/final.def,eco)
	echo "base: $$(cat $(ECO_OVERFLOW)/base.txt | awk '{print $$1 " tracks on " $$2 " gcell edges"}')"
	echo "ECO:  $$(cat $(ECO_OVERFLOW)/eco.txt | awk '{print $$1 " tracks on " $$2 " gcell edges"}')"
	$(call overflow_judge,$$(cut -d' ' -f1 $(ECO_OVERFLOW)/base.txt),$$(cut -d' ' -f1 $(ECO_OVERFLOW)/eco.txt))

eco-overflow-fault:
	test -s $(ECO_OVERFLOW)/eco.txt
	! $(call overflow_judge,$$(( $$(cut -d' ' -f1 $(ECO_OVERFLOW)/eco.txt) - 1 )),$$(cut -d' ' -f1 $(ECO_OVERFLOW)/eco.txt)) > $(ECO_OVERFLOW)/fault.txt
	cat $(ECO_OVERFLOW)/fault.txt
	grep -q 'FAIL$$' $(ECO_OVERFLOW)/fault.txt
