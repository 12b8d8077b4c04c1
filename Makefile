# dprx build: synthesis, layout to the GDS, hand-off views, checks

include tools/tools.mk
include flow/config.mk

PYTHON   ?= python3
PYTHON_EXE ?= python3
BUILD    ?= build/dprx
RTL_LIST ?= rtl/files.f
RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@#.*@@' $(RTL_LIST))

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT       = $(PDK_ROOT)/sky130A/libs.ref
PLATFORM  = $(FLOW_HOME)/platforms/sky130hd
CELL_LIB  = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_CELL_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM      = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB  = $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF  = $(KIT)/sky130_sram_macros/lef/$(SRAM).lef
TECH_LEF  = $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF  = $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
CELL_GDS  = $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_LIB_COPY = $(BUILD)/views/$(SRAM).lib
NPC_PADDING   = $(BUILD)/npc_padding.tcl
SRAM_LEF_COPY = $(BUILD)/views/$(SRAM).lef

# Cells synthesis may not use: probe cells (metal on every layer), the low-power cells of
# other supplies, scan and enable flops (the flow swaps in scan flops itself), three-state
# drivers and the delay cells that hold repair keeps for itself.
DONT_USE = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* \
           sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__ebuf* \
           sky130_fd_sc_hd__einv* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* \
           sky130_fd_sc_hd__clkdlybuf*

LIB_FILES    = $(CELL_LIB) $(SRAM_LIB_COPY)
SLOW_LIB_FILES = $(LIB_FILES)
FAST_LIB_FILES = $(FAST_CELL_LIB) $(SRAM_LIB_COPY)
LEF_FILES    = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF_COPY)
SDC_FILE     = constraints/func.sdc
PLATFORM_DIR = $(PLATFORM)
REPORTS      = $(BUILD)/reports
OPENROAD_PYTHON = openroad -python -no_splash -exit

export PDK_ROOT FLOW_HOME LIB_FILES SLOW_LIB_FILES FAST_LIB_FILES LEF_FILES SDC_FILE PLATFORM_DIR REPORTS
export CORE_UTILIZATION DIE_ASPECT CORE_MARGIN DIE_AREA PLACE_SITE MACRO_GAP EAST_STRIP MACRO_HALO
export MACRO_TOP_GRID MACRO_TOP_ABOVE CHANNEL_SHARES IO_PLACER_H IO_PLACER_V PIN_MIN_DISTANCE
export PDN_STRAP_WIDTH PDN_MET4_PITCH PDN_MET5_PITCH TAP_CELL_NAME TAPCELL_DISTANCE PLACE_DENSITY GPL_TIMING_DRIVEN
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_ROUTING_LAYERS ROUTING_LAYER_ADJUSTMENT SCAN_CHAINS SYNC_STAGE_PATTERN
export STATIC_TREE_PITCHES STATIC_TREE_FANOUT CLOCK_TRUNK_STEP CTS_SINK_SLEW CTS_CLUSTER_SIZE CTS_BUFFER_DISTANCE CTS_CELLS NPC_PADDING VIA_RESISTANCE
export CTS_MAX_SKEW SETUP_MARGIN HOLD_MARGIN SHIFT_HOLD_MARGIN GLOBAL_ROUTE_ADJUSTMENT FILL_CELLS

.PHONY: all synth floorplan place cts route eco gds maps routed-pictures layout-picture check-trees check-trees-fault check-floorplan-lockup-fault signoff final-timing clock-report clock-report-fault utilization routed-timing timing congestion picture early equivalence check-floorplan check-floorplan-fault ci clean-layout

all: place

# SRAM view without the 40 ps input slew limit
$(SRAM_LIB_COPY): $(SRAM_LIB)
	mkdir -p $(dir $@)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

# SRAM LEF with a gate area on every input, which the kit's lacks, so that antenna repair sees
# the nets into the macros
$(SRAM_LEF_COPY): $(SRAM_LEF)
	mkdir -p $(dir $@)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# Content stamps: a stage is redone when the content of a script or constraint it reads changes,
