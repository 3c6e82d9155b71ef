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
$(ECO_SRC)/patched.sha: $(ECO_PATCHES) $(ECO_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	    rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests && \
	    cp -r rtl tb model $(ECO_SRC)/ && \
	    for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done && \
	    mv $@.new $@ && echo "eco: $(ECO_PATCHES) applied to a copy in $(ECO_SRC)"; fi

# The patched model checks itself, and the committed cases of revision 1 are exactly what it generates.
eco-cases: eco-src
	cd $(ECO_SRC) && python3 model/mvr_model.py && python3 model/make_cases.py
	diff -r $(ECO_SRC)/$(ECO_CASES) $(ECO_CASES)

# Synthesis of the patched copy, in a build folder of its own
ECO_BUILD := build/eco/flow
ECO_DATA := $(ECO_BUILD)/eco_cones.tcl
export ECO_BUILD ECO_DATA

# The synthesis runs in a make of its own, which reads none of the rules below.
.PHONY: eco eco-synth eco-cones eco-place eco-route eco-final eco-gds
eco: eco-gds
eco-synth: eco-src
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) SYNTH_SCRIPT=tools/synth_eco.tcl \
	    SYNTH_INCLUDES=tools/synth.tcl
ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_BUILD)/1_synth.v: eco-synth ;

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

$(ECO_BUILD)/10_2_eco_place.odb: LOGS = $(ECO_BUILD)/logs
$(ECO_BUILD)/10_2_eco_place.odb: REPORTS = $(ECO_BUILD)/reports
$(ECO_BUILD)/10_2_eco_place.odb: $(ECO_BUILD)/stamps/10_2_eco_place.sha
	$(call layout,flow/10_2_eco_place.tcl,10_2_eco_place)

# Routing of the changed nets, repair of the new logic, antennas
$(ECO_BUILD)/stamps/10_3_eco_route.sha: STAMP_VALUES = $(PLATFORM_RC)
$(ECO_BUILD)/stamps/10_3_eco_route.sha: $(ECO_BUILD)/10_2_eco_place.odb $(ECO_DATA) $(BUILD)/floorplan.tcl \
    flow/setup.tcl flow/10_3_eco_route.tcl $(SDC_FILES) FORCE
	$(stamp)

$(ECO_BUILD)/10_3_eco_route.odb: LOGS = $(ECO_BUILD)/logs
$(ECO_BUILD)/10_3_eco_route.odb: REPORTS = $(ECO_BUILD)/reports
$(ECO_BUILD)/10_3_eco_route.odb: $(ECO_BUILD)/stamps/10_3_eco_route.sha
	$(call layout,flow/10_3_eco_route.tcl,10_3_eco_route)

# Fill and the final views
$(ECO_BUILD)/stamps/10_final.sha: STAMP_VALUES = $(PLATFORM_RC) $(PLATFORM_RCX)
$(ECO_BUILD)/stamps/10_final.sha: $(ECO_BUILD)/10_3_eco_route.odb flow/setup.tcl flow/10_4_eco_final.tcl \
    flow/stage_report.tcl $(SDC_FILES) FORCE
	$(stamp)

ECO_FINAL := $(ECO_BUILD)/10_final
$(ECO_FINAL).odb: LOGS = $(ECO_BUILD)/logs
$(ECO_FINAL).odb: REPORTS = $(ECO_BUILD)/reports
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
$(ECO_DATA): $(ECO_BUILD)/10_1_eco_cones.odb ;
endif
