# Functional ECO on the routed layout of release 1.0

BASE      ?= build/dprx
ECO_BUILD ?= build/dprx_eco
BUILD_ROOT ?= build

# The base is named by its absolute path, which no rule of the tree's own layout matches, so that
# make never rebuilds build/dprx on the way to the ECO. Only the release base has a rule.
BASE_DIR = $(abspath $(BASE))
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_STAMPS  = $(ECO_BUILD)/stamps
eco_content = $(patsubst %,$(ECO_STAMPS)/%.sum,$(1))

.PHONY: eco-sources eco-synth eco-patch eco-patch-empty eco-layout eco-checks eco-timing
.PHONY: eco-footprint eco-footprint-fault eco-picture
.PHONY: eco-equivalence eco-equivalence-run eco-base eco-base-sources

eco-layout: $(ECO_BUILD)/design.json $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_BUILD)/final_slow.spef

eco-checks: eco-patch-empty eco-timing eco-footprint eco-footprint-fault eco-equivalence

$(ECO_STAMPS)/%.sum: % always
	$(call update_stamp,sha256sum $<)

# Patched copy of the project: the sources, and the make files and scripts with which the
# project's own checks and the hand-off views run in it.
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_TREE    = rtl tb tests constraints flow scripts tools
ECO_TOP     = Makefile ci.mk handoff.mk eco.mk design.json
ECO_COPIED  = $(shell find $(ECO_TREE) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | sort) $(ECO_TOP)
ECO_SOURCES = $(ECO_BUILD)/src/patched

eco-sources: $(ECO_SOURCES) $(ECO_BUILD)/design.json $(ECO_BUILD)/files.f

$(ECO_STAMPS)/sources.sum: always
	$(call update_stamp,sha256sum $(ECO_COPIED) $(ECO_PATCHES))

$(ECO_SOURCES): $(ECO_STAMPS)/sources.sum
	rm -rf $(ECO_BUILD)/src
	mkdir -p $(ECO_BUILD)/src
	cp -r $(ECO_TREE) $(ECO_TOP) $(ECO_BUILD)/src/
	find $(ECO_BUILD)/src \( -name __pycache__ -o -name '*.pyc' \) -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_BUILD)/src < $$patch || exit 1; \
	done
	cp $< $@

# sign-off's design file and synthesis's file list, with paths into the copy
$(ECO_BUILD)/design.json: $(ECO_SOURCES) scripts/eco_sources.py
	$(PYTHON) scripts/eco_sources.py design $(ECO_BUILD)/src $(ECO_BUILD)/src/design.json $@

$(ECO_BUILD)/files.f: $(ECO_SOURCES) scripts/eco_sources.py
	$(PYTHON) scripts/eco_sources.py list $(ECO_BUILD)/src $(ECO_BUILD)/src/rtl/files.f $@

# synthesis of the copy, as the base is synthesized
ECO_SRAM_LIB = $(ECO_BUILD)/views/$(SRAM).lib

$(ECO_SRAM_LIB): $(SRAM_LIB)
	mkdir -p $(dir $@)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

eco-synth: $(ECO_BUILD)/synth.v

