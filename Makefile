# nemesia-mvr: synthesis and layout of the level mvr

DESIGN_JSON := design.json
design = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)"))["$(1)"]; \
    print(value if isinstance(value, str) else " ".join(value))')
TOP := $(call design,top)
RTL_FILES := $(call design,files)
SRAMS := $(call design,macros)

# Top parameters other than the RTL's defaults, such as NUM_LANES=5
PARAMETERS ?=

BUILD := build/flow
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps
THREADS := 8

# Kit views: technology and standard cells as the flow platform packs them, which sign-off reads too, and the
# SRAMs from the kit itself
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEFS := $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAMS:%=$(SRAM_VIEWS)/lef/%.lef)
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAMS:%=$(SRAM_VIEWS)/lib/%_slow_1p08V_125C.lib)
FAST_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAMS:%=$(SRAM_VIEWS)/lib/%_fast_1p32V_m55C.lib)
PLATFORM_RC := $(PLATFORM)/setRC.tcl

# Constraints
FUNC_SDC := constraints/mvr_func.sdc
SHIFT_SDC := constraints/mvr_shift.sdc
SDC_FILES := constraints/mvr_common.sdc $(FUNC_SDC) $(SHIFT_SDC)

# Cells that synthesis may not use: scan twins (scan comes later), delay, fill, decap and antenna cells, and the
# kit's own exclusions
DONT_USE := sg13g2_sdf* sg13g2_dly* sg13g2_fill* sg13g2_decap* sg13g2_antennanp sg13g2_lgcp_1 sg13g2_sighold \
    sg13g2_dfrbp_2

SETTINGS := flow/floorplan.toml
PYTHON_LIBRARY := flow/design_data.py
PLACED := $(BUILD)/5_detail_place
CI_PLACED := $(BUILD)/4_scan_global_place

export FLOW_BUILD := $(BUILD)
export FLOW_THREADS := $(THREADS)
export TECH_LEF CELL_LEFS SLOW_LIBS FAST_LIBS PLATFORM_RC FUNC_SDC
export DESIGN_TOP := $(TOP)
export PYTHONDONTWRITEBYTECODE := 1

include tools/flow.mk

.PHONY: all synth floorplan pdn place reports picture ci-flow check-floorplan check-floorplan-case \
    check-constraints-case early clean-flow \
    FORCE
all: place reports picture
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(PLACED).odb

# A stage runs again only when the content of its inputs changes: each stamp holds their hashes and is
# rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_VALUES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F:.sha=): inputs changed"; fi
endef

# Synthesis
$(STAMPS)/1_synth.sha: STAMP_VALUES = $(TOP) $(PARAMETERS) $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEFS) $(DONT_USE) $(THREADS)
$(STAMPS)/1_synth.sha: $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) FORCE
	$(stamp)

$(BUILD)/1_synth.v: $(STAMPS)/1_synth.sha
	@mkdir -p $(LOGS) $(REPORTS)
	$(synthesize)
	python3 flow/unit_cells.py --netlist $@ --lef $(TECH_LEF) $(CELL_LEFS) --out $(REPORTS)/1_synth_units.rpt

# Floorplan, pins and scan flip-flops
$(STAMPS)/2_floorplan.sha: STAMP_VALUES = $(CELL_LEFS)
$(STAMPS)/2_floorplan.sha: $(BUILD)/1_synth.v flow/floorplan.py flow/pins.py $(PYTHON_LIBRARY) $(SETTINGS) \
    flow/setup.tcl flow/2_floorplan.tcl flow/scan_swap.tcl FORCE
	$(stamp)

$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan.sha
	python3 flow/floorplan.py --netlist $(BUILD)/1_synth.v --lef $(TECH_LEF) $(CELL_LEFS) --settings $(SETTINGS) \
	    --json $(BUILD)/floorplan.json --tcl $(BUILD)/floorplan.tcl
	python3 flow/pins.py --floorplan $(BUILD)/floorplan.json --settings $(SETTINGS) --tcl $(BUILD)/pins.tcl \
	    --json $(BUILD)/pins.json
	$(call layout,flow/2_floorplan.tcl,2_floorplan)

# Supply grid
$(STAMPS)/3_pdn.sha: $(BUILD)/2_floorplan.odb flow/grid.py $(PYTHON_LIBRARY) $(SETTINGS) flow/setup.tcl \
    flow/3_pdn.tcl FORCE
	$(stamp)

$(BUILD)/3_pdn.odb: $(STAMPS)/3_pdn.sha
	python3 flow/grid.py --floorplan $(BUILD)/floorplan.json --settings $(SETTINGS) --tcl $(BUILD)/grid.tcl \
	    --json $(REPORTS)/grid.json
	$(call layout,flow/3_pdn.tcl,3_pdn)

