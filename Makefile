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
PLATFORM_RCX := $(PLATFORM)/rcx_patterns.rules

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
FINAL := $(BUILD)/9_final
CI_PLACED := $(BUILD)/4_scan_global_place

export FLOW_BUILD := $(BUILD)
export FLOW_THREADS := $(THREADS)

# Flow settings that a build may give, each exported only when set:
#   FLOW_MAX_FANOUT        loads that repair, the scan-enable tree and the clock leaves may put on a net; unset, the
#                          kit's limit of 8
#   FLOW_SRAM_READ_BUFFER  cell that takes the place of a smallest buffer on SRAM read data after repair
#   FLOW_SRAM_HOLD_GUARD   hold in ns that the repair on the global routes adds at the SRAM inputs alone
#   FLOW_SRAM_LEAF_ALONE   1 gives each SRAM clock pin a clock leaf of its own
FLOW_SETTINGS := FLOW_MAX_FANOUT FLOW_SRAM_READ_BUFFER FLOW_SRAM_HOLD_GUARD FLOW_SRAM_LEAF_ALONE
$(foreach setting,$(FLOW_SETTINGS),$(if $($(setting)),$(eval export $(setting))))
export TECH_LEF CELL_LEFS SLOW_LIBS FAST_LIBS PLATFORM_RC PLATFORM_RCX FUNC_SDC
export DESIGN_TOP := $(TOP)
export PYTHONDONTWRITEBYTECODE := 1

include tools/flow.mk

.PHONY: all synth floorplan pdn place clock_tree global_route detail_route final gds reports picture ci-flow \
    check-floorplan check-floorplan-case check-constraints-case early clean-flow \
    FORCE
all: gds reports picture
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(PLACED).odb
clock_tree: $(BUILD)/6_clock_tree.odb
global_route: $(BUILD)/7_global_route.odb
detail_route: $(BUILD)/8_detail_route.odb
final: $(FINAL).odb
gds: $(FINAL).gds

# A stage runs again only when the content of its inputs changes: each stamp holds their hashes and is
# rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_VALUES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F:.sha=): inputs changed"; fi
endef

# Synthesis
$(STAMPS)/1_synth.sha: STAMP_VALUES = $(TOP) $(PARAMETERS) $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEFS) $(DONT_USE) $(THREADS)
$(STAMPS)/1_synth.sha: $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(SYNTH_INCLUDES) FORCE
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

# The floorplan's settings for the later stages (regions, routing layers, scan), written with the floorplan
$(BUILD)/floorplan.tcl: $(BUILD)/2_floorplan.odb ;

# Supply grid
GRID_WORKLOAD := flow/grid_workload.csv
$(STAMPS)/3_pdn.sha: $(BUILD)/2_floorplan.odb flow/grid.py $(GRID_WORKLOAD) $(PYTHON_LIBRARY) $(SETTINGS) \
    flow/setup.tcl flow/3_pdn.tcl FORCE
	$(stamp)

$(BUILD)/3_pdn.odb: $(STAMPS)/3_pdn.sha
	python3 flow/grid.py --floorplan $(BUILD)/floorplan.json --settings $(SETTINGS) \
	    $(if $(GRID_WORKLOAD),--workload $(GRID_WORKLOAD)) --tcl $(BUILD)/grid.tcl --json $(REPORTS)/grid.json
	$(call layout,flow/3_pdn.tcl,3_pdn)

# Global placement and scan chains. A base built for metal-only changes starts from its spare cells
# (base2/base2.mk).
PLACE_START ?= 3_pdn
export PLACE_START
$(STAMPS)/4_scan_global_place.sha: STAMP_VALUES = $(PLATFORM_RC) $(FLOW_MAX_FANOUT)
$(STAMPS)/4_scan_global_place.sha: $(BUILD)/$(PLACE_START).odb $(BUILD)/floorplan.tcl flow/setup.tcl \
    flow/4_scan_global_place.tcl flow/scan_stitch.tcl $(SDC_FILES) FORCE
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

# Clock tree, with the core clock's trunk built by hand, and timing repair in both modes
$(STAMPS)/6_clock_tree.sha: STAMP_VALUES = $(PLATFORM_RC) $(FLOW_MAX_FANOUT) $(FLOW_SRAM_READ_BUFFER) $(FLOW_SRAM_LEAF_ALONE)
$(STAMPS)/6_clock_tree.sha: $(PLACED).odb $(BUILD)/floorplan.tcl flow/setup.tcl flow/6_clock_tree.tcl \
    flow/clock_trunk.tcl flow/clock_leaves.tcl flow/sram_read_buffers.tcl flow/stage_report.tcl $(SDC_FILES) FORCE
	$(stamp)

$(BUILD)/6_clock_tree.odb: $(STAMPS)/6_clock_tree.sha
	$(call layout,flow/6_clock_tree.tcl,6_clock_tree)
	@cat $(REPORTS)/6_clock_tree_summary.txt

# Global routing, antenna repair and timing repair on the routes
$(STAMPS)/7_global_route.sha: STAMP_VALUES = $(PLATFORM_RC) $(FLOW_MAX_FANOUT) $(FLOW_SRAM_READ_BUFFER) $(FLOW_SRAM_HOLD_GUARD)
$(STAMPS)/7_global_route.sha: $(BUILD)/6_clock_tree.odb $(BUILD)/floorplan.tcl flow/setup.tcl \
    flow/7_global_route.tcl flow/sram_read_buffers.tcl flow/sram_hold_guard.tcl flow/stage_report.tcl $(SDC_FILES) FORCE
	$(stamp)

$(BUILD)/7_global_route.odb: $(STAMPS)/7_global_route.sha
	$(call layout,flow/7_global_route.tcl,7_global_route)
	$(call route_figures,7_global_route)
	@cat $(REPORTS)/7_global_route_summary.txt

# Detailed routing
$(STAMPS)/8_detail_route.sha: STAMP_VALUES = $(PLATFORM_RC) $(PLATFORM_RCX)
$(STAMPS)/8_detail_route.sha: $(BUILD)/7_global_route.odb $(BUILD)/floorplan.tcl flow/setup.tcl \
    flow/8_detail_route.tcl flow/stage_report.tcl $(SDC_FILES) FORCE
	$(stamp)