# or the value of a setting that its scripts read, not when a file's date moves. A stamp's recipe
# runs every time and rewrites the stamp only when the checksum or the values differ.
STAMPS = $(BUILD)/stamps
content = $(patsubst %,$(STAMPS)/%.sum,$(1))
CONFIG_NAMES := $(shell sed -n 's/^\([A-Z_][A-Z0-9_]*\) *=.*/\1/p' flow/config.mk)
settings_of = $(sort $(shell grep -ohw $(addprefix -e ,$(CONFIG_NAMES)) $(1)))
settings = $(STAMPS)/settings_$(1).sum

define update_stamp
	@mkdir -p $(dir $@)
	@$(1) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: always
$(STAMPS)/%.sum: % always
	$(call update_stamp,sha256sum $<)

# the settings that each stage's scripts read
STAGE_SCRIPTS_floorplan_script = scripts/floorplan.py
STAGE_SCRIPTS_1_floorplan = flow/floorplan.tcl flow/save.tcl
STAGE_SCRIPTS_extract = flow/extract.tcl
COMMON_SCRIPTS = flow/open.tcl flow/save.tcl flow/checks.tcl flow/check_trees.tcl

$(STAMPS)/settings_%.sum: always
	$(call update_stamp,printf '%s\n' $(foreach name,$(sort $(call settings_of,$(STAGE_SCRIPTS_$*)) $(STAGE_SETTINGS_$*)),'$(name)=$($(name))'))

# placement padding for the cells that break npc.2 when they abut, found from the kit's layouts
$(NPC_PADDING): $(call content,scripts/npc_padding.py)
	mkdir -p $(dir $@)
	NPC_CELL_GDS=$(CELL_GDS) NPC_CELL_LEF=$(CELL_LEF) NPC_EXCLUDE='sky130_fd_sc_hd__(lpflow|probe)' NPC_PADDING_TCL=$@ \
	  $(PYTHON_EXE) scripts/npc_padding.py

synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(call content,$(RTL_FILES) $(RTL_LIST) constraints/func.sdc constraints/common.sdc tools/synth.tcl) $(SRAM_LIB_COPY)
	mkdir -p $(BUILD)/reports
	rm -rf $(BUILD)/stages
	SYNTH_FILES=$(RTL_LIST) SYNTH_SDC=constraints/func.sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(BUILD)/stages SYNTH_REPORTS=$(BUILD)/reports \
	SYNTH_CELL_LIB=$(CELL_LIB) SYNTH_SRAM_LIB=$(SRAM_LIB_COPY) SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_CELL_LEF=$(CELL_LEF) SYNTH_SRAM_LEF=$(SRAM_LEF) SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_THREADS=$(THREADS) $(SYNTHESIS) > $(BUILD)/reports/synth.log 2>&1 || (tail -30 $(BUILD)/reports/synth.log; exit 1)
	$(call check_constraints_log,$(BUILD)/reports/synth.log)
	$(PYTHON) scripts/cell_counts.py $@ > $(BUILD)/reports/cells_by_unit.txt

# layout stages, each from the database of the one before
floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/7_placed.odb
cts: $(BUILD)/9_shift.odb
route: $(BUILD)/11_routed.odb

$(BUILD)/floorplan.tcl: $(BUILD)/synth.v $(call content,scripts/floorplan.py) $(call settings,floorplan_script) $(SRAM_LEF_COPY)
	FLOORPLAN_LEFS="$(LEF_FILES)" FLOORPLAN_NETLIST=$< FLOORPLAN_TCL=$@ FLOORPLAN_JSON=$(BUILD)/floorplan.json \
	$(OPENROAD_PYTHON) scripts/floorplan.py > $(REPORTS)/floorplan_script.log 2>&1 || (tail -20 $(REPORTS)/floorplan_script.log; exit 1)