# Global placement and scan chains
$(STAMPS)/4_scan_global_place.sha: STAMP_VALUES = $(PLATFORM_RC)
$(STAMPS)/4_scan_global_place.sha: $(BUILD)/3_pdn.odb flow/setup.tcl flow/4_scan_global_place.tcl \
    flow/scan_stitch.tcl $(SDC_FILES) FORCE
	$(stamp)

$(CI_PLACED).odb: $(STAMPS)/4_scan_global_place.sha
	$(call layout,flow/4_scan_global_place.tcl,4_scan_global_place)

# Detailed placement
$(STAMPS)/5_detail_place.sha: STAMP_VALUES = $(PLATFORM_RC)
$(STAMPS)/5_detail_place.sha: $(CI_PLACED).odb flow/setup.tcl flow/5_detail_place.tcl $(SDC_FILES) FORCE
	$(stamp)

$(PLACED).odb: $(STAMPS)/5_detail_place.sha
	$(call layout,flow/5_detail_place.tcl,5_detail_place)
	python3 flow/unit_cells.py --netlist $(PLACED).v --lef $(TECH_LEF) $(CELL_LEFS) \
	    --out $(REPORTS)/5_detail_place_units.rpt

# Placed timing in both modes: setup at the slow corner, hold at the fast corner
TIMING_RUNS := func_slow func_fast shift_slow shift_fast
reports: $(REPORTS)/5_detail_place_summary.txt
$(REPORTS)/5_detail_place_summary.txt: $(TIMING_RUNS:%=$(REPORTS)/5_detail_place_%.summary)
	cat $^ $(REPORTS)/5_detail_place_units.rpt > $@
	cat $@
$(REPORTS)/5_detail_place_%.summary: $(PLACED).odb flow/report_timing.tcl $(SDC_FILES)
	$(call layout_report,5_detail_place,$*)

# Picture of the placed design; the layout tool draws none, so OpenROAD reads the DEF.
picture: $(REPORTS)/5_detail_place.png
$(REPORTS)/5_detail_place.png: $(PLACED).odb flow/picture.tcl
	PICTURE_DEF=$(PLACED).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	    > $(LOGS)/picture.log 2>&1

# Floorplan and scan targets of a placed DEF
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings $(SETTINGS) --limits signoff/mvr.limits.toml \
    --lef $(TECH_LEF) $(CELL_LEFS) --def

# The floorplan check must reject the misplaced case.
FLOORPLAN_CASE := tests/cases/floorplan/misplaced.def
check-floorplan-case:
	@if $(CHECK_FLOORPLAN) $(FLOORPLAN_CASE) > $(REPORTS)/floorplan_case.txt 2>&1; then \
	    cat $(REPORTS)/floorplan_case.txt; echo "the floorplan check passed $(FLOORPLAN_CASE)"; exit 1; fi
	@echo "floorplan check: misplaced case rejected with $$(grep -c '^FAIL' $(REPORTS)/floorplan_case.txt) faults"

# The layout check must reject a constraint that matches nothing.
CONSTRAINTS_CASE := tests/cases/floorplan/unmatched_constraint.sdc
check-constraints-case: $(CI_PLACED).odb
	@if $(call layout_check,case,$(CONSTRAINTS_CASE),4_scan_global_place,0) > /dev/null; then \
	    echo "the layout check passed $(CONSTRAINTS_CASE)"; exit 1; fi
	@grep -q "constraint matches nothing: get_ports scan_enable" $(LOGS)/4_scan_global_place_case_check.log
	@echo "layout check: $(CONSTRAINTS_CASE) rejected"

# Continuous integration: synthesis through global placement, then the checks
ci-flow: $(CI_PLACED).odb
	$(call layout_check,func,$(FUNC_SDC),4_scan_global_place,0)
	$(call layout_check,shift,$(SHIFT_SDC),4_scan_global_place,0)
	$(CHECK_FLOORPLAN) $(CI_PLACED).def
	$(MAKE) --no-print-directory check-floorplan-case check-constraints-case

check-floorplan: $(PLACED).odb
	$(call layout_check,func,$(FUNC_SDC),5_detail_place,1)
	$(call layout_check,shift,$(SHIFT_SDC),5_detail_place,1)
	$(CHECK_FLOORPLAN) $(PLACED).def --legal

# Early sign-off of constraints and taps on what continuous integration places
early: $(CI_PLACED).odb
	signoff run signoff/mvr.toml --early $(CI_PLACED).def --out build/signoff/mvr.early

clean-flow:
	rm -rf $(BUILD)