$(BUILD)/8_detail_route.odb: $(STAMPS)/8_detail_route.sha
	$(call layout,flow/8_detail_route.tcl,8_detail_route)
	@cat $(REPORTS)/8_detail_route_summary.txt

# Fill, supply connections and the final views
$(STAMPS)/9_final.sha: STAMP_VALUES = $(PLATFORM_RC) $(PLATFORM_RCX)
$(STAMPS)/9_final.sha: $(BUILD)/8_detail_route.odb flow/setup.tcl flow/9_final.tcl flow/final_checks.tcl \
    flow/stage_report.tcl $(SDC_FILES) FORCE
	$(stamp)

$(FINAL).odb: $(STAMPS)/9_final.sha
	$(call layout,flow/9_final.tcl,9_final)
	@cat $(REPORTS)/9_final_summary.txt

# Layout stream: the kit's cell and SRAM layouts merged with the routed DEF
CELL_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAMS:%=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/%.gds)
$(FINAL).gds: $(FINAL).odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $(FINAL).def --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) \
	    --layer-map $(PLATFORM)/sg13g2.map --top $(TOP) --out $@ > $(LOGS)/9_final_gds.log 2>&1 \
	    || { tail -20 $(LOGS)/9_final_gds.log; exit 1; }
	@tail -2 $(LOGS)/9_final_gds.log

# Placed timing in both modes: setup at the slow corner, hold at the fast corner
TIMING_RUNS := func_slow func_fast shift_slow shift_fast
reports: $(REPORTS)/5_detail_place_summary.txt
$(REPORTS)/5_detail_place_summary.txt: $(TIMING_RUNS:%=$(REPORTS)/5_detail_place_%.summary)
	cat $^ $(REPORTS)/5_detail_place_units.rpt > $@
	cat $@
$(REPORTS)/5_detail_place_%.summary: $(PLACED).odb flow/report_timing.tcl $(SDC_FILES)
	$(call layout_report,5_detail_place,$*)

# Pictures of the placed and the finished design; the layout tool draws none, so OpenROAD reads the DEF.
picture: $(REPORTS)/5_detail_place.png $(REPORTS)/9_final.png
$(REPORTS)/%.png: $(BUILD)/%.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	    > $(LOGS)/picture_$*.log 2>&1

# Floorplan and scan targets of a placed DEF
FLOORPLAN_LIMITS ?= signoff/mvr.limits.toml
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings $(SETTINGS) --limits $(FLOORPLAN_LIMITS) \
    --lef $(TECH_LEF) $(CELL_LEFS) $(if $(SPARE_PREFIX),--spares $(SPARE_PREFIX)) --def

# The floorplan check must reject the misplaced case.
FLOORPLAN_CASE := tests/cases/floorplan/misplaced.def
check-floorplan-case: $(CI_PLACED).odb
	@if $(CHECK_FLOORPLAN) $(FLOORPLAN_CASE) > $(REPORTS)/floorplan_case.txt 2>&1; then \
	    cat $(REPORTS)/floorplan_case.txt; echo "the floorplan check passed $(FLOORPLAN_CASE)"; exit 1; fi
	@echo "floorplan check: misplaced case rejected with $$(grep -c '^FAIL' $(REPORTS)/floorplan_case.txt) faults"
	@$(CHECK_FLOORPLAN) $(CI_PLACED).def --spares $(SCAN_SPARE_CASE) > $(REPORTS)/floorplan_spare_case.txt 2>&1; \
	    status=$$?; [ $$status -ne 0 ] && grep -q "spare flip-flops lie on a chain" $(REPORTS)/floorplan_spare_case.txt \
	    || { cat $(REPORTS)/floorplan_spare_case.txt; echo "the floorplan check took chained flip-flops as spares"; \
	    exit 1; }
	@echo "floorplan check: the committed settings' flip-flops, named as spares, rejected on their chains"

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

# Checks beyond sign-off: scan shift, reset, clock tree, supply grid and SRAM inputs
CHECKS := build/checks
SRAM_SYNTH := $(BUILD)/1_synth.v
CHECK_THREADS := 4
# The latest stitched netlist and layout: routed, else placed
CHECK_NETLIST ?= $(firstword $(wildcard $(BUILD)/9_final.v $(PLACED).v) $(CI_PLACED).v)
CHECK_DB ?= $(firstword $(wildcard $(BUILD)/9_final.odb $(BUILD)/8_detail_route.odb $(BUILD)/6_clock_tree.odb) \
    $(PLACED).odb)
# $(call signoff_spef,OUT): each corner's parasitics from a sign-off run's folder, for the clock check
signoff_spef = CLOCK_SPEF_slow=$(1)/parasitics/slow_1p08V_125C.spef CLOCK_SPEF_typ=$(1)/parasitics/typ_1p20V_25C.spef \
    CLOCK_SPEF_fast=$(1)/parasitics/fast_1p32V_m40C.spef
# $(call final_inputs,FINAL,SYNTH,IR_OUT[,SPEF_OUT]): the checks' inputs from a release's final stage, its
# synthesized netlist and sign-off's runs on it, the drop analysis from IR_OUT and the parasitics from SPEF_OUT
final_inputs = CHECK_DB=$(1).odb CHECK_NETLIST=$(1).v SRAM_SYNTH=$(2) IR_DIR=$(3)/ir IR_DEF=$(1).def \
    $(call signoff_spef,$(or $(4),$(3)))
TYP_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAMS:%=$(SRAM_VIEWS)/lib/%_typ_1p20V_25C.lib)
SIM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAMS:%=$(SRAM_VIEWS)/verilog/%.v)
RESET_PORTS := $(shell python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); \
    print(" ".join(reset["port"] for reset in [design["reset"]] + design.get("more_resets", [])))')
export TYP_LIBS

.PHONY: checks check-cases check-scan check-scan-case check-reset check-reset-case check-clocks check-clocks-case \
    check-power check-power-case power-sources check-sram-inputs check-sram-inputs-case
checks: check-scan check-reset check-clocks check-power check-sram-inputs
check-cases: check-scan-case check-reset-case check-clocks-case check-power-case check-sram-inputs-case \
    check-handoff-case check-eco-frozen-case check-fill-case check-spares-case check-spares-change-case

