# Release 2.1's layout: new connections on release 2.0's routed layout, with every cell where it was. The change
# starts only from a release 2.0 that matches the recorded digests of the layout that was taped out.

REVISION2_BUILD := build/revision2/flow
REVISION2_STAMPS := $(REVISION2_BUILD)/stamps
REVISION2_LOGS := $(REVISION2_BUILD)/logs
REVISION2_REPORTS := $(REVISION2_BUILD)/reports
REVISION2_FINAL := $(REVISION2_BUILD)/12_final
REVISION2_CHANGE := eco/revision2/change.toml
REVISION2_START := $(BASE2_BUILD)/9_final

# Synthesis of the patched copy, for sign-off's equivalence only
.PHONY: revision2-synth revision2 revision2-edit revision2-route revision2-final
revision2-synth: revision2-src
	@$(MAKE) --no-print-directory synth BUILD=$(REVISION2_BUILD) DESIGN_JSON=$(REVISION2_DESIGN) \
	    SYNTH_SCRIPT=tools/synth_base2.tcl SYNTH_INCLUDES=tools/synth.tcl

revision2: $(REVISION2_FINAL).gds revision2-synth
revision2-edit: $(REVISION2_BUILD)/12_1_metal_edit.def
revision2-route: $(REVISION2_BUILD)/12_2_metal_route.def
revision2-final: $(REVISION2_FINAL).odb

ifneq ($(BUILD),$(REVISION2_BUILD))
# Release 2.0 as taped out: both DEFs and every layer of the filled GDS match the committed digests (H2). A failed
# check leaves no report, so that the change cannot start.
$(REVISION2_BASE_REPORT): $(REVISION2_BASE_DEF) $(REVISION2_BASE_FILL_DEF) $(REVISION2_BASE_GDS) \
    $(REVISION2_BASE_DIGESTS) scripts/mask_check.py
	@$(MAKE) --no-print-directory revision2-base-check || { rm -f $@; exit 1; }

# Release 2.0's layouts, which the check reads, come from their own targets, so that make revision2 also starts from
# an empty build folder. Only the top make has these rules, since release 2.0's own builds make the same files.
ifeq ($(origin BUILD)$(origin FILL_BUILD),filefile)
$(REVISION2_BASE_DEF):
	@$(MAKE) --no-print-directory base2
$(REVISION2_BASE_FILL_DEF) $(REVISION2_BASE_GDS) &: $(REVISION2_BASE_DEF)
	@$(MAKE) --no-print-directory base2-fill
endif

# The edit: cells and nets by query, the spares and their cuts, the change's report
$(REVISION2_STAMPS)/12_1_metal_edit.sha: $(REVISION2_BASE_REPORT) $(REVISION2_START).def $(REVISION2_CHANGE) \
    flow/metal_eco.py scripts/check_spares.py flow/design_data.py FORCE
	$(stamp)

$(REVISION2_BUILD)/12_1_metal_edit.def $(REVISION2_BUILD)/12_1_metal_routes.tcl &: $(REVISION2_STAMPS)/12_1_metal_edit.sha
	@mkdir -p $(REVISION2_LOGS) $(REVISION2_REPORTS)
	python3 flow/metal_eco.py edit --def $(REVISION2_START).def --technology-lef $(TECH_LEF) --cell-lefs $(CELL_LEFS) \
	    --settings $(REVISION2_CHANGE) --out-def $(REVISION2_BUILD)/12_1_metal_edit.def \
	    --out-routes $(REVISION2_BUILD)/12_1_metal_routes.tcl --report $(REVISION2_REPORTS)/12_1_metal_edit.rpt

# The new wiring, routed alone in a scratch session and joined to the edited DEF
$(REVISION2_STAMPS)/12_2_metal_route.sha: $(REVISION2_BUILD)/12_1_metal_edit.def $(REVISION2_BUILD)/12_1_metal_routes.tcl \
    flow/setup.tcl flow/12_2_metal_route.tcl flow/metal_eco.py FORCE
	$(stamp)

$(REVISION2_BUILD)/12_2_metal_route.def: private LOGS = $(REVISION2_LOGS)
$(REVISION2_BUILD)/12_2_metal_route.def: private REPORTS = $(REVISION2_REPORTS)
$(REVISION2_BUILD)/12_2_metal_route.def: export FLOW_BUILD := $(REVISION2_BUILD)
$(REVISION2_BUILD)/12_2_metal_route.def: export METAL_EDIT_DEF := $(REVISION2_BUILD)/12_1_metal_edit.def
$(REVISION2_BUILD)/12_2_metal_route.def: export METAL_ROUTES := $(REVISION2_BUILD)/12_1_metal_routes.tcl
$(REVISION2_BUILD)/12_2_metal_route.def: export METAL_REPORTS := $(REVISION2_REPORTS)
$(REVISION2_BUILD)/12_2_metal_route.def: export METAL_ROUTED_DEF := $(REVISION2_BUILD)/12_2_metal_scratch.def
$(REVISION2_BUILD)/12_2_metal_route.def: $(REVISION2_STAMPS)/12_2_metal_route.sha
	$(call layout,flow/12_2_metal_route.tcl,12_2_metal_route)
	python3 flow/metal_eco.py splice --def $(REVISION2_BUILD)/12_1_metal_edit.def \
	    --routed $(REVISION2_BUILD)/12_2_metal_scratch.def --routes $(REVISION2_BUILD)/12_1_metal_routes.tcl \
	    --out-def $@