$(BUILD)/1_floorplan.odb: $(BUILD)/floorplan.tcl $(call content,flow/floorplan.tcl flow/save.tcl constraints/func.sdc constraints/common.sdc) $(call settings,1_floorplan)
	NETLIST=$(BUILD)/synth.v FLOORPLAN_TCL=$< STAGE_OUT=$@ $(LAYOUT) flow/floorplan.tcl > $(REPORTS)/1_floorplan.log 2>&1 \
	  || (tail -20 $(REPORTS)/1_floorplan.log; exit 1)
	$(call check_constraints_log,$(REPORTS)/1_floorplan.log)

define stage
STAGE_SCRIPTS_$(1) += flow/$(3).tcl $(COMMON_SCRIPTS)
$(BUILD)/$(1).odb: $(BUILD)/$(2).odb $$(call content,$$(STAGE_SCRIPTS_$(1))) $(call settings,$(1))
	STAGE_IN=$$< STAGE_OUT=$$@ SCAN_REPORT=$(REPORTS)/scan_chains.txt $(LAYOUT) flow/$(3).tcl > $(REPORTS)/$(1).log 2>&1 \
	  || (tail -20 $(REPORTS)/$(1).log; rm -f $$@; exit 1)
	$$(call check_constraints_log,$(REPORTS)/$(1).log)
endef

$(eval $(call stage,2_taps,1_floorplan,taps))
$(eval $(call stage,3_pdn,2_taps,pdn))
$(eval $(call stage,4_scan,3_pdn,scan_swap))
$(eval $(call stage,5_global,4_scan,global_place))
$(eval $(call stage,6_stitch,5_global,scan_stitch))
STAGE_SCRIPTS_7_placed = flow/clock_roots.tcl flow/static_trees.tcl flow/loss_flags.tcl $(LAYOUT_OPTIONS)
$(eval $(call stage,7_placed,6_stitch,detail_place))
$(BUILD)/7_placed.odb: $(NPC_PADDING)

# From the clock trees on, stages time both corners, with the port budgets set against the trees.
define tree_stage
STAGE_SCRIPTS_$(1) += flow/$(3).tcl $(COMMON_SCRIPTS)
$(BUILD)/$(1).odb: $(BUILD)/$(2).odb $$(call content,$$(STAGE_SCRIPTS_$(1)) constraints/$(4).sdc constraints/common.sdc) $(call settings,$(1))
	STAGE_IN=$$< STAGE_OUT=$$@ CORNERS="slow fast" CLOCK_TREE_BUILT=$(5) SDC_FILE=constraints/$(4).sdc \
	  $(LAYOUT) flow/$(3).tcl > $(REPORTS)/$(1).log 2>&1 || (tail -20 $(REPORTS)/$(1).log; rm -f $$@; exit 1)
	$$(call check_constraints_log,$(REPORTS)/$(1).log)
endef

STAGE_SCRIPTS_8_cts = $(LAYOUT_OPTIONS)
$(eval $(call tree_stage,8_cts,7_placed,cts,func,0))
$(eval $(call tree_stage,9_shift,8_cts,shift_repair,shift,1))
$(eval $(call tree_stage,10_global_route,9_shift,global_route,func,1))
$(eval $(call tree_stage,11_routed,10_global_route,detail_route,func,1))
$(BUILD)/8_cts.odb $(BUILD)/9_shift.odb $(BUILD)/10_global_route.odb: $(NPC_PADDING)

# ECO rounds on the routed layout, functional mode and then shift, each with extracted wires
define eco_stage
STAGE_SCRIPTS_$(1) += flow/eco.tcl $(COMMON_SCRIPTS)
$(BUILD)/$(1).odb: $(BUILD)/$(2).odb $(BUILD)/$(2)_slow.spef $$(call content,$$(STAGE_SCRIPTS_$(1)) constraints/$(3).sdc constraints/common.sdc) $(call settings,$(1))
	STAGE_IN=$$< STAGE_OUT=$$@ CORNERS="slow fast" CLOCK_TREE_BUILT=1 SDC_FILE=constraints/$(3).sdc HOLD_MARGIN=$(4) \
	  SPEF_FILES="slow $(BUILD)/$(2)_slow.spef fast $(BUILD)/$(2)_fast.spef" \
	  $(LAYOUT) flow/eco.tcl > $(REPORTS)/$(1).log 2>&1 || (tail -20 $(REPORTS)/$(1).log; rm -f $$@; exit 1)
	$$(call check_constraints_log,$(REPORTS)/$(1).log)
