# Release 3.0, the five-view derivative: a new tape-out of revision 2 with five view lanes. Its patches are
# applied to a copy after release 2.1's, and its flow runs with settings of its own in a build folder of its own,
# so that nothing that builds releases 1.0 to 2.1 changes.

MVR5 := build/mvr5
MVR5_SRC := $(MVR5)/src
MVR5_DESIGN := mvr5/design.json
include mvr5/bench.mk
MVR5_PATCHES := $(REVISION2_PATCHES) mvr5/rtl.patch $(MVR5_TEST_PATCHES)
MVR5_BUILD := $(MVR5)/flow

.PHONY: mvr5-src mvr5-synth mvr5-place mvr5
mvr5-src: $(MVR5_SRC)/patched.sha

$(eval $(call patched_copy,mvr5,$(MVR5_SRC),$(MVR5_PATCHES)))

# The derivative's stages: release 2.0's spare stage and fanout reserve, with its own floorplan settings
MVR5_VARIABLES = BUILD=$(MVR5_BUILD) DESIGN_JSON=$(MVR5_DESIGN) SYNTH_SCRIPT=tools/synth_base2.tcl \
    SYNTH_INCLUDES=tools/synth.tcl PLACE_START=3_1_spares FLOW_MAX_FANOUT=7 SPARE_PREFIX=spare_ \
    SETTINGS=mvr5/floorplan.toml GRID_WORKLOAD=mvr5/grid_workload.csv FLOW_SRAM_READ_BUFFER=sg13g2_buf_4 \
    FLOW_SRAM_LEAF_ALONE=1 FLOW_SRAM_HOLD_GUARD=0.1 FLOORPLAN_LIMITS=signoff/mvr5.limits.toml \
    SPARE_SETTINGS=mvr5/spares.toml RESET_LANES=5 POWER_CONFIG=signoff/mvr5_taps.toml
mvr5-synth: mvr5-src
	@$(MAKE) --no-print-directory synth $(MVR5_VARIABLES)
mvr5-place: mvr5-src
	@$(MAKE) --no-print-directory place $(MVR5_VARIABLES)
mvr5: mvr5-src
	@$(MAKE) --no-print-directory gds $(MVR5_VARIABLES)

# Any stage or report of the flow on the derivative, for example make mvr5-stage-global_route
mvr5-stage-%: mvr5-src
	@$(MAKE) --no-print-directory $* $(MVR5_VARIABLES)

# Placed slack of the E2 stream's fan-out to the five lanes and of the room gather, at the slow corner
.PHONY: mvr5-trial-paths
mvr5-trial-paths: mvr5-place
	@mkdir -p $(MVR5_BUILD)/reports
	@CORNERS=slow TRIAL_DB=$(MVR5_BUILD)/5_detail_place.odb MODE_SDC=$(FUNC_SDC) FLOW_BUILD=$(MVR5_BUILD) \
	    $(call check_layout,scripts/trial_paths.tcl,$(MVR5_BUILD)/logs/trial_paths.log)
	@sed -n '/^trial paths/,$$p' $(MVR5_BUILD)/logs/trial_paths.log | grep -v "^$$" \
	    | tee $(MVR5_BUILD)/reports/trial_paths.txt

# Continuous integration of the derivative: its bench at five lanes and at four against release 2.1, its flow
# through global placement with the layout and floorplan checks, equivalence of that netlist with the RTL, and
# the early sign-off run on it
.PHONY: ci-mvr5
ci-mvr5: mvr5-src
	@$(MAKE) --no-print-directory ci-mvr5-bench
	@$(MAKE) --no-print-directory ci-flow equivalence $(MVR5_VARIABLES)
	signoff run signoff/mvr5.toml --early $(MVR5_BUILD)/4_scan_global_place.def --out build/signoff/mvr5.early