# Scan: the chains traced in the netlist, then a pattern shifted through all of them
SCAN_TRACE = python3 scripts/scan_chains.py --liberty $(TYP_LIBS) --settings $(SETTINGS)
SCAN_CASE := tests/cases/scan/open_link.toml
SCAN_LOG := $(CHECKS)/scan/shift.log
SCAN_COPY := $(CHECKS)/scan/open_link.v
SCAN_CASE_LOG := $(CHECKS)/scan/open_link.log
# Spare flip-flops lie on no chain and are listed as spares; the case names chained flip-flops as spares.
SPARE_PREFIX ?=
SCAN_SPARE_CASE := u_ring.u_committed
check-scan:
	@mkdir -p $(CHECKS)/scan
	$(SCAN_TRACE) --netlist $(CHECK_NETLIST) --json $(CHECKS)/scan/chains.json --plusargs $(CHECKS)/scan/chains.f \
	    $(if $(SPARE_PREFIX),--spares $(SPARE_PREFIX))
	@$(call simulate,scan_shift_tb,$(CHECK_NETLIST) scripts/scan_shift_tb.sv,-f $(CHECKS)/scan/chains.f,$(SCAN_LOG)); \
	    status=$$?; grep "^chain\|SCAN" $(SCAN_LOG); \
	    grep -q "^SCAN PASS" $(SCAN_LOG) && [ $$status -eq 0 ]

# Both the trace and the simulation must reject a copy of the netlist with one chain link open.
check-scan-case:
	@mkdir -p $(CHECKS)/scan
	$(SCAN_TRACE) --netlist $(CHECK_NETLIST) --open-link $(SCAN_CASE) --copy $(SCAN_COPY)
	@$(SCAN_TRACE) --netlist $(SCAN_COPY) --plusargs $(CHECKS)/scan/open_link.f \
	    > $(CHECKS)/scan/open_link_trace.txt; status=$$?; grep "FAIL" $(CHECKS)/scan/open_link_trace.txt; \
	    [ $$status -eq 1 ] || { echo "the chain trace did not reject $(SCAN_CASE)"; exit 1; }
	@$(call simulate,scan_shift_tb,$(SCAN_COPY) scripts/scan_shift_tb.sv,-f $(CHECKS)/scan/open_link.f,$(SCAN_CASE_LOG)); \
	    status=$$?; grep "wrong\|SCAN" $(SCAN_CASE_LOG) | grep -v " 0 of "; \
	    [ $$status -ne 0 ] && grep -q "SCAN FAIL" $(SCAN_CASE_LOG) \
	    || { echo "the shift simulation did not reject $(SCAN_CASE)"; exit 1; }
	@echo "scan: $(SCAN_CASE) rejected by the chain trace and by the shift simulation"
	@$(SCAN_TRACE) --netlist $(CHECK_NETLIST) --spares $(SCAN_SPARE_CASE) > $(CHECKS)/scan/spare_case.txt; \
	    status=$$?; grep "FAIL" $(CHECKS)/scan/spare_case.txt; \
	    [ $$status -eq 1 ] && grep -q "^FAIL .* spare flip-flops lie on a chain" $(CHECKS)/scan/spare_case.txt \
	    || { echo "the chain trace did not reject chained flip-flops named as spares"; exit 1; }
	@echo "scan: the committed settings' flip-flops, named as spares, rejected on their chains"

# Reset: the RTL from all three resets, with idle inputs. One case loses an output register's reset, the other takes
# a clock gate's enable from a register without one, and each must fail on what it names.
RESET_CASES := view_eol_reset:view_eol gate_enable_unreset:gate.enables
# The check's lane count, where the design has other than 4
RESET_LANES ?=
RESET_ARGUMENTS = $(if $(RESET_LANES),+define+MVR_LANES=$(RESET_LANES))
reset_case_file = $(shell sed -n 's/^+++ //p' tests/cases/reset/$(1).patch)
check-reset:
	@mkdir -p $(CHECKS)/reset
	@$(call simulate,reset_check_tb,$(RTL_FILES) scripts/gate_enable_check.sv scripts/reset_check_tb.sv,$(RESET_ARGUMENTS),$(CHECKS)/reset/reset.log); \
	    status=$$?; sed -n '/^outputs checked/,$$p' $(CHECKS)/reset/reset.log; \
	    grep -q "^RESET PASS" $(CHECKS)/reset/reset.log && [ $$status -eq 0 ]

# $(call reset_case,CASE,FAILING LINE)
define reset_case
mkdir -p $(CHECKS)/reset/$(1); \
patch -s -o - $(call reset_case_file,$(1)) < tests/cases/reset/$(1).patch \
    > $(CHECKS)/reset/$(1)/$(notdir $(call reset_case_file,$(1))) || exit 1; \
$(call simulate,reset_check_tb,$(RTL_FILES:$(call reset_case_file,$(1))=$(CHECKS)/reset/$(1)/$(notdir \
    $(call reset_case_file,$(1)))) scripts/gate_enable_check.sv scripts/reset_check_tb.sv,,$(CHECKS)/reset/$(1).log); \
    result=$$?; grep "[1-9][0-9]* x or z\|RESET" $(CHECKS)/reset/$(1).log; \
    if [ $$result -ne 0 ] && grep -q "RESET FAIL" $(CHECKS)/reset/$(1).log \
        && grep -q "^$(subst ., ,$(2))[^:]*: [0-9]* samples, [1-9][0-9]* x or z" $(CHECKS)/reset/$(1).log; then \
        echo "reset: $(1) rejected"; \
    else echo "the reset check did not reject $(1) on $(subst ., ,$(2))"; status=1; fi;
endef

check-reset-case:
	@status=0; \
	$(foreach case,$(RESET_CASES),$(call reset_case,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))))) \
	exit $$status

# Clock tree: arrivals at every sink, one layout session a corner, against 3.0 ns of insertion and 0.6 ns of
# skew on the core clock. CLOCK_SPEF_slow, _typ and _fast, where given, name the parasitics of each corner;
# without them a routed database is extracted with the nominal rules, and a placed one estimated.
CLOCK_CORNERS := slow typ fast
CLOCK_CASE := tests/cases/clock/skewed
check-clocks: $(CLOCK_CORNERS:%=$(CHECKS)/clock/%.tsv)
	python3 scripts/clock_skew.py --arrivals $^ --report $(CHECKS)/clock/skew.txt