endef

$(eval $(call eco_stage,12_eco_func,11_routed,func,$(HOLD_MARGIN)))
$(eval $(call eco_stage,final,12_eco_func,shift,$(SHIFT_HOLD_MARGIN)))
STAGE_SETTINGS_final = SHIFT_HOLD_MARGIN

$(BUILD)/12_eco_func.odb $(BUILD)/final.odb: $(NPC_PADDING)

eco: $(BUILD)/final.odb

# GDS: the final DEF with the kit's cell layouts and the SRAM's merged in
SRAM_GDS = $(KIT)/sky130_sram_macros/gds/$(SRAM).gds

gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.odb scripts/gds.py
	GDS_LYT=$(PLATFORM)/sky130hd.lyt GDS_DEF=$(BUILD)/final.def GDS_LEFS="$(LEF_FILES)" \
	  GDS_CELLS="$(CELL_GDS) $(SRAM_GDS)" GDS_OUT=$@ \
	  $(PYTHON_EXE) scripts/gds.py > $(REPORTS)/gds.log 2>&1 || (tail -20 $(REPORTS)/gds.log; rm -f $@; exit 1)
	tail -1 $(REPORTS)/gds.log

# parasitics at the slow (maximum RC), typical and fast (minimum RC) corners
RC_RULES = slow $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
           typical $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
           fast $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# OpenROAD extracts from the DEF, as sign-off does: the layout tool's own extraction gave 4 to 9%
# more capacitance with the same rules (runs/handoff.rst).
$(BUILD)/%_slow.spef $(BUILD)/%_typical.spef $(BUILD)/%_fast.spef &: $(BUILD)/%.odb $(call content,flow/extract.tcl) $(call settings,extract)
	STAGE_DEF=$(BUILD)/$*.def RC_RULES="$(RC_RULES)" openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(REPORTS)/extract_$*.log 2>&1 \
	  || (tail -20 $(REPORTS)/extract_$*.log; exit 1)

# routed timing in both modes at both corners
routed-timing: $(REPORTS)/routed_func.txt $(REPORTS)/routed_shift.txt

$(REPORTS)/routed_%.txt: $(BUILD)/11_routed.odb $(BUILD)/11_routed_slow.spef flow/report_timing.tcl constraints/%.sdc constraints/common.sdc
	STAGE_IN=$< SDC_FILE=constraints/$*.sdc TIMING_NAME=routed_$* CORNERS="slow fast" CLOCK_TREE_BUILT=1 \
	  SPEF_FILES="slow $(BUILD)/11_routed_slow.spef fast $(BUILD)/11_routed_fast.spef" \
	  $(LAYOUT) flow/report_timing.tcl > $(REPORTS)/timing_routed_$*.log 2>&1 || (tail -20 $(REPORTS)/timing_routed_$*.log; exit 1)
	$(call check_constraints_log,$(REPORTS)/timing_routed_$*.log)
	cat $@

# final timing in both modes at both corners
final-timing: $(REPORTS)/final_func.txt $(REPORTS)/final_shift.txt

$(REPORTS)/final_%.txt: $(BUILD)/final.odb $(BUILD)/final_slow.spef flow/report_timing.tcl constraints/%.sdc constraints/common.sdc
	STAGE_IN=$< SDC_FILE=constraints/$*.sdc TIMING_NAME=final_$* CORNERS="slow fast" CLOCK_TREE_BUILT=1 \
	  SPEF_FILES="slow $(BUILD)/final_slow.spef fast $(BUILD)/final_fast.spef" \
	  $(LAYOUT) flow/report_timing.tcl > $(REPORTS)/timing_final_$*.log 2>&1 || (tail -20 $(REPORTS)/timing_final_$*.log; exit 1)
	$(call check_constraints_log,$(REPORTS)/timing_final_$*.log)
	cat $@