# Checks and views of the changed layout, with nothing placed or routed again
$(REVISION2_STAMPS)/12_final.sha: STAMP_VALUES = $(PLATFORM_RC) $(PLATFORM_RCX)
$(REVISION2_STAMPS)/12_final.sha: $(REVISION2_BUILD)/12_2_metal_route.def flow/setup.tcl flow/12_3_metal_final.tcl \
    flow/final_checks.tcl flow/stage_report.tcl $(SDC_FILES) FORCE
	$(stamp)

$(REVISION2_FINAL).odb: private LOGS = $(REVISION2_LOGS)
$(REVISION2_FINAL).odb: private REPORTS = $(REVISION2_REPORTS)
$(REVISION2_FINAL).odb: export FLOW_BUILD := $(REVISION2_BUILD)
$(REVISION2_FINAL).odb: export METAL_ROUTED_DEF := $(REVISION2_BUILD)/12_2_metal_route.def
$(REVISION2_FINAL).odb: $(REVISION2_STAMPS)/12_final.sha
	$(call layout,flow/12_3_metal_final.tcl,12_final)
	@cat $(REVISION2_REPORTS)/12_final_summary.txt

$(REVISION2_FINAL).def $(REVISION2_FINAL).v: $(REVISION2_FINAL).odb ;

$(REVISION2_FINAL).gds: $(REVISION2_FINAL).odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $(REVISION2_FINAL).def --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) \
	    --layer-map $(PLATFORM)/sg13g2.map --top $(TOP) --out $@ > $(REVISION2_LOGS)/12_final_gds.log 2>&1 \
	    || { tail -20 $(REVISION2_LOGS)/12_final_gds.log; exit 1; }
	@tail -2 $(REVISION2_LOGS)/12_final_gds.log
endif

# Release 2.1 filled: Metal1 to Metal3 are filled again round the new wires with release 1.2's rules and keep-outs.
# The fill from Metal4 up and the Activ and GatPoly fill are release 2.0's, taken as they are.
REVISION2_FILL := build/revision2/fill
REVISION2_FILL_OPTIONS := --metal-layers Metal1 Metal2 Metal3 --reuse-metal $(BASE2_FILL)/metal_fill.txt \
    --reuse-front-end $(BASE2_FILL)/front_end_fill.gds
REVISION2_FILL_VARIABLES = FILL_BUILD=$(REVISION2_FILL) FILL_START=$(REVISION2_FINAL) \
    FILL_DESIGN=$(REVISION2_DESIGN) FILL_SYNTH=$(REVISION2_BUILD)/1_synth.v \
    FILL_TIMING_CONFIG=signoff/mvr21_fill_grounded.toml FILL_SIGNOFF_OUT=build/signoff/mvr21_fill \
    FILL_TIMING_OUT=build/signoff/mvr21_fill_grounded FILL_CHECKS=build/checks/revision2_fill SPARE_PREFIX=spare_ \
    FILL_SHAPE_OPTIONS="$(REVISION2_FILL_OPTIONS)" \
    FILL_REUSE="$(BASE2_FILL)/metal_fill.txt $(BASE2_FILL)/front_end_fill.gds"
.PHONY: revision2-fill revision2-fill-timing
revision2-fill: revision2 base2-fill
	@$(MAKE) --no-print-directory fill $(REVISION2_FILL_VARIABLES)
revision2-fill-timing:
	@$(MAKE) --no-print-directory fill-timing $(REVISION2_FILL_VARIABLES)

# Own checks on release 2.1: scan shift through every chain, the four-state reset of the patched RTL, clock
# insertion and skew, the grid from the ten taps, the SRAM input registers, and the spare check with the spares
# that the change uses held to their new connections
REVISION2_SIGNOFF_OUT := build/signoff/mvr21
REVISION2_CHECKS := build/checks/revision2
REVISION2_REPORT := $(REVISION2_REPORTS)/12_1_metal_edit.rpt
.PHONY: revision2-checks revision2-fill-checks
revision2-checks:
	@status=0; \
	$(MAKE) --no-print-directory checks DESIGN_JSON=$(REVISION2_DESIGN) CHECKS=$(REVISION2_CHECKS) SPARE_PREFIX=spare_ \
	    $(call final_inputs,$(REVISION2_FINAL),$(REVISION2_BUILD)/1_synth.v,$(REVISION2_SIGNOFF_OUT)) || status=1; \
	$(MAKE) --no-print-directory check-spares CHECKS=$(REVISION2_CHECKS) SPARE_DEF=$(REVISION2_FINAL).def \
	    SPARE_CHANGE=$(REVISION2_REPORT) || status=1; \
	exit $$status