# Own checks on the derivative: scan shift through every chain with the spares left off, the four-state reset of
# its RTL, clock insertion and skew with sign-off's parasitics, the grid from its ten taps, the SRAM input
# registers and the spare check
MVR5_SIGNOFF_OUT := build/signoff/mvr5
MVR5_CHECKS := build/checks/mvr5
.PHONY: mvr5-checks
mvr5-checks:
	@status=0; \
	$(MAKE) --no-print-directory checks $(MVR5_VARIABLES) CHECKS=$(MVR5_CHECKS) \
	    $(call final_inputs,$(MVR5_BUILD)/9_final,$(MVR5_BUILD)/1_synth.v,$(MVR5_SIGNOFF_OUT)) || status=1; \
	$(MAKE) --no-print-directory check-spares CHECKS=$(MVR5_CHECKS) SPARE_DEF=$(MVR5_BUILD)/9_final.def \
	    SPARE_SETTINGS=mvr5/spares.toml SPARE_SYNTH=$(MVR5_BUILD)/1_synth.v || status=1; \
	exit $$status

# The derivative filled: release 1.2's fill stage, rules and keep-outs on the derivative's final stage, in a build
# folder of its own. Metal1 and Metal2 fill keep off the spare clusters and the revision cells, as for release 2.0.
MVR5_FILL := $(MVR5)/fill
MVR5_FILL_VARIABLES = FILL_BUILD=$(MVR5_FILL) FILL_START=$(MVR5_BUILD)/9_final FILL_DESIGN=$(MVR5_DESIGN) \
    FILL_SYNTH=$(MVR5_BUILD)/1_synth.v FILL_TIMING_CONFIG=signoff/mvr5_fill_grounded.toml \
    FILL_SIGNOFF_OUT=build/signoff/mvr5_fill FILL_TIMING_OUT=build/signoff/mvr5_fill_grounded \
    FILL_CHECKS=build/checks/mvr5_fill SPARE_PREFIX=spare_ SETTINGS=mvr5/floorplan.toml \
    POWER_CONFIG=signoff/mvr5_taps.toml RESET_LANES=5
.PHONY: mvr5-fill mvr5-fill-timing mvr5-fill-checks mvr5-fill-chip
mvr5-fill: mvr5
	@$(MAKE) --no-print-directory fill $(MVR5_FILL_VARIABLES)
mvr5-fill-timing:
	@$(MAKE) --no-print-directory fill-timing $(MVR5_FILL_VARIABLES)

# Own checks on the filled derivative: those of release 1.2's filled layout, with the fill's own timing, and the
# spare check
mvr5-fill-checks:
	@status=0; \
	$(MAKE) --no-print-directory fill-checks $(MVR5_FILL_VARIABLES) || status=1; \
	$(MAKE) --no-print-directory check-spares CHECKS=build/checks/mvr5_fill SPARE_DEF=$(MVR5_FILL)/11_fill.def \
	    SPARE_SETTINGS=mvr5/spares.toml SPARE_SYNTH=$(MVR5_BUILD)/1_synth.v || status=1; \
	exit $$status

# The kit's filler over the filled derivative, which may add nothing inside its outline but TopMetal2 fill
mvr5-fill-chip:
	@$(MAKE) --no-print-directory -j2 fill-chip-check FILL_CHIP_GDS=$(MVR5_FILL)/11_fill.gds FILL_CHIP=build/fill_chip_mvr5

# Pin table of release 3.0 for the integration notes, from the derivative's final DEF
.PHONY: mvr5-pin-table
mvr5-pin-table: doc/pins_mvr5.rst
doc/pins_mvr5.rst: $(MVR5_BUILD)/9_final.def scripts/pin_table.py scripts/views.py
	python3 scripts/pin_table.py --def $< --release 3.0 --out $@

