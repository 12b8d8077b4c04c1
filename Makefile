# dprx build: synthesis, layout through placement, checks

include tools/tools.mk
include flow/config.mk

PYTHON   ?= python3
BUILD    ?= build/dprx
RTL_LIST ?= rtl/files.f
RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@#.*@@' $(RTL_LIST))

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT       = $(PDK_ROOT)/sky130A/libs.ref
PLATFORM  = $(FLOW_HOME)/platforms/sky130hd
CELL_LIB  = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM      = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB  = $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF  = $(KIT)/sky130_sram_macros/lef/$(SRAM).lef
TECH_LEF  = $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF  = $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
SRAM_LIB_COPY = $(BUILD)/views/$(SRAM).lib

# Cells synthesis may not use: probe cells (metal on every layer), the low-power cells of
# other supplies, scan and enable flops (the flow swaps in scan flops itself), three-state
# drivers and the delay cells that hold repair keeps for itself.
DONT_USE = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* \
           sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__ebuf* \
           sky130_fd_sc_hd__einv* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* \
           sky130_fd_sc_hd__clkdlybuf*

LIB_FILES    = $(CELL_LIB) $(SRAM_LIB_COPY)
LEF_FILES    = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
SDC_FILE     = constraints/func.sdc
PLATFORM_DIR = $(PLATFORM)
REPORTS      = $(BUILD)/reports
OPENROAD_PYTHON = openroad -python -no_splash -exit

export PDK_ROOT FLOW_HOME LIB_FILES LEF_FILES SDC_FILE PLATFORM_DIR REPORTS
export CORE_UTILIZATION DIE_ASPECT CORE_MARGIN DIE_AREA PLACE_SITE MACRO_GAP EAST_STRIP MACRO_HALO
export MACRO_TOP_GRID MACRO_TOP_ABOVE CHANNEL_SHARES IO_PLACER_H IO_PLACER_V PIN_MIN_DISTANCE
export PDN_STRAP_WIDTH PDN_MET4_PITCH PDN_MET5_PITCH TAP_CELL_NAME TAPCELL_DISTANCE PLACE_DENSITY GPL_TIMING_DRIVEN
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT SCAN_CHAINS SCAN_GROUP_SIZE SYNC_STAGE_PATTERN

.PHONY: all synth floorplan place timing congestion picture early equivalence check-floorplan check-floorplan-fault ci clean-layout

all: place

# SRAM view without the 40 ps input slew limit
$(SRAM_LIB_COPY): $(SRAM_LIB)
	mkdir -p $(dir $@)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(RTL_FILES) $(RTL_LIST) constraints/func.sdc constraints/common.sdc tools/synth.tcl $(SRAM_LIB_COPY)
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

$(BUILD)/floorplan.tcl: $(BUILD)/synth.v scripts/floorplan.py flow/config.mk
	FLOORPLAN_LEFS="$(LEF_FILES)" FLOORPLAN_NETLIST=$< FLOORPLAN_TCL=$@ FLOORPLAN_JSON=$(BUILD)/floorplan.json \
	$(OPENROAD_PYTHON) scripts/floorplan.py > $(REPORTS)/floorplan_script.log 2>&1 || (tail -20 $(REPORTS)/floorplan_script.log; exit 1)

$(BUILD)/1_floorplan.odb: $(BUILD)/floorplan.tcl flow/floorplan.tcl flow/save.tcl flow/config.mk constraints/func.sdc constraints/common.sdc
	NETLIST=$(BUILD)/synth.v FLOORPLAN_TCL=$< STAGE_OUT=$@ $(LAYOUT) flow/floorplan.tcl > $(REPORTS)/1_floorplan.log 2>&1 \
	  || (tail -20 $(REPORTS)/1_floorplan.log; exit 1)
	$(call check_constraints_log,$(REPORTS)/1_floorplan.log)

define stage
$(BUILD)/$(1).odb: $(BUILD)/$(2).odb flow/$(3).tcl flow/open.tcl flow/save.tcl flow/checks.tcl flow/config.mk
	STAGE_IN=$$< STAGE_OUT=$$@ SCAN_REPORT=$(REPORTS)/scan_chains.txt $(LAYOUT) flow/$(3).tcl > $(REPORTS)/$(1).log 2>&1 \
	  || (tail -20 $(REPORTS)/$(1).log; rm -f $$@; exit 1)
	$$(call check_constraints_log,$(REPORTS)/$(1).log)
endef

$(eval $(call stage,2_taps,1_floorplan,taps))
$(eval $(call stage,3_pdn,2_taps,pdn))
$(eval $(call stage,4_scan,3_pdn,scan_swap))
$(eval $(call stage,5_global,4_scan,global_place))
$(eval $(call stage,6_stitch,5_global,scan_stitch))
$(eval $(call stage,7_placed,6_stitch,detail_place))

# placed timing in both modes
timing: $(REPORTS)/placed_func.txt $(REPORTS)/placed_shift.txt

$(REPORTS)/placed_%.txt: $(BUILD)/7_placed.odb flow/report_timing.tcl constraints/%.sdc constraints/common.sdc
	STAGE_IN=$< SDC_FILE=constraints/$*.sdc MODE=$* $(LAYOUT) flow/report_timing.tcl > $(REPORTS)/timing_$*.log 2>&1 \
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

# CI: synthesis, the flow through placement, and every check on its result
CI_STEPS = synth place timing equivalence early check-floorplan check-floorplan-fault
ci: $(CI_STEPS)

print-ci-steps:
	@echo $(CI_STEPS)

clean-layout:
	rm -f $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/floorplan.tcl