$(CHECKS)/clock/%.tsv: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	$(if $(CLOCK_SPEF_$*),test -f $(CLOCK_SPEF_$*))
	@CORNERS=$* CLOCK_DB=$(CHECK_DB) MODE_SDC=$(FUNC_SDC) CLOCK_SPEF=$(CLOCK_SPEF_$*) \
	    RCX_RULES=$(PLATFORM)/rcx_patterns.rules CLOCK_ARRIVALS=$@ \
	    $(call check_layout,scripts/clock_arrivals.tcl,$(@:.tsv=.log))
	@grep "^clock arrivals" $(@:.tsv=.log)

check-clocks-case:
	@mkdir -p $(CHECKS)/clock
	@python3 scripts/clock_skew.py --arrivals $(CLOCK_CORNERS:%=$(CLOCK_CASE)_%.tsv) > $(CHECKS)/clock/case.txt; \
	    status=$$?; grep "FAIL" $(CHECKS)/clock/case.txt; \
	    [ $$status -eq 1 ] && grep -q "^FAIL slow: core_clk skew" $(CHECKS)/clock/case.txt \
	    || { echo "the clock check did not reject $(CLOCK_CASE)"; exit 1; }
	@echo "clock skew: $(CLOCK_CASE) rejected"

# Supply grid: sign-off's drop analysis read at 1.25 times the workload's power. The taps stand in the settings
# that both releases share.
POWER_CONFIG := signoff/mvr_taps.toml
IR_DIR ?= build/signoff/mvr/ir
IR_DEF ?= $(shell python3 -c 'import tomllib; print(tomllib.load(open("signoff/mvr.toml", "rb"))["files"]["def"])')
POWER_CASE := tests/cases/power
POWER_GRID = python3 scripts/power_grid.py --tech-lef $(TECH_LEF) --settings $(SETTINGS)
check-power:
	@mkdir -p $(CHECKS)/power
	$(POWER_GRID) --ir $(IR_DIR) --def $(IR_DEF) --macro-lef $(SRAMS:%=$(SRAM_VIEWS)/lef/%.lef) \
	    --config $(POWER_CONFIG) --report $(CHECKS)/power/grid.txt

check-power-case:
	@mkdir -p $(CHECKS)/power
	@$(POWER_GRID) --ir $(POWER_CASE) --def $(POWER_CASE)/grid.def --config $(POWER_CASE)/sources.toml \
	    > $(CHECKS)/power/case.txt; status=$$?; grep "FAIL" $(CHECKS)/power/case.txt; \
	    [ $$status -eq 1 ] && grep -q "^FAIL VDD drops" $(CHECKS)/power/case.txt \
	    && grep -q "^FAIL VDD Metal5 carries" $(CHECKS)/power/case.txt \
	    || { echo "the power grid check did not reject $(POWER_CASE)"; exit 1; }
	@echo "power grid: $(POWER_CASE) rejected"

# Fill at the chip: the kit's own filler, run in place over a scratch top that holds the filled block 30 um inside
# the kit's seal ring, may add nothing inside the block's outline but TopMetal2 fill. The metal steps run over the
# whole top. The front-end step runs on eight tiles of the block, each in a ring of its own, because over the
# whole top it took over half an hour and 12.4 GiB; make -j4 runs four tiles at once.
FILL_BUILD ?= build/fill
FILL_CHIP_GDS ?= $(FILL_BUILD)/11_fill.gds
FILL_CHIP := build/fill_chip
FILL_CHIP_TILES := 0 1 2 3 4 5 6 7
FILL_CHIP_CHECK = $(PYTHON_EXE) scripts/chip_fill_check.py --block $(FILL_CHIP_GDS) --top $(TOP) --margin 30
.PHONY: fill-chip-check fill-chip-check-case
fill-chip-check: $(FILL_CHIP)/metal.txt $(FILL_CHIP_TILES:%=$(FILL_CHIP)/front_end_%.txt)
	@grep -H "^PASS\|^FAIL" $^

$(FILL_CHIP)/metal.txt: FORCE
	@mkdir -p $(@D)
	$(FILL_CHIP_CHECK) --steps metal top-metal --work $(FILL_CHIP)/metal --report $@ > $(FILL_CHIP)/metal.log \
	    || { cat $@; exit 1; }

$(FILL_CHIP)/front_end_%.txt: FORCE
	@mkdir -p $(@D)
	$(FILL_CHIP_CHECK) --steps front-end --tile 4 2 $* --work $(FILL_CHIP)/front_end_$* --report $@ \
	    > $(FILL_CHIP)/front_end_$*.log || { cat $@; exit 1; }

# The same check must reject the block's lower left corner without its no-fill markers.
fill-chip-check-case:
	@mkdir -p $(FILL_CHIP)
	@$(FILL_CHIP_CHECK) --tile 6 4 0 --strip-markers --work $(FILL_CHIP)/case --report $(FILL_CHIP)/case.txt \
	    > $(FILL_CHIP)/case.log; status=$$?; grep "FAIL" $(FILL_CHIP)/case.txt; \
	    [ $$status -eq 1 ] && grep -q "^FAIL .* added inside the block" $(FILL_CHIP)/case.txt \
	    || { echo "the chip fill check did not reject the block without its no-fill markers"; exit 1; }
	@echo "chip fill: the block without its no-fill markers rejected"

# The [power] table of the sign-off configuration, from the tap pins of the latest DEF
power-sources:
	python3 scripts/power_sources.py --def $(CHECK_DB:.odb=.def) --tech-lef $(TECH_LEF)

# SRAM inputs: no flip-flop in their fan-in may have a live asynchronous reset, in the synthesized and the
# latest netlist.
SRAM_CASE := tests/cases/sram_inputs/async_address.v
SRAM_INPUTS = python3 scripts/sram_inputs.py --liberty $(TYP_LIBS) --resets $(RESET_PORTS)
check-sram-inputs:
	@mkdir -p $(CHECKS)/sram
	$(SRAM_INPUTS) --netlist $(SRAM_SYNTH) --json $(CHECKS)/sram/synth.json
	$(SRAM_INPUTS) --netlist $(CHECK_NETLIST) --json $(CHECKS)/sram/latest.json