# skew and insertion delay per domain at the slow corner, SRAM clock pins included
CLOCK_MAX_SKEW    ?= 0.6
CLOCK_MAX_LATENCY ?= 3.5

clock-report: $(BUILD)/final.odb $(BUILD)/final_slow.spef scripts/clock_report.tcl
	for mode in func shift; do \
	  STAGE_IN=$(BUILD)/final.odb SDC_FILE=constraints/$$mode.sdc SPEF_FILE=$(BUILD)/final_slow.spef \
	    CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_MAX_LATENCY=$(CLOCK_MAX_LATENCY) \
	    $(LAYOUT) scripts/clock_report.tcl > $(REPORTS)/clock_$$mode.log 2>&1; echo $$? > $(REPORTS)/clock_$$mode.status; \
	  echo "mode $$mode"; grep -v '^\[\|^read \|^wrote \|^generated-by' $(REPORTS)/clock_$$mode.log; \
	done; ! grep -qv '^0$$' $(REPORTS)/clock_func.status $(REPORTS)/clock_shift.status

# the clock check must refuse the layout under a skew limit of 50 ps
clock-report-fault: $(BUILD)/final.odb $(BUILD)/final_slow.spef scripts/clock_report.tcl
	! STAGE_IN=$(BUILD)/final.odb SDC_FILE=constraints/func.sdc SPEF_FILE=$(BUILD)/final_slow.spef \
	  CLOCK_MAX_SKEW=0.05 CLOCK_MAX_LATENCY=$(CLOCK_MAX_LATENCY) \
	  $(LAYOUT) scripts/clock_report.tcl > $(REPORTS)/clock_fault.log 2>&1
	grep '^FAIL' $(REPORTS)/clock_fault.log

# utilization of the placed core
utilization: $(BUILD)/final.odb scripts/utilization.tcl
	STAGE_IN=$< $(LAYOUT) scripts/utilization.tcl 2>&1 | grep -v '^read \|^generated-by'

# hand-off views: GDS, abstract LEF, routed netlist, Liberty and SPEF per corner, SDC per mode and corner
HANDOFF = $(BUILD)/handoff
VIEW_CORNERS = slow typical fast
TYPICAL_CELL_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
slow_VIEW_LIBS = $(CELL_LIB) $(SRAM_LIB_COPY)
typical_VIEW_LIBS = $(TYPICAL_CELL_LIB) $(SRAM_LIB_COPY)
fast_VIEW_LIBS = $(FAST_CELL_LIB) $(SRAM_LIB_COPY)

# the views of the layout in BUILD
layout-views: $(HANDOFF)/dprx.gds $(HANDOFF)/dprx.lef $(HANDOFF)/dprx.v $(HANDOFF)/dprx_pg.v \
       $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/dprx_$(corner).lib $(HANDOFF)/dprx_$(corner).spef) \
       $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/dprx_$(mode)_$(corner).sdc))

$(HANDOFF)/dprx.gds: $(BUILD)/final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/dprx_%.spef: $(BUILD)/final_slow.spef
	mkdir -p $(dir $@)
	cp $(BUILD)/final_$*.spef $@

$(HANDOFF)/dprx.v $(HANDOFF)/dprx_pg.v $(HANDOFF)/dprx.lef &: $(BUILD)/final.odb flow/handoff.tcl
	mkdir -p $(HANDOFF)
	STAGE_IN=$< HANDOFF=$(HANDOFF) $(LAYOUT) flow/handoff.tcl > $(REPORTS)/handoff.log 2>&1 || (tail -20 $(REPORTS)/handoff.log; exit 1)