# The filled layout adds the fill check and the mask check against release 2.0's hand-off
revision2-fill-checks:
	@status=0; \
	$(MAKE) --no-print-directory fill-checks $(REVISION2_FILL_VARIABLES) || status=1; \
	$(MAKE) --no-print-directory check-spares CHECKS=build/checks/revision2_fill SPARE_DEF=$(REVISION2_FILL)/11_fill.def \
	    SPARE_CHANGE=$(REVISION2_REPORT) || status=1; \
	$(MAKE) --no-print-directory revision2-mask-check || status=1; \
	exit $$status

# Hand-off views of release 2.1 from its filled layout, as for release 2.0. Pins, outline, taps and obstructions
# are release 2.0's, so its abstract must equal release 2.0's in them.
REVISION2_HANDOFF := build/handoff_revision2
REVISION2_HANDOFF_SIGNOFF ?= build/signoff/handoff_revision2
REVISION2_HANDOFF_VARIABLES = HANDOFF=$(REVISION2_HANDOFF) HANDOFF_FINAL=$(REVISION2_FILL)/11_fill \
    HANDOFF_CONFIG=signoff/mvr21_fill.toml HANDOFF_SIGNOFF=$(REVISION2_HANDOFF_SIGNOFF) \
    HANDOFF_PARASITICS=build/signoff/mvr21_fill_grounded/parasitics IR_DEF=$(REVISION2_FILL)/11_fill.def
$(eval $(call release_handoff,revision2,revision2-fill,REVISION2_HANDOFF_VARIABLES))
handoff: handoff-revision2

.PHONY: handoff-revision2-lef
handoff-revision2-lef: base2-fill revision2-fill
	@$(MAKE) --no-print-directory $(BASE2_HANDOFF)/mvr.lef $(BASE2_HANDOFF_VARIABLES)
	@$(MAKE) --no-print-directory $(REVISION2_HANDOFF)/mvr.lef $(REVISION2_HANDOFF_VARIABLES)
	@python3 scripts/compare_lef.py --reference $(BASE2_HANDOFF)/mvr.lef --lef $(REVISION2_HANDOFF)/mvr.lef

# Slack of the change's paths against release 2.0's, each layout in its own session a corner: setup at the slow
# corner and hold at the fast one, at the count registers and at overrun seen
CHANGE_ENDPOINTS := u_control.overrun_count*/D u_ring.overrun_seen*/D
CHANGE_NETS := rev2_core_all_ones rev2_core_enable_gated rev2_ring_all_ones rev2_ring_set_gated
.PHONY: revision2-paths
revision2-paths:
	@mkdir -p $(REVISION2_CHECKS)
	@for release in base2:$(BASE2_BUILD)/9_final.odb revision2:$(REVISION2_FINAL).odb; do \
	    for corner in slow fast; do \
	        out=$(REVISION2_CHECKS)/paths_$${release%%:*}_$$corner.txt; \
	        CHANGE_DB=$${release#*:} CORNERS=$$corner MODE_SDC=$(FUNC_SDC) RCX_RULES=$(PLATFORM_RCX) \
	            CHANGE_ENDPOINTS="$(CHANGE_ENDPOINTS)" CHANGE_NETS="$(CHANGE_NETS)" CHANGE_PATHS=$$out FLOW_BUILD=$(REVISION2_BUILD) \
	            FLOW_THREADS=$(CHECK_THREADS) \
	            $(call check_layout,scripts/change_paths.tcl,$(REVISION2_CHECKS)/paths_$${release%%:*}_$$corner.log) \
	            || exit 1; \
	        cat $$out; \
	    done; \
	done

# Pictures: the change's new wires over the clusters, and a small picture of the whole routed layout
.PHONY: revision2-pictures
revision2-pictures: $(REVISION2_FINAL).odb
	python3 scripts/change_map.py --start $(REVISION2_START).def --final $(REVISION2_FINAL).def \
	    --report $(REVISION2_REPORT) --lef $(TECH_LEF) $(CELL_LEFS) --out $(REVISION2_REPORTS)/12_final_change.png
	PICTURE_DEF=$(REVISION2_FINAL).def PICTURE_PNG=$(REVISION2_REPORTS)/12_final_small.png PICTURE_RESOLUTION=4.05 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(REVISION2_LOGS)/picture_12_final.log 2>&1