check-sram-inputs-case:
	@mkdir -p $(CHECKS)/sram
	@python3 scripts/sram_inputs.py --liberty $(TYP_LIBS) --resets rst_n --netlist $(SRAM_CASE) \
	    > $(CHECKS)/sram/case.txt; status=$$?; grep "FAIL" $(CHECKS)/sram/case.txt; \
	    [ $$status -eq 1 ] && [ $$(grep -c "^FAIL" $(CHECKS)/sram/case.txt) -eq 1 ] \
	    && grep -q '^FAIL address_reg\[3\]' $(CHECKS)/sram/case.txt \
	    || { echo "the SRAM input check did not reject $(SRAM_CASE) as expected"; exit 1; }
	@echo "SRAM inputs: $(SRAM_CASE) rejected"

# Continuous integration. Every step runs even after an earlier one failed, and the last line counts them.
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
CI_STEPS := ci-model ci-signoff ci-flow equivalence early ci-checks ci-eco ci-base2 ci-revision2 ci-unit \
    unit-benches-cases ci-line-reader ci-mvr5 ci-mvr4
.PHONY: ci ci-model ci-signoff ci-checks
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "PASS $$step"; \
	    else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# The model checks itself, and the committed cases are exactly what it generates.
ci-model:
	python3 model/mvr_model.py
	python3 model/make_cases.py
	git diff --exit-code --stat -- tests/cases/bench
	@test -z "$$(git status --porcelain -- tests/cases/bench)" || { git status --short -- tests/cases/bench; exit 1; }

ci-signoff:
	signoff run signoff/mvr.toml --only $(CI_SIGNOFF_CHECKS) --out build/signoff/ci

# The project's own checks that need no routed layout, and every check's bad input
ci-checks:
	$(MAKE) --no-print-directory check-reset check-sram-inputs check-scan CHECK_NETLIST=$(CI_PLACED).v
	$(MAKE) --no-print-directory check-cases CHECK_NETLIST=$(CI_PLACED).v

# Sign-off by release line; make signoff runs every line, one after the other, then the derivative (signoff-3,
# mvr5/mvr5.mk) and release 4.0 (signoff-4, mvr4/mvr4.mk). Line 1 builds releases 1.0, 1.1 and 1.2 from the sources, runs their sign-off, release 1.2's timing
# with the fill and the kit's filler over it, then the own checks of each release. Whole sign-off runs go two at a
# time, since three side by side with the filler left 4 GB of the machine's 47 (the measured peaks are in
# runs/signoff-memory-1.rst). Every part runs, and a target fails if any part does.
SIGNOFF_OUT := build/signoff/mvr
SIGNOFF_SPEF = $(call signoff_spef,$(SIGNOFF_OUT))
SIGNOFF_LOGS := build/signoff/logs
SIGNOFF_USAGE := build/signoff/usage
usage = python3 scripts/usage.py --name $(1) --out $(SIGNOFF_USAGE)/$(1).json --

.PHONY: signoff signoff-1 signoff-1-steps signoff-1-base signoff-1-fill signoff-1-checks signoff-timing-fill \
    signoff-chip-fill signoff-2 signoff-2-steps signoff-2-runs signoff-2-runs21 signoff-2-fill signoff-2-checks \
    signoff-timing-fill2 signoff-chip-fill2 signoff-timing-fill21 signoff-chip-fill21
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-1 || status=1; \
	$(MAKE) --no-print-directory signoff-2 || status=1; \
	$(MAKE) --no-print-directory signoff-3 || status=1; \
	$(MAKE) --no-print-directory signoff-4 || status=1; \
	exit $$status