# Picture of the filled derivative's fill beside lane 0's foreground window. The picture of the whole layout
# (make mvr5-pictures) draws no fill, since it is drawn from the DEF's components and wires.
.PHONY: mvr5-fill-pictures
mvr5-fill-pictures: mvr5-fill
	@$(MAKE) --no-print-directory fill-picture $(MVR5_FILL_VARIABLES) FILL_PICTURE_WINDOW="740 190 830 250"

# Hand-off views of release 3.0 from its filled layout, as for release 2.0: parasitics and models from the
# extraction with the fill counted, the drop from sign-off's run on the filled layout itself, and the derivative's
# own taps and settings
MVR5_HANDOFF := build/handoff_mvr5
MVR5_HANDOFF_SIGNOFF ?= build/signoff/handoff_mvr5
MVR5_HANDOFF_VARIABLES = HANDOFF=$(MVR5_HANDOFF) HANDOFF_FINAL=$(MVR5_FILL)/11_fill \
    HANDOFF_CONFIG=signoff/mvr5_fill.toml HANDOFF_SIGNOFF=$(MVR5_HANDOFF_SIGNOFF) \
    HANDOFF_PARASITICS=build/signoff/mvr5_fill_grounded/parasitics IR_DEF=$(MVR5_FILL)/11_fill.def \
    SETTINGS=mvr5/floorplan.toml POWER_CONFIG=signoff/mvr5_taps.toml
$(eval $(call release_handoff,mvr5,mvr5-fill,MVR5_HANDOFF_VARIABLES))
handoff: handoff-mvr5

# A small picture of the routed derivative, for the run records
.PHONY: mvr5-pictures
mvr5-pictures: mvr5
	PICTURE_DEF=$(MVR5_BUILD)/9_final.def PICTURE_PNG=$(MVR5_BUILD)/reports/9_final_small.png PICTURE_RESOLUTION=4.05 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(MVR5_BUILD)/logs/picture_9_final.log 2>&1

# Sign-off of the derivative: its build and its filled layout, then the whole runs of both side by side (about
# 16 GiB each, run mvr5-pass-2), then the timing with the fill as VSS beside the kit's filler, then the own checks
# of both layouts
.PHONY: signoff-3 signoff-3-steps signoff-3-runs signoff-3-fill signoff-timing-fill5 signoff-chip-fill5
signoff-3:
	@mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_USAGE)
	@$(call usage,signoff-3) $(MAKE) --no-print-directory signoff-3-steps; status=$$?; \
	python3 scripts/usage.py --table $(SIGNOFF_USAGE)/*.json; exit $$status

signoff-3-steps: mvr5-fill
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-3-runs || status=1; \
	$(MAKE) --no-print-directory -k -j2 signoff-3-fill || status=1; \
	$(MAKE) --no-print-directory mvr5-checks || status=1; \
	$(MAKE) --no-print-directory mvr5-fill-checks || status=1; \
	for name in mvr5 mvr5_fill mvr5_fill_grounded; do \
	    echo "== $$name"; grep -h "^SIGNOFF\|^FAIL\|^OPEN" $(SIGNOFF_LOGS)/$$name.log | tail -20; \
	done; \
	exit $$status

signoff-3-runs: signoff-run-mvr5 signoff-run-mvr5_fill
signoff-3-fill: signoff-timing-fill5 signoff-chip-fill5
signoff-timing-fill5:
	@mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_USAGE)
	@$(call usage,mvr5_fill_grounded) $(MAKE) --no-print-directory mvr5-fill-timing \
	    > $(SIGNOFF_LOGS)/mvr5_fill_grounded.log 2>&1
signoff-chip-fill5:
	@mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_USAGE)
	@$(call usage,fill_chip5) $(MAKE) --no-print-directory mvr5-fill-chip > $(SIGNOFF_LOGS)/fill_chip5.log 2>&1 \
	    || { tail -20 $(SIGNOFF_LOGS)/fill_chip5.log; exit 1; }
	@tail -9 $(SIGNOFF_LOGS)/fill_chip5.log
