# Functional ECO on the released layout. The base is the tree's routed database ($(BUILD), release
# 2.0 by the full flow), and the new netlist the tree's synthesis of changed RTL: with the RTL of the
# base the patch is empty. The ECO builds in its own folder, named by an absolute path so that no
# rule of the tree's own flow rebuilds it on the way.

ECO_BUILD ?= build/dprx_eco
BASE ?= $(BUILD)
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
.PHONY: eco-equivalence eco-equivalence-run

eco-layout: $(ECO_BUILD)/synth.v $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_BUILD)/final_slow.spef

eco-checks: eco-timing eco-footprint eco-footprint-fault eco-equivalence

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

# The base's synthesized netlist no longer names the cells that repair added: the patch is taken
# against the netlist of its routed database.
ECO_PREFIX ?= eco_
# fill that the ECO places, named apart from the base's own
ECO_FILL_PREFIX ?= ECO_FILLER_

$(ECO_BUILD)/base.v: $(BASE_DIR)/final.odb flow/eco_base_netlist.tcl
	mkdir -p $(ECO_REPORTS)
	STAGE_IN=$< ECO_BASE_NETLIST=$@ $(LAYOUT) flow/eco_base_netlist.tcl > $(ECO_REPORTS)/base_netlist.log 2>&1 \
	  || (tail -20 $(ECO_REPORTS)/base_netlist.log; rm -f $@; exit 1)

$(ECO_BUILD)/eco_patch.json $(ECO_BUILD)/eco_patch.tcl &: $(ECO_BUILD)/base.v $(ECO_BUILD)/synth.v scripts/eco_diff.py
	mkdir -p $(ECO_REPORTS)
	$(PYTHON) scripts/eco_diff.py $(ECO_BUILD)/base.v $(ECO_BUILD)/synth.v $@ $(addprefix --lef ,$(ECO_LEFS)) \
	  --prefix $(ECO_PREFIX) --ignore-port 'scan_out*' --liberty $(CELL_LIB) > $(ECO_REPORTS)/eco_diff.log 2>&1 || (cat $(ECO_REPORTS)/eco_diff.log; rm -f $@; exit 1)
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
# matches the layout's record. A full spin, such as release 2.0, has none.
ECO_FROZEN = signoff/dprx.frozen.toml
# what the ECO changes, in a sentence, for the table's reason (required by make eco-frozen)
ECO_FROZEN_REASON ?=
ECO_FROZEN_ARGS = $(ECO_BUILD)/eco_changes_final.txt --patch $(ECO_BUILD)/eco_patch.json --start $(patsubst $(abspath .)/%,%,$(BASE_DIR))/final.def --reason "$(ECO_FROZEN_REASON)"

.PHONY: eco-frozen eco-frozen-check

eco-frozen: $(ECO_BUILD)/final.odb scripts/eco_frozen.py
	test -n "$(ECO_FROZEN_REASON)" || { echo "eco-frozen: give ECO_FROZEN_REASON"; exit 1; }
	$(PYTHON) scripts/eco_frozen.py $(ECO_FROZEN_ARGS) --output $(ECO_FROZEN)

eco-frozen-check: $(ECO_BUILD)/final.odb scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py $(ECO_FROZEN_ARGS) --output $(ECO_BUILD)/frozen.toml
	diff $(ECO_FROZEN) $(ECO_BUILD)/frozen.toml

# picture of the ECO's cells and nets
ECO_PICTURE ?= $(ECO_BUILD)/eco.png

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_BUILD)/final.odb flow/eco_picture.tcl | $(ECO_VIEWS)
	$(ECO_ENV) PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE=$(abspath $@) PICTURE_RESOLUTION=0.5 ECO_CHANGES=$(ECO_BUILD)/eco_changes_final.txt \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/eco_picture.tcl > $(ECO_REPORTS)/picture.log 2>&1 \
	  || (tail -5 $(ECO_REPORTS)/picture.log; exit 1)