signoff-1:
	@mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_USAGE)
	@$(call usage,signoff-1) $(MAKE) --no-print-directory signoff-1-steps; status=$$?; \
	python3 scripts/usage.py --table $(SIGNOFF_USAGE)/*.json; exit $$status

signoff-1-steps: gds eco fill
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-1-base || status=1; \
	$(MAKE) --no-print-directory -k -j3 signoff-1-fill || status=1; \
	$(MAKE) --no-print-directory signoff-1-checks || status=1; \
	for name in mvr mvr_blank mvr_fill mvr_fill_grounded; do \
	    echo "== $$name"; grep -h "^SIGNOFF\|^FAIL\|^OPEN" $(SIGNOFF_LOGS)/$$name.log | tail -20; \
	done; \
	exit $$status

# One whole run, timed, with its output in its log; each writes to build/signoff/NAME
signoff-run-%:
	@mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_USAGE)
	@echo "sign-off: $* started $$(date +%H:%M:%S)"
	@$(call usage,$*) signoff run signoff/$*.toml --out build/signoff/$* > $(SIGNOFF_LOGS)/$*.log 2>&1
	@echo "sign-off: $* ended $$(date +%H:%M:%S), $$(tail -1 $(SIGNOFF_LOGS)/$*.log)"

signoff-1-base: signoff-run-mvr signoff-run-mvr_blank
signoff-1-fill: signoff-run-mvr_fill signoff-timing-fill signoff-chip-fill
signoff-timing-fill:
	@mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_USAGE)
	@$(call usage,mvr_fill_grounded) $(MAKE) --no-print-directory fill-timing > $(SIGNOFF_LOGS)/mvr_fill_grounded.log 2>&1
signoff-chip-fill:
	@mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_USAGE)
	@$(call usage,fill_chip) $(MAKE) --no-print-directory -j2 fill-chip-check > $(SIGNOFF_LOGS)/fill_chip.log 2>&1 \
	    || { tail -20 $(SIGNOFF_LOGS)/fill_chip.log; exit 1; }
	@tail -9 $(SIGNOFF_LOGS)/fill_chip.log

signoff-1-checks:
	@status=0; \
	$(MAKE) --no-print-directory checks check-cases CHECK_DB=$(FINAL).odb CHECK_NETLIST=$(FINAL).v \
	    IR_DIR=$(SIGNOFF_OUT)/ir $(SIGNOFF_SPEF) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory fill-checks || status=1; \
	$(MAKE) --no-print-directory check-fill || status=1; \
	exit $$status

# Line 2 builds release 2.0 and its filled layout, after release 1.1, whose final DEF release 2.0's frozen check
# reads, then release 2.1 on release 2.0 and its filled layout. Whole runs go two at a time: release 2.0's two
# (13.8 and 16.8 GiB, run release-2.0), then release 2.1's two, about as large. Then the timing with the fill as
# VSS and the kit's filler of both filled layouts side by side (about 5.5 GiB each), then the own checks of all
# four layouts.
signoff-2:
	@mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_USAGE)
	@$(call usage,signoff-2) $(MAKE) --no-print-directory signoff-2-steps; status=$$?; \
	python3 scripts/usage.py --table $(SIGNOFF_USAGE)/*.json; exit $$status

signoff-2-steps: eco base2-fill revision2-fill
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-2-runs || status=1; \
	$(MAKE) --no-print-directory -k -j2 signoff-2-runs21 || status=1; \
	$(MAKE) --no-print-directory -k -j4 signoff-2-fill || status=1; \
	$(MAKE) --no-print-directory signoff-2-checks || status=1; \
	for name in mvr2 mvr2_fill mvr2_fill_grounded mvr21 mvr21_fill mvr21_fill_grounded; do \
	    echo "== $$name"; grep -h "^SIGNOFF\|^FAIL\|^OPEN" $(SIGNOFF_LOGS)/$$name.log | tail -20; \
	done; \
	exit $$status

signoff-2-runs: signoff-run-mvr2 signoff-run-mvr2_fill
signoff-2-runs21: signoff-run-mvr21 signoff-run-mvr21_fill
signoff-2-fill: signoff-timing-fill2 signoff-chip-fill2 signoff-timing-fill21 signoff-chip-fill21
signoff-timing-fill2:
	@mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_USAGE)
	@$(call usage,mvr2_fill_grounded) $(MAKE) --no-print-directory base2-fill-timing \
	    > $(SIGNOFF_LOGS)/mvr2_fill_grounded.log 2>&1
signoff-chip-fill2:
	@mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_USAGE)
	@$(call usage,fill_chip2) $(MAKE) --no-print-directory -j2 fill-chip-check FILL_CHIP_GDS=build/base2/fill/11_fill.gds \
	    FILL_CHIP=build/fill_chip_base2 > $(SIGNOFF_LOGS)/fill_chip2.log 2>&1 \
	    || { tail -20 $(SIGNOFF_LOGS)/fill_chip2.log; exit 1; }
	@tail -9 $(SIGNOFF_LOGS)/fill_chip2.log
signoff-timing-fill21:
	@mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_USAGE)
	@$(call usage,mvr21_fill_grounded) $(MAKE) --no-print-directory revision2-fill-timing \
	    > $(SIGNOFF_LOGS)/mvr21_fill_grounded.log 2>&1
signoff-chip-fill21:
	@mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_USAGE)
	@$(call usage,fill_chip21) $(MAKE) --no-print-directory -j2 fill-chip-check \
	    FILL_CHIP_GDS=build/revision2/fill/11_fill.gds FILL_CHIP=build/fill_chip_revision2 \
	    > $(SIGNOFF_LOGS)/fill_chip21.log 2>&1 || { tail -20 $(SIGNOFF_LOGS)/fill_chip21.log; exit 1; }
	@tail -9 $(SIGNOFF_LOGS)/fill_chip21.log

signoff-2-checks:
	@status=0; \
	$(MAKE) --no-print-directory base2-checks || status=1; \
	$(MAKE) --no-print-directory base2-fill-checks || status=1; \
	$(MAKE) --no-print-directory revision2-checks || status=1; \
	$(MAKE) --no-print-directory revision2-fill-checks || status=1; \
	exit $$status

# Hand-off views for the chip: the layout, abstract, Liberty models, netlists, parasitics and constraints of the
# routed block, each checked against the DEF, and the grid's currents at the peak workload. The parasitics are
# sign-off's, from a run of its slack, electrical, power and ir checks into HANDOFF_SIGNOFF; without that run the
# flow's own extraction stands in, the same at every corner.
HANDOFF := build/handoff
HANDOFF_FINAL := $(FINAL)
HANDOFF_CONFIG := signoff/mvr.toml
HANDOFF_SIGNOFF ?= build/signoff/handoff
HANDOFF_PARASITICS = $(HANDOFF_SIGNOFF)/parasitics
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
CELL_LIB_slow := $(firstword $(SLOW_LIBS))
CELL_LIB_typ := $(firstword $(TYP_LIBS))
CELL_LIB_fast := $(firstword $(FAST_LIBS))
HANDOFF_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF)/mvr_%.lib)
HANDOFF_SPEFS := $(HANDOFF_CORNERS:%=$(HANDOFF)/mvr_%.spef)
HANDOFF_SDCS := $(HANDOFF_MODES:%=$(HANDOFF)/mvr_%.sdc)
HANDOFF_VIEWS := $(HANDOFF)/mvr.gds $(HANDOFF)/mvr.lef $(HANDOFF)/mvr.v $(HANDOFF)/mvr_supplies.v $(HANDOFF_LIBS) \
    $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
HANDOFF_TIMING := $(HANDOFF)/timing
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_SCALES := 1.00 1.25

.PHONY: handoff handoff-views handoff-signoff handoff-compare check-handoff-case pin-table
handoff: handoff-views handoff-eco handoff-fill
handoff-views: $(HANDOFF_VIEWS) $(HANDOFF)/ports.txt $(HANDOFF_SCALES:%=$(HANDOFF)/power/grid_%.txt) \
    $(HANDOFF)/power/drop_1.25.png
	@echo "hand-off views in $(HANDOFF): $(notdir $(HANDOFF_VIEWS))"

$(HANDOFF)/mvr.gds: $(HANDOFF_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/abstract.lef $(HANDOFF)/mvr.v $(HANDOFF)/mvr_supplies.v &: $(HANDOFF_FINAL).odb scripts/handoff_views.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@CORNERS=slow HANDOFF_DB=$(HANDOFF_FINAL).odb HANDOFF_OUT=$(HANDOFF) \
	    $(call handoff_layout,scripts/handoff_views.tcl,$(HANDOFF_LOGS)/views.log)

$(HANDOFF)/mvr.lef: $(HANDOFF)/abstract.lef $(HANDOFF_FINAL).def scripts/handoff_lef.py scripts/views.py $(POWER_CONFIG) \
    $(SETTINGS)
	python3 scripts/handoff_lef.py --abstract $< --def $(HANDOFF_FINAL).def --tech-lef $(TECH_LEF) --config $(POWER_CONFIG) \
	    --settings $(SETTINGS) --out $@

# Parasitics: sign-off's file of the corner where there is one, which must be newer than the DEF, else the own
# extraction. The file is rewritten only when its source changes, so that the models follow it.
$(HANDOFF)/mvr_%.spef: $(HANDOFF_FINAL).odb scripts/handoff_spef.tcl FORCE
	@mkdir -p $(HANDOFF_LOGS)
	@source=$(HANDOFF_PARASITICS)/$(SIGNOFF_CORNER_$*).spef; \
	if [ -f $$source ]; then \
	    [ $$source -nt $(HANDOFF_FINAL).def ] || { echo "$$source is older than $(HANDOFF_FINAL).def: run sign-off again"; exit 1; }; \
	    cmp -s $$source $@ || cp $$source $@; \
	    echo "$*: sign-off's parasitics, $$source" > $@.source; \
	elif [ ! -f $@ ] || [ $(HANDOFF_FINAL).odb -nt $@ ] || ! grep -q "own extraction" $@.source; then \
	    CORNERS=$* HANDOFF_DB=$(HANDOFF_FINAL).odb HANDOFF_SPEF=$@ RCX_RULES=$(PLATFORM_RCX) \
	        $(call handoff_layout,scripts/handoff_spef.tcl,$(HANDOFF_LOGS)/spef_$*.log); \
	    echo "$*: own extraction with $(PLATFORM_RCX), as sign-off's $$source is missing" > $@.source; \
	fi; cat $@.source

# Constraints: those for writing the models, and each mode's for a top that holds them
$(HANDOFF)/model.sdc: $(FUNC_SDC) $(SDC_FILES) scripts/handoff_sdc.py
	@mkdir -p $(@D)
	python3 scripts/handoff_sdc.py --sdc $(FUNC_SDC) --mode func --model --out $@

$(HANDOFF)/mvr_%.sdc: constraints/mvr_%.sdc $(SDC_FILES) scripts/handoff_sdc.py \
    $(HANDOFF_CORNERS:%=$(HANDOFF_TIMING)/insertion_%.txt)
	python3 scripts/handoff_sdc.py --sdc $< --mode $* --insertion $(filter %.txt,$^) --out $@

# Liberty models, one layout session a corner
$(HANDOFF)/mvr_%.lib: $(HANDOFF_FINAL).odb $(HANDOFF)/mvr_%.spef $(HANDOFF)/model.sdc scripts/handoff_model.tcl
	@CORNERS=$* HANDOFF_DB=$(HANDOFF_FINAL).odb HANDOFF_SPEF=$(HANDOFF)/mvr_$*.spef MODEL_SDC=$(HANDOFF)/model.sdc \
	    HANDOFF_LIB=$@ $(call handoff_layout,scripts/handoff_model.tcl,$(HANDOFF_LOGS)/model_$*.log)
	@echo "$@: written"

# The block's own port timing with its parasitics and constraints. The functional session also measures the mean
# clock arrival that the budgets count from, which the hand-off constraints take.
$(HANDOFF_TIMING)/block_func_%.tsv $(HANDOFF_TIMING)/insertion_%.txt &: $(HANDOFF_FINAL).odb $(HANDOFF)/mvr_%.spef \
    $(FUNC_SDC) $(SDC_FILES) scripts/handoff_block_timing.tcl scripts/port_timing.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@CORNERS=$* MODE=func MODE_SDC=$(FUNC_SDC) HANDOFF_DB=$(HANDOFF_FINAL).odb HANDOFF_SPEF=$(HANDOFF)/mvr_$*.spef \
	    PORT_TIMING=$(HANDOFF_TIMING)/block_func_$*.tsv INSERTION=$(HANDOFF_TIMING)/insertion_$*.txt \
	    $(call handoff_layout,scripts/handoff_block_timing.tcl,$(HANDOFF_LOGS)/block_func_$*.log)

$(HANDOFF_TIMING)/block_shift_%.tsv: $(HANDOFF_FINAL).odb $(HANDOFF)/mvr_%.spef $(SHIFT_SDC) $(SDC_FILES) \
    scripts/handoff_block_timing.tcl scripts/port_timing.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@CORNERS=$* MODE=shift MODE_SDC=$(SHIFT_SDC) HANDOFF_DB=$(HANDOFF_FINAL).odb HANDOFF_SPEF=$(HANDOFF)/mvr_$*.spef \
	    PORT_TIMING=$@ $(call handoff_layout,scripts/handoff_block_timing.tcl,$(HANDOFF_LOGS)/block_shift_$*.log)

# Ports of every view against the DEF
HANDOFF_CHECK = python3 scripts/check_handoff.py --top $(TOP)
$(HANDOFF)/ports.txt: $(HANDOFF)/mvr.lef $(HANDOFF_LIBS) $(HANDOFF)/mvr.v $(HANDOFF)/mvr_supplies.v $(HANDOFF_FINAL).def \
    scripts/check_handoff.py scripts/views.py $(POWER_CONFIG)
	@$(HANDOFF_CHECK) --def $(HANDOFF_FINAL).def --lef $(HANDOFF)/mvr.lef --liberty $(HANDOFF_LIBS) --netlist $(HANDOFF)/mvr.v \
	    --supply-netlist $(HANDOFF)/mvr_supplies.v --config $(POWER_CONFIG) --report $@.new; status=$$?; \
	    [ $$status -eq 0 ] && mv $@.new $@

# The checker must reject views whose ports and pins disagree.
HANDOFF_CASE := tests/cases/handoff
check-handoff-case:
	@mkdir -p $(CHECKS)/handoff
	@$(HANDOFF_CHECK) --def $(HANDOFF_CASE)/block.def --lef $(HANDOFF_CASE)/block.lef \
	    --liberty $(HANDOFF_CASE)/block.lib --netlist $(HANDOFF_CASE)/block.v \
	    --supply-netlist $(HANDOFF_CASE)/block_supplies.v --config $(HANDOFF_CASE)/sources.toml \
	    > $(CHECKS)/handoff/case.txt; status=$$?; grep "FAIL" $(CHECKS)/handoff/case.txt; \
	    [ $$status -eq 1 ] && [ $$(grep -c "^FAIL" $(CHECKS)/handoff/case.txt) -eq 6 ] \
	    && grep -q "^FAIL Liberty $(HANDOFF_CASE)/block.lib gives data as \[6:0\], the DEF as \[7:0\]" \
	        $(CHECKS)/handoff/case.txt \
	    && grep -q "^FAIL LEF pin ready is on the east edge, the DEF's on the north" $(CHECKS)/handoff/case.txt \
	    || { echo "the hand-off port check did not reject $(HANDOFF_CASE) as expected"; exit 1; }
	@echo "hand-off ports: $(HANDOFF_CASE) rejected"

# Sign-off's part of the hand-off: parasitics, timing and the drop analysis
handoff-signoff: $(HANDOFF_FINAL).gds
	signoff run $(HANDOFF_CONFIG) --only slack,electrical,power,ir --out $(HANDOFF_SIGNOFF)

HANDOFF_IR := $(HANDOFF_SIGNOFF)/ir/VDD.voltage.csv $(HANDOFF_SIGNOFF)/ir/VSS.voltage.csv
$(HANDOFF_IR):
	@echo "$@ is missing: run make handoff-signoff"; exit 1
fresh_ir = for file in $(HANDOFF_IR); do [ $$file -nt $(IR_DEF) ] \
    || { echo "$$file is older than $(IR_DEF): run make handoff-signoff"; exit 1; }; done

# Supply grid at the peak workload and 1.25 times it. The check's verdict is printed but does not stop the views,
# since a miss is listed in signoff/pending; a grid that cannot be read stops them.
$(HANDOFF)/power/grid_%.txt: $(HANDOFF_IR) $(IR_DEF) scripts/power_grid.py scripts/layout_data.py $(POWER_CONFIG) \
    $(SETTINGS)
	@mkdir -p $(@D)
	@$(fresh_ir)
	@$(POWER_GRID) --ir $(HANDOFF_SIGNOFF)/ir --def $(IR_DEF) --macro-lef $(SRAMS:%=$(SRAM_VIEWS)/lef/%.lef) \
	    --config $(POWER_CONFIG) --scale $* --report $@.new; status=$$?; \
	    [ $$status -le 1 ] && mv $@.new $@

$(HANDOFF)/power/drop_%.png: $(HANDOFF_IR) $(IR_DEF) scripts/drop_map.py $(POWER_CONFIG) $(SETTINGS)
	@mkdir -p $(@D)
	@$(fresh_ir)
	python3 scripts/drop_map.py --ir $(HANDOFF_SIGNOFF)/ir --def $(IR_DEF) --config $(POWER_CONFIG) \
	    --settings $(SETTINGS) --scale $* --out $@

# The models in a top of their own against the block's own timing, both with the same budgets
HANDOFF_COMPARE := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF_TIMING)/block_$(mode)_$(corner).tsv $(HANDOFF_TIMING)/model_$(mode)_$(corner).tsv))
handoff-compare: $(HANDOFF_TIMING)/compare.txt
$(HANDOFF_TIMING)/compare.txt: $(HANDOFF_COMPARE) scripts/handoff_compare.py
	python3 scripts/handoff_compare.py --timing $(HANDOFF_COMPARE) --out $@
	@cat $@

$(HANDOFF_TIMING)/mvr_wrapper.v: $(HANDOFF)/mvr.v scripts/handoff_wrapper.py scripts/views.py
	@mkdir -p $(@D)
	python3 scripts/handoff_wrapper.py --netlist $< --top $(TOP) --out $@

define wrapper_timing
$(HANDOFF_TIMING)/model_$(1)_%.tsv: $(HANDOFF)/mvr_%.lib $(HANDOFF)/mvr_$(1).sdc $(HANDOFF)/mvr.lef \
    $(HANDOFF_TIMING)/mvr_wrapper.v scripts/handoff_wrapper_timing.tcl scripts/port_timing.tcl
	@CORNERS=$$* MODE=$(1) MODE_SDC=$(HANDOFF)/mvr_$(1).sdc HANDOFF_LIB=$(HANDOFF)/mvr_$$*.lib \
	    HANDOFF_LEF=$(HANDOFF)/mvr.lef WRAPPER=$(HANDOFF_TIMING)/mvr_wrapper.v PORT_TIMING=$$@ \
	    CELL_LIBS=$$(CELL_LIB_$$*) \
	    $$(call handoff_layout,scripts/handoff_wrapper_timing.tcl,$(HANDOFF_LOGS)/model_$(1)_$$*.log)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call wrapper_timing,$(mode))))

# Pin table of the integration notes, from the latest DEF
pin-table: doc/pins.rst
doc/pins.rst: $(FINAL).def scripts/pin_table.py scripts/views.py
	python3 scripts/pin_table.py --def $< --out $@

# Hand-off targets of a later release: its views, its sign-off run and the comparison of its models, each the
# release 1.0 target with the release's own variables
# $(call release_handoff,NAME,GDS_TARGET,VARIABLES)
define release_handoff
.PHONY: handoff-$(1) handoff-signoff-$(1) handoff-compare-$(1)
handoff-$(1): $(2)
	@$$(MAKE) --no-print-directory handoff-views $$($(3))
handoff-signoff-$(1): $(2)
	@$$(MAKE) --no-print-directory handoff-signoff $$($(3))
handoff-compare-$(1): $(2)
	@$$(MAKE) --no-print-directory handoff-compare $$($(3))
endef

# A release's patched sources: the rule that copies rtl, tb and model to a folder of its own and applies the
# release's patches, again only when a patch or a source changes. EXTRA names more folders of the copy to clear.
# $(call patched_copy,NAME,FOLDER,PATCHES[,EXTRA])
define patched_copy
$(2)/patched.sha: $(3) $$(ECO_SOURCES) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else \
	    rm -rf $(2)/rtl $(2)/tb $(2)/model $(addprefix $(2)/,$(4)) && \
	    cp -r rtl tb model $(2)/ && \
	    for patch in $(3); do patch -s -d $(2) -p1 < $$$$patch || exit 1; done && \
	    mv $$@.new $$@ && echo "$(1): $(3) applied to a copy in $(2)"; fi
endef

# Release 1.1
include eco/eco.mk

# Release 1.2
include flow/fill.mk

# Fill checks
include flow/fill_checks.mk

# Release 2.0 and its spare cells
include base2/base2.mk
include flow/spares.mk

# Release 2.1, revision 2, as a metal-only change on release 2.0
include eco/revision2/revision2.mk
include eco/revision2/mask.mk
include eco/revision2/layout.mk
include tests/unit/unit.mk

# Release 3.0, the five-view derivative
include mvr5/mvr5.mk

# Release 4.0, the four-view block at lower power
include mvr4/mvr4.mk