# SDC of each mode at each corner (dprx_<mode>_<corner>.sdc), resolved by OpenROAD from the DEF as
# sign-off resolves it. The layout tool's own version of the reference-register procedure chose
# other registers, which left shift-mode port slacks up to 9.4 ps above sign-off's.
$(HANDOFF)/dprx_%.sdc: $(BUILD)/final.odb $(BUILD)/final_slow.spef flow/mode_sdc.tcl constraints/func.sdc constraints/shift.sdc constraints/common.sdc
	mkdir -p $(HANDOFF)
	STAGE_DEF=$(BUILD)/final.def SDC_FILE=constraints/$(firstword $(subst _, ,$*)).sdc SPEF_FILE=$(BUILD)/final_$(lastword $(subst _, ,$*)).spef \
	  VIEW_LIB_FILES="$($(lastword $(subst _, ,$*))_VIEW_LIBS)" SDC_OUT=$@ \
	  openroad -no_splash -threads $(THREADS) -exit flow/mode_sdc.tcl > $(REPORTS)/sdc_$*.log 2>&1 || (tail -20 $(REPORTS)/sdc_$*.log; exit 1)
	$(call check_constraints_log,$(REPORTS)/sdc_$*.log)

# The timing views come from constraints without the port drivers, which would count into every arc.
VIEW_CONSTRAINTS = $(HANDOFF)/constraints/func.sdc $(HANDOFF)/constraints/shift.sdc

$(VIEW_CONSTRAINTS) &: constraints/func.sdc constraints/shift.sdc constraints/common.sdc
	mkdir -p $(HANDOFF)/constraints
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/constraints/
	sed -e '/set_driving_cell/d' constraints/common.sdc > $(HANDOFF)/constraints/common.sdc

# Each corner's view takes two sessions of its own: the shift mode's model first, then the
# functional model, into which the scan_clk arcs of the first are copied.
$(HANDOFF)/dprx_%.lib: $(BUILD)/final.odb $(BUILD)/final_slow.spef flow/timing_view.tcl flow/view_tables.tcl $(VIEW_CONSTRAINTS)
	STAGE_IN=$< SDC_FILE=$(HANDOFF)/constraints/shift.sdc SPEF_FILE=$(BUILD)/final_$*.spef VIEW_CORNER=$* \
	  VIEW_LIB_FILES="$($*_VIEW_LIBS)" VIEW_OUT=$(BUILD)/views/dprx_$*_shift.lib \
	  $(LAYOUT) flow/timing_view.tcl > $(REPORTS)/view_$*_shift.log 2>&1 || (tail -20 $(REPORTS)/view_$*_shift.log; exit 1)
	$(call check_constraints_log,$(REPORTS)/view_$*_shift.log)
	STAGE_IN=$< SDC_FILE=$(HANDOFF)/constraints/func.sdc SPEF_FILE=$(BUILD)/final_$*.spef VIEW_CORNER=$* \
	  VIEW_LIB_FILES="$($*_VIEW_LIBS)" VIEW_OUT=$@ VIEW_ADD=$(BUILD)/views/dprx_$*_shift.lib VIEW_ADD_CLOCK=scan_clk \
	  $(LAYOUT) flow/timing_view.tcl > $(REPORTS)/view_$*.log 2>&1 || (tail -20 $(REPORTS)/view_$*.log; exit 1)
	$(call check_constraints_log,$(REPORTS)/view_$*.log)

# placed timing in both modes
timing: $(REPORTS)/placed_func.txt $(REPORTS)/placed_shift.txt

$(REPORTS)/placed_%.txt: $(BUILD)/7_placed.odb flow/report_timing.tcl constraints/%.sdc constraints/common.sdc
	STAGE_IN=$< SDC_FILE=constraints/$*.sdc TIMING_NAME=placed_$* $(LAYOUT) flow/report_timing.tcl > $(REPORTS)/timing_$*.log 2>&1 \
	  || (tail -20 $(REPORTS)/timing_$*.log; exit 1)
	$(call check_constraints_log,$(REPORTS)/timing_$*.log)
	cat $@

