# Release 1.1, the display blank, as a functional change on the release 1.0 layout. The patches in eco/ are
# applied to a copy of the sources, which is synthesized on its own; the layout change is a scripted stage on
# the base's final database.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_DESIGN := eco/design.json
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_CASES := tests/cases/bench_blank
ECO_SOURCES := $(RTL_FILES) tb/mvr_tb.sv $(wildcard model/*.py)

.PHONY: eco-src eco-cases
eco-src: $(ECO_SRC)/patched.sha

# The copy is made again only when a patch or a source changes.
$(eval $(call patched_copy,eco,$(ECO_SRC),$(ECO_PATCHES),tests))

# The patched model checks itself, and the committed cases of revision 1 are exactly what it generates.
eco-cases: eco-src
	cd $(ECO_SRC) && python3 model/mvr_model.py && python3 model/make_cases.py
	diff -r $(ECO_SRC)/$(ECO_CASES) $(ECO_CASES)

# Synthesis of the patched copy, in a build folder of its own
ECO_BUILD := build/eco/flow
ECO_DATA := $(ECO_BUILD)/eco_cones.tcl
export ECO_BUILD ECO_DATA

# The synthesis runs in a make of its own, which reads none of the rules below.
.PHONY: eco eco-synth eco-cones eco-place eco-route eco-final eco-gds eco-frozen
eco: eco-gds
	$(ECO_FROZEN_TABLE) --check
eco-synth: eco-src
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) SYNTH_SCRIPT=tools/synth_eco.tcl \
	    SYNTH_INCLUDES=tools/synth.tcl
ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_BUILD)/1_synth.v: eco-synth ;

# The base's final DEF and netlist come with its database.
$(FINAL).def $(FINAL).v: $(FINAL).odb ;

# Cones of the changed registers, in rounds until the edited netlist is equivalent to the patched synthesis
$(ECO_BUILD)/stamps/10_1_eco_cones.sha: $(BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $(FINAL).def $(FINAL).v \
    flow/eco_cones.py scripts/netlist.py flow/setup.tcl flow/10_1_eco_cones.tcl tools/eco_compare.py \
    tools/remove_ports.py $(ECO_DESIGN) $(SETTINGS) FORCE
	$(stamp)

$(ECO_BUILD)/10_1_eco_cones.odb: $(ECO_BUILD)/stamps/10_1_eco_cones.sha
	$(eco_rounds)

# Placement of the new cells, the base's cells locked
$(ECO_BUILD)/stamps/10_2_eco_place.sha: $(ECO_BUILD)/10_1_eco_cones.odb $(ECO_DATA) flow/setup.tcl \
    flow/10_2_eco_place.tcl FORCE
	$(stamp)

$(ECO_BUILD)/10_2_eco_place.odb: private LOGS = $(ECO_BUILD)/logs
$(ECO_BUILD)/10_2_eco_place.odb: private REPORTS = $(ECO_BUILD)/reports
$(ECO_BUILD)/10_2_eco_place.odb: $(ECO_BUILD)/stamps/10_2_eco_place.sha
	$(call layout,flow/10_2_eco_place.tcl,10_2_eco_place)

# Routing of the changed nets, repair of the new logic, antennas
$(ECO_BUILD)/stamps/10_3_eco_route.sha: STAMP_VALUES = $(PLATFORM_RC)
$(ECO_BUILD)/stamps/10_3_eco_route.sha: $(ECO_BUILD)/10_2_eco_place.odb $(ECO_DATA) $(BUILD)/floorplan.tcl \
    flow/setup.tcl flow/10_3_eco_route.tcl $(SDC_FILES) FORCE
	$(stamp)

$(ECO_BUILD)/10_3_eco_route.odb: private LOGS = $(ECO_BUILD)/logs
$(ECO_BUILD)/10_3_eco_route.odb: private REPORTS = $(ECO_BUILD)/reports
$(ECO_BUILD)/10_3_eco_route.odb: $(ECO_BUILD)/stamps/10_3_eco_route.sha
	$(call layout,flow/10_3_eco_route.tcl,10_3_eco_route)

# Fill and the final views
$(ECO_BUILD)/stamps/10_final.sha: STAMP_VALUES = $(PLATFORM_RC) $(PLATFORM_RCX)
$(ECO_BUILD)/stamps/10_final.sha: $(ECO_BUILD)/10_3_eco_route.odb flow/setup.tcl flow/10_4_eco_final.tcl \
    flow/final_checks.tcl flow/stage_report.tcl $(SDC_FILES) FORCE
	$(stamp)

ECO_FINAL := $(ECO_BUILD)/10_final
$(ECO_FINAL).odb: private LOGS = $(ECO_BUILD)/logs
$(ECO_FINAL).odb: private REPORTS = $(ECO_BUILD)/reports
$(ECO_FINAL).odb: $(ECO_BUILD)/stamps/10_final.sha
	$(call layout,flow/10_4_eco_final.tcl,10_final)
	@cat $(ECO_BUILD)/reports/10_final_summary.txt

$(ECO_FINAL).gds: $(ECO_FINAL).odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO_FINAL).def --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) \
	    --layer-map $(PLATFORM)/sg13g2.map --top $(TOP) --out $@ > $(ECO_BUILD)/logs/10_final_gds.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/10_final_gds.log; exit 1; }
	@tail -2 $(ECO_BUILD)/logs/10_final_gds.log

eco-cones: $(ECO_BUILD)/10_1_eco_cones.odb
eco-place: $(ECO_BUILD)/10_2_eco_place.odb
eco-route: $(ECO_BUILD)/10_3_eco_route.odb
eco-final: $(ECO_FINAL).odb
eco-gds: $(ECO_FINAL).gds

# The sign-off's [frozen] table names the cells that the change adds and removes. It is committed, and make eco
# checks that the layout just built gives the same.
ECO_FROZEN_TABLE = python3 flow/eco_frozen.py --start $(FINAL).def --final $(ECO_FINAL).def \
    --registers $(ECO_BUILD)/reports/10_1_eco_cones.rpt --out signoff/mvr_blank_frozen.toml
eco-frozen: $(ECO_FINAL).odb
	$(ECO_FROZEN_TABLE)
$(ECO_DATA): $(ECO_BUILD)/10_1_eco_cones.odb ;
endif

# Own checks on the change's layout: scan through every chain with the new flip-flops, the four-state reset of the
# patched RTL, clock insertion and skew, the grid from the same ten taps, and the SRAM input registers
ECO_SIGNOFF_OUT := build/signoff/mvr_blank
ECO_CHECKS := build/checks/blank
.PHONY: eco-checks
eco-checks:
	@$(MAKE) --no-print-directory checks DESIGN_JSON=$(ECO_DESIGN) CHECKS=$(ECO_CHECKS) \
	    $(call final_inputs,$(ECO_FINAL),$(ECO_BUILD)/1_synth.v,$(ECO_SIGNOFF_OUT))

# Hand-off views of the change's layout, in a folder of their own
ECO_HANDOFF_VARIABLES = HANDOFF=build/handoff_blank HANDOFF_FINAL=$(ECO_FINAL) HANDOFF_CONFIG=signoff/mvr_blank.toml \
    HANDOFF_SIGNOFF=$(ECO_HANDOFF_SIGNOFF) IR_DEF=$(ECO_FINAL).def
ECO_HANDOFF_SIGNOFF ?= build/signoff/handoff_blank
$(eval $(call release_handoff,eco,eco-gds,ECO_HANDOFF_VARIABLES))

# Continuous integration of the change: the patched model and its cases, then the lock, design and bench of the
# change's sign-off configuration on the patched copy
.PHONY: ci-eco
ci-eco: eco-cases
	signoff run signoff/mvr_blank.toml --only lock,design,bench --out build/signoff/ci_blank

# Map of the change: the cells that it added over the base's layout
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/reports/10_final_eco_map.png
$(ECO_BUILD)/reports/10_final_eco_map.png: $(ECO_FINAL).odb flow/eco_map.py signoff/mvr_blank_frozen.toml
	python3 flow/eco_map.py --def $(ECO_FINAL).def --lef $(CELL_LEFS) --frozen signoff/mvr_blank_frozen.toml --out $@

# The frozen table's script must reject a change that moves a base cell.
ECO_FROZEN_CASE := tests/cases/eco
.PHONY: check-eco-frozen-case
check-eco-frozen-case:
	@mkdir -p $(CHECKS)/eco
	@python3 flow/eco_frozen.py --start $(ECO_FROZEN_CASE)/start.def --final $(ECO_FROZEN_CASE)/final.def \
	    --registers $(ECO_FROZEN_CASE)/cones.rpt --out $(CHECKS)/eco/frozen.toml > $(CHECKS)/eco/case.txt; \
	    status=$$?; cat $(CHECKS)/eco/case.txt; \
	    [ $$status -eq 1 ] && grep -q "^1 base cells moved: u_b" $(CHECKS)/eco/case.txt \
	    || { echo "the frozen table's script did not reject $(ECO_FROZEN_CASE)"; exit 1; }
	@echo "frozen table: $(ECO_FROZEN_CASE) rejected"