# Synthesis is redone when the content of the copy's RTL or constraints changes, not when the
# copy is made again for a testbench patch.
$(ECO_STAMPS)/synthesis_inputs.sum: $(ECO_SOURCES) always
	$(call update_stamp,(cd $(ECO_BUILD)/src && sha256sum rtl/* constraints/*))

$(ECO_BUILD)/synth.v: $(ECO_STAMPS)/synthesis_inputs.sum $(call eco_content,tools/synth.tcl) $(ECO_SRAM_LIB) | $(ECO_BUILD)/files.f
	mkdir -p $(ECO_REPORTS)
	rm -rf $(ECO_BUILD)/stages
	SYNTH_FILES=$(ECO_BUILD)/files.f SYNTH_SDC=$(ECO_BUILD)/src/constraints/func.sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(ECO_BUILD)/stages SYNTH_REPORTS=$(ECO_REPORTS) \
	SYNTH_CELL_LIB=$(CELL_LIB) SYNTH_SRAM_LIB=$(ECO_SRAM_LIB) SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_CELL_LEF=$(CELL_LEF) SYNTH_SRAM_LEF=$(SRAM_LEF) SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_THREADS=$(THREADS) $(SYNTHESIS) > $(ECO_REPORTS)/synth.log 2>&1 || (tail -30 $(ECO_REPORTS)/synth.log; rm -f $@; exit 1)
	$(call check_constraints_log,$(ECO_REPORTS)/synth.log)
	$(PYTHON) scripts/cell_counts.py $@ > $(ECO_REPORTS)/cells_by_unit.txt

# the patch between the base netlist and the new one
ECO_LEFS = $(CELL_LEF) $(SRAM_LEF)

eco-patch: $(ECO_BUILD)/eco_patch.json

$(ECO_BUILD)/eco_patch.json $(ECO_BUILD)/eco_patch.tcl &: $(BASE_DIR)/synth.v $(ECO_BUILD)/synth.v scripts/eco_diff.py
	$(PYTHON) scripts/eco_diff.py $(BASE_DIR)/synth.v $(ECO_BUILD)/synth.v $@ $(addprefix --lef ,$(ECO_LEFS)) \
	  --liberty $(CELL_LIB) > $(ECO_REPORTS)/eco_diff.log 2>&1 || (cat $(ECO_REPORTS)/eco_diff.log; rm -f $@; exit 1)
	cat $(ECO_REPORTS)/eco_diff.log

# The patch from the base netlist to a synthesis of the tree without the ECO's patches must be
# empty. ECO_DIFF_LOG names another diff's log to see the check refuse it.
ECO_DIFF_LOG ?= $(ECO_BUILD)/unpatched/reports/eco_diff.log

eco-patch-empty:
	$(MAKE) --no-print-directory $(ECO_BUILD)/unpatched/eco_patch.json ECO_BUILD=$(ECO_BUILD)/unpatched ECO_PATCHES=
	grep -q '^0 cells to add, 0 to remove, 0 pins to reconnect ' $(ECO_DIFF_LOG)

# the patch applied to the base database, new cells placed
$(ECO_BUILD)/1_edit.odb: $(BASE_DIR)/final.odb $(ECO_BUILD)/eco_patch.json $(call eco_content,flow/eco_edit.tcl $(COMMON_SCRIPTS)) $(BASE_DIR)/npc_padding.tcl
	STAGE_IN=$(BASE_DIR)/final.odb STAGE_OUT=$@ NPC_PADDING=$(BASE_DIR)/npc_padding.tcl ECO_PATCH=$(ECO_BUILD)/eco_patch.tcl ECO_NETS=$(ECO_BUILD)/eco_nets.txt \
	  ECO_CHANGES=$(ECO_BUILD)/eco_changes.txt REPORTS=$(ECO_REPORTS) $(LAYOUT) flow/eco_edit.tcl > $(ECO_REPORTS)/1_edit.log 2>&1 || (tail -20 $(ECO_REPORTS)/1_edit.log; rm -f $@; exit 1)
	$(call check_constraints_log,$(ECO_REPORTS)/1_edit.log)

# the changed nets routed in a scratch design from the DEF, every other net held as special wiring
$(ECO_BUILD)/2_scratch.def: $(ECO_BUILD)/1_edit.odb $(call eco_content,flow/eco_route.tcl)
	STAGE_DEF=$(ECO_BUILD)/1_edit.def STAGE_OUT=$@ ECO_NETS=$(ECO_BUILD)/eco_nets.txt REPORTS=$(ECO_REPORTS) \
	  $(LAYOUT) flow/eco_route.tcl > $(ECO_REPORTS)/2_scratch.log 2>&1 || (tail -20 $(ECO_REPORTS)/2_scratch.log; rm -f $@; exit 1)

$(ECO_BUILD)/eco_wires.tcl: $(ECO_BUILD)/2_scratch.def scripts/eco_wires.py
	$(PYTHON) scripts/eco_wires.py $< $(ECO_BUILD)/eco_nets.txt $@

# their wiring put into the edited database, the antenna rules checked on them, the stage checks
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/1_edit.odb $(ECO_BUILD)/eco_wires.tcl $(call eco_content,flow/eco_finish.tcl $(COMMON_SCRIPTS))
	STAGE_IN=$(ECO_BUILD)/1_edit.odb STAGE_OUT=$@ ECO_WIRES=$(ECO_BUILD)/eco_wires.tcl ECO_NETS=$(ECO_BUILD)/eco_nets.txt \
	  REPORTS=$(ECO_REPORTS) $(LAYOUT) flow/eco_finish.tcl > $(ECO_REPORTS)/final.log 2>&1 || (tail -20 $(ECO_REPORTS)/final.log; rm -f $@; exit 1)
	$(call check_constraints_log,$(ECO_REPORTS)/final.log)

# parasitics, as the base layout's are extracted
$(ECO_BUILD)/final_slow.spef $(ECO_BUILD)/final_typical.spef $(ECO_BUILD)/final_fast.spef &: $(ECO_BUILD)/final.odb $(call eco_content,flow/extract.tcl)
	STAGE_DEF=$(ECO_BUILD)/final.def RC_RULES="$(RC_RULES)" openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl \
	  > $(ECO_REPORTS)/extract_final.log 2>&1 || (tail -20 $(ECO_REPORTS)/extract_final.log; exit 1)

# GDS
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb scripts/gds.py
	GDS_LYT=$(PLATFORM)/sky130hd.lyt GDS_DEF=$(ECO_BUILD)/final.def GDS_LEFS="$(LEF_FILES)" \
	  GDS_CELLS="$(CELL_GDS) $(SRAM_GDS)" GDS_OUT=$@ \
	  $(PYTHON_EXE) scripts/gds.py > $(ECO_REPORTS)/gds.log 2>&1 || (tail -20 $(ECO_REPORTS)/gds.log; rm -f $@; exit 1)
	tail -1 $(ECO_REPORTS)/gds.log

# timing in both modes at both corners, with the new parasitics
eco-timing: $(ECO_REPORTS)/final_func.txt $(ECO_REPORTS)/final_shift.txt

$(ECO_REPORTS)/final_%.txt: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final_slow.spef flow/report_timing.tcl $(ECO_BUILD)/src/patched
	STAGE_IN=$< SDC_FILE=$(ECO_BUILD)/src/constraints/$*.sdc TIMING_NAME=final_$* CORNERS="slow fast" CLOCK_TREE_BUILT=1 \
	  SPEF_FILES="slow $(ECO_BUILD)/final_slow.spef fast $(ECO_BUILD)/final_fast.spef" REPORTS=$(ECO_REPORTS) \
	  $(LAYOUT) flow/report_timing.tcl > $(ECO_REPORTS)/timing_final_$*.log 2>&1 || (tail -20 $(ECO_REPORTS)/timing_final_$*.log; exit 1)
	$(call check_constraints_log,$(ECO_REPORTS)/timing_final_$*.log)
	cat $@

# footprint: every cell and net but the ECO's as the base has them
ECO_FOOTPRINT = $(PYTHON) scripts/compare_def.py $(BASE_DIR)/final.def $(1) --patch $(ECO_BUILD)/eco_patch.json \
  --changes $(ECO_BUILD)/eco_changes.txt --widths $(CELL_LEF),$(SRAM_LEF) --report $(2)

eco-footprint: $(ECO_BUILD)/final.odb scripts/compare_def.py
	$(call ECO_FOOTPRINT,$(ECO_BUILD)/final.def,$(ECO_REPORTS)/footprint.txt)

# The check must refuse a DEF with one cell moved by a site and one wire moved by a track, both
# outside the ECO: the thousandth placed cell that is not fill, and the first routed net that
# the ECO left alone.
eco-footprint-fault: $(ECO_BUILD)/final.odb scripts/compare_def.py
	awk -v skip="$$(tr '\n' ' ' < $(ECO_BUILD)/eco_nets.txt)" ' \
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

# the ECO's netlist proved equal to the patched RTL, as the placed netlist is proved in CI
eco-equivalence: $(ECO_BUILD)/final.odb
	$(MAKE) --no-print-directory eco-equivalence-run BUILD=$(ECO_BUILD) RTL_LIST=$(ECO_BUILD)/files.f SRAM_LIB_COPY=$(ECO_SRAM_LIB)

eco-equivalence-run:
	$(call equivalence_check,$(realpath $(BUILD))/equivalence,$(BUILD)/final.v)

# picture of the ECO's cells and nets
eco-picture: runs/eco.png

runs/eco.png: $(ECO_BUILD)/final.odb flow/eco_picture.tcl
	PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE=$(abspath $@) PICTURE_RESOLUTION=0.5 ECO_CHANGES=$(ECO_BUILD)/eco_changes.txt \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/eco_picture.tcl > $(ECO_REPORTS)/picture.log 2>&1 \
	  || (tail -5 $(ECO_REPORTS)/picture.log; exit 1)

# The base: release 1.0 rebuilt into BASE from its commit by that commit's own Makefile, which
# runs in an archive of the commit.
RELEASE_COMMIT = 648866b
RELEASE_ROOT   = $(BUILD_ROOT)/release-1.0
RELEASE_BASE   = $(BASE_DIR)
RELEASE_FILES  = $(addprefix $(RELEASE_BASE)/,final.odb final.def final.gds synth.v npc_padding.tcl \
                   final_slow.spef final_typical.spef final_fast.spef)

eco-base-sources: $(RELEASE_ROOT)/src/Makefile

$(RELEASE_ROOT)/src/Makefile:
	rm -rf $(RELEASE_ROOT)/src
	mkdir -p $(RELEASE_ROOT)/src
	git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_ROOT)/src

eco-base: $(RELEASE_FILES)

# Built only where missing: the commit does not change.
$(RELEASE_FILES) &: | $(RELEASE_ROOT)/src/Makefile
	$(MAKE) -C $(RELEASE_ROOT)/src BUILD=$(RELEASE_BASE) THREADS=$(THREADS) \
	  $(RELEASE_BASE)/final.odb $(RELEASE_BASE)/final.gds $(RELEASE_BASE)/final_slow.spef

# The hand-off views and the project's own checks of release 1.1 run in the patched copy, by its
# own Makefile, on the ECO's layout. The layout's files are taken as they stand (-o), since the
# copy's layout rules are those of the base flow.
ECO_DIR  = $(abspath $(ECO_BUILD))
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_BUILD)/src BUILD=$(ECO_DIR) CHECKS=$(ECO_DIR)/checks THREADS=$(THREADS) \
           $(foreach file,synth.v final.odb final.def final.gds final_slow.spef final_typical.spef final_fast.spef,-o $(ECO_DIR)/$(file))

ECO_SIGNOFF_OUT ?= build/signoff/dprx_eco
ECO_FOURSTATE_TESTS ?= restart_a restart_b workload link_status short_loss
ECO_CHECK_FILES = SCAN_NETLIST=$(ECO_DIR)/handoff/dprx.v SCAN_REPORT=$(BASE_DIR)/reports/scan_chains.txt \
                  POWER_NETLIST=$(ECO_DIR)/handoff/dprx.v POWER_SPEF=$(ECO_DIR)/final_slow.spef \
                  FOURSTATE_TESTS="$(ECO_FOURSTATE_TESTS)"

.PHONY: views check-views eco-views eco-check-views eco-own-checks eco-restart-gatesim eco-flag-sweep

# The hand-off views are release 1.1's, in build/dprx_eco/handoff. Release 1.0's come from its
# own commit.
views: eco-views
check-views: eco-check-views

eco-views: eco-layout
	$(ECO_MAKE) $(ECO_DIR)/views/$(SRAM).lef layout-views

eco-check-views: eco-sources
	$(ECO_MAKE) layout-check-views SIGNOFF_OUT=$(abspath $(ECO_SIGNOFF_OUT))

# Each check runs even if one before it fails.
eco-own-checks: eco-sources
	@status=0; for check in $(OWN_CHECKS); do \
	  echo "=== $$check (release 1.1)"; $(ECO_MAKE) $$check $(ECO_CHECK_FILES) || status=1; \
	done; exit $$status

# The restart runs and the short-flag run on the routed netlist with the layout's delays
ECO_GATESIM_CORNERS ?= slow fast

eco-restart-gatesim: eco-sources
	$(ECO_MAKE) restart-gatesim GATESIM_CORNERS="$(ECO_GATESIM_CORNERS)"

# The sweep of short loss flags on the same netlist and delays, then its judge's fault case
eco-flag-sweep: eco-sources
	$(ECO_MAKE) flag-sweep flag-sweep-fault GATESIM_CORNERS="$(ECO_GATESIM_CORNERS)"