# trial global route of the placed design
congestion: $(REPORTS)/placed_congestion.rpt

$(REPORTS)/placed_congestion.rpt: $(BUILD)/7_placed.odb flow/congestion.tcl
	STAGE_IN=$< $(LAYOUT) flow/congestion.tcl > $(REPORTS)/congestion.log 2>&1 || (tail -20 $(REPORTS)/congestion.log; exit 1)
	$(call check_constraints_log,$(REPORTS)/congestion.log)
	grep -A9 'Final congestion report' $(REPORTS)/congestion.log

# picture of the placed layout
picture: runs/placed.png

runs/placed.png: $(BUILD)/7_placed.odb scripts/picture.tcl
	PICTURE_DEF=$(BUILD)/7_placed.def PICTURE=$(abspath $@) PICTURE_RESOLUTION=3 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/picture.tcl > $(REPORTS)/picture.log 2>&1 || (tail -5 $(REPORTS)/picture.log; exit 1)

# cell density and global-route overflow of the routed layout, routed again globally from its
# placement with the flow's settings
maps: runs/final_density.png runs/final_congestion.png

runs/final_density.png runs/final_congestion.png &: $(BUILD)/final.odb scripts/heatmaps.tcl scripts/heatmaps.py
	PICTURE_DEF=$(BUILD)/final.def PICTURE_REPORT=$(REPORTS)/final_congestion.rpt \
	  $(LAYOUT) scripts/heatmaps.tcl > $(REPORTS)/heatmaps.log 2>&1 || (tail -5 $(REPORTS)/heatmaps.log; exit 1)
	$(PYTHON) scripts/heatmaps.py $(BUILD)/final.def $(REPORTS)/final_congestion.rpt runs/final $(CELL_LEF) $(SRAM_LEF_COPY)

# picture of the routed layout for the run records
routed-pictures: runs/routed.png

runs/routed.png: $(BUILD)/final.odb scripts/picture.tcl
	PICTURE_DEF=$(BUILD)/final.def PICTURE=$(abspath runs/routed.png) PICTURE_RESOLUTION=3.4 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/picture.tcl > $(REPORTS)/picture_routed.log 2>&1 || (tail -5 $(REPORTS)/picture_routed.log; exit 1)

# the clock tree stage's check, on its database, and refusing the placed database, which has no tree
check-trees: $(BUILD)/8_cts.odb flow/check_trees.tcl scripts/check_trees.tcl
	STAGE_IN=$< $(LAYOUT) scripts/check_trees.tcl > $(REPORTS)/check_trees.txt 2>&1; status=$$?; \
	  grep -v '^read \|^generated-by' $(REPORTS)/check_trees.txt; exit $$status

check-trees-fault: $(BUILD)/7_placed.odb flow/check_trees.tcl scripts/check_trees.tcl
	! STAGE_IN=$< $(LAYOUT) scripts/check_trees.tcl > $(REPORTS)/check_trees_fault.txt 2>&1
	grep '^FAIL  clock pin .* is not on a built tree' $(REPORTS)/check_trees_fault.txt | head -3

# picture of the released layout for the README, about 800 pixels wide
layout-picture: runs/layout.png

runs/layout.png: $(BUILD)/final.odb scripts/picture.tcl
	PICTURE_DEF=$(BUILD)/final.def PICTURE=$(abspath $@) PICTURE_RESOLUTION=3.3 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/picture.tcl > $(REPORTS)/picture_layout.log 2>&1 || (tail -5 $(REPORTS)/picture_layout.log; exit 1)

# the check must refuse a layout whose falling-edge capture flop takes its scan input straight from
# the rising-edge flop ahead of it, its lock-up latch passed by
check-floorplan-lockup-fault: $(BUILD)/7_placed.odb tests/cases/bypass_lockup.py
	$(OPENROAD_PYTHON) tests/cases/bypass_lockup.py $(BUILD)/7_placed.def $(BUILD)/no_lockup.def > $(REPORTS)/no_lockup.log 2>&1 \
	  || (cat $(REPORTS)/no_lockup.log; exit 1)
	grep '^passed by' $(REPORTS)/no_lockup.log
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/no_lockup.def > $(REPORTS)/check_floorplan_lockup_fault.txt 2>&1
	grep '^FAIL' $(REPORTS)/check_floorplan_lockup_fault.txt
	test "$$(grep -c '^FAIL' $(REPORTS)/check_floorplan_lockup_fault.txt)" -eq 1
	grep -q '^FAIL  chain [0-9] has a lock-up latch wherever its clock edge changes from rise to fall: no lock-up ahead of' $(REPORTS)/check_floorplan_lockup_fault.txt

# sign-off's early checks: constraints in both modes and the taps, on the placed DEF
early: $(BUILD)/7_placed.odb
	signoff run signoff/dprx.toml --early $(BUILD)/7_placed.def

# the placed netlist against the RTL
equivalence: $(BUILD)/7_placed.odb
	$(call equivalence_check,$(realpath $(BUILD))/equivalence,$(BUILD)/7_placed.v)

# floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/7_placed.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/7_placed.def > $(REPORTS)/check_floorplan.txt 2>&1; \
	  status=$$?; grep -v '^\[\|^read ' $(REPORTS)/check_floorplan.txt | grep -v '^pass' ; exit $$status

# the check must refuse a layout with a macro of row A left unmirrored
check-floorplan-fault: $(BUILD)/7_placed.odb
	sed -f tests/cases/unmirrored_bank.sed $(BUILD)/7_placed.def > $(BUILD)/unmirrored.def
	grep -q 'u_line_buffer_a.u_bank0.u_macro sky130_sram.* N ;' $(BUILD)/unmirrored.def
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/unmirrored.def > $(REPORTS)/check_floorplan_fault.txt 2>&1
	grep '^FAIL' $(REPORTS)/check_floorplan_fault.txt
	grep -q '^FAIL  row A is MX' $(REPORTS)/check_floorplan_fault.txt

# Sign-off of the released layout: the tree's full flow from synthesis to the GDS and its hand-off
# views, then the sign-off command and the project's own checks on them. Each runs even if one
# before it fails.
OWN_CHECKS = clock-report utilization scan-sim fourstate idle-power
OWN_FOURSTATE_TESTS ?= restart_a restart_b workload link_status short_loss msa_read
OWN_CHECK_FILES = SCAN_NETLIST=$(HANDOFF)/dprx.v SCAN_REPORT=$(REPORTS)/scan_chains.txt \
                  POWER_NETLIST=$(HANDOFF)/dprx.v POWER_SPEF=$(BUILD)/final_slow.spef \
                  FOURSTATE_TESTS="$(OWN_FOURSTATE_TESTS)"

# SIGNOFF_FLAGS=--release makes it the release run, which compares its figures with runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: layout views check-views own-checks

layout: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/final_slow.spef

views: layout
	$(MAKE) --no-print-directory layout-views

check-views:
	$(MAKE) --no-print-directory layout-check-views

own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; $(MAKE) --no-print-directory $$check $(OWN_CHECK_FILES) || status=1; \
	done; exit $$status

signoff:
	$(MAKE) --no-print-directory views
	mkdir -p $(REPORTS)
	signoff run signoff/dprx.toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); echo $$? > $(REPORTS)/signoff.status
	status=0; $(MAKE) --no-print-directory own-checks || status=1; \
	  grep -qx 0 $(REPORTS)/signoff.status && exit $$status; exit 1

# CI: synthesis, the flow through placement and the clock tree stage, and every check on their results
CI_STEPS = synth place timing equivalence early check-floorplan check-floorplan-fault check-floorplan-lockup-fault \
           cts check-trees check-trees-fault
include ci.mk
include tests/checks.mk
include handoff.mk

clean-layout:
	rm -f $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.spef $(BUILD)/*.guide $(BUILD)/*.gds $(BUILD)/floorplan.tcl
	rm -rf $(HANDOFF)
