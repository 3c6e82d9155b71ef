# Release 4.0, the four-view block at lower power: release 2.1's function with its register groups behind clock
# gates. Its patch is applied to a copy after release 2.1's, and its flow runs with settings of its own in a build
# folder of its own, so that nothing that builds releases 1.0 to 3.0 changes.

MVR4 := build/mvr4
MVR4_SRC := $(MVR4)/src
MVR4_DESIGN := mvr4/design.json
MVR4_PATCHES := $(REVISION2_PATCHES) mvr4/rtl.patch
MVR4_BUILD := $(MVR4)/flow

.PHONY: mvr4-src mvr4-synth mvr4-place mvr4
mvr4-src: $(MVR4_SRC)/patched.sha

$(eval $(call patched_copy,mvr4,$(MVR4_SRC),$(MVR4_PATCHES)))

# Release 2.0's stages, spare stage and fanout reserve, with the SRAM leaf rule of the spare check
MVR4_VARIABLES = BUILD=$(MVR4_BUILD) DESIGN_JSON=$(MVR4_DESIGN) SYNTH_SCRIPT=tools/synth_base2.tcl \
    SYNTH_INCLUDES=tools/synth.tcl PLACE_START=3_1_spares FLOW_MAX_FANOUT=7 SPARE_PREFIX=spare_ \
    SPARE_SETTINGS=mvr4/spares.toml FLOW_SRAM_LEAF_ALONE=1 FLOW_SRAM_HOLD_GUARD=0.1
mvr4-synth: mvr4-src
	@$(MAKE) --no-print-directory synth $(MVR4_VARIABLES)
mvr4-place: mvr4-src
	@$(MAKE) --no-print-directory place $(MVR4_VARIABLES)
mvr4: mvr4-src
	@$(MAKE) --no-print-directory gds $(MVR4_VARIABLES)

# Any stage or report of the flow on release 4.0, for example make mvr4-stage-global_route
mvr4-stage-%: mvr4-src
	@$(MAKE) --no-print-directory $* $(MVR4_VARIABLES)

# Power by unit and kind from a sign-off run's per-instance power, with the registers that are clocked while they
# hold. Release 2.1's comes from sign-off's power check alone on its final layout.
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --lef $(TECH_LEF) $(CELL_LEFS)
# Release 4.0's maps share the colour scale of release 2.1's, whose densest 1% of squares begins here (run power-1).
POWER_MAP_TOP := 137
MVR21_POWER := build/signoff/mvr21_power
.PHONY: power-breakdown-mvr21 check-power-breakdown-case
power-breakdown-mvr21: revision2
	signoff run signoff/mvr21.toml --only power --out $(MVR21_POWER)
	@mkdir -p build/power
	$(POWER_BREAKDOWN) --run $(MVR21_POWER) --def $(REVISION2_FINAL).def --registers 40 \
	    --out build/power/mvr21.txt --json build/power/mvr21.json --map build/power/mvr21.png

# The case's instances add up to its report's total, and the bad report's total is another.
POWER_BREAKDOWN_CASE := tests/cases/power_breakdown
check-power-breakdown-case:
	@mkdir -p $(CHECKS)/power
	@$(POWER_BREAKDOWN) --run $(POWER_BREAKDOWN_CASE) --def $(POWER_BREAKDOWN_CASE)/design.def \
	    --out $(CHECKS)/power/breakdown_case.txt | tail -1
	@$(POWER_BREAKDOWN) --run $(POWER_BREAKDOWN_CASE) --def $(POWER_BREAKDOWN_CASE)/design.def \
	    --report $(POWER_BREAKDOWN_CASE)/bad/report.json --out $(CHECKS)/power/breakdown_bad.txt \
	    > $(CHECKS)/power/breakdown_bad.log; status=$$?; cat $(CHECKS)/power/breakdown_bad.log; \
	    [ $$status -eq 1 ] && grep -q "^FAIL power breakdown: the instances sum to 0.064 mW" $(CHECKS)/power/breakdown_bad.log \
	    || { echo "the power breakdown did not reject $(POWER_BREAKDOWN_CASE)/bad/report.json"; exit 1; }
check-cases: check-power-breakdown-case

# Release 2.1's unit benches on this copy, the planted faults of K1 and K2, and the equivalence with release 2.1's RTL
include mvr4/verify.mk

# Trial of the tree: hold into every SRAM input at the fast corner in both modes, on the clock stage's database
# (or another stage's) with the placement's estimate, against release 2.1's 0.083 ns (K3). On the final stage,
# SRAM_HOLD_SPEF names sign-off's fast parasitics, since sign-off's own report lists the worst paths alone.
SRAM_HOLD_FLOOR := 0.083
SRAM_HOLD_STAGE ?= 6_clock_tree
SRAM_HOLD_SPEF ?=
export SRAM_HOLD_SPEF
.PHONY: mvr4-sram-hold
mvr4-sram-hold: mvr4-src
	@$(MAKE) --no-print-directory $(MVR4_BUILD)/$(SRAM_HOLD_STAGE).odb $(MVR4_VARIABLES)
	@mkdir -p $(MVR4_BUILD)/reports
	@for mode in func shift; do \
	    CORNERS=fast TRIAL_DB=$(MVR4_BUILD)/$(SRAM_HOLD_STAGE).odb MODE_SDC=constraints/mvr_$${mode}.sdc \
	    FLOW_BUILD=$(MVR4_BUILD) SRAM_HOLD_FLOOR=$(SRAM_HOLD_FLOOR) \
	    $(call check_layout,scripts/sram_hold.tcl,$(MVR4_BUILD)/logs/sram_hold_$(SRAM_HOLD_STAGE)_$${mode}.log); \
	    echo "== $$mode"; sed -n '/^SRAM hold/,$$p' $(MVR4_BUILD)/logs/sram_hold_$(SRAM_HOLD_STAGE)_$${mode}.log \
	    | grep -v "^$$"; \
	done | tee $(MVR4_BUILD)/reports/sram_hold_$(SRAM_HOLD_STAGE).txt

# Power estimate of a trial: sign-off's power check on the detailed route, ahead of the final stage's repairs.
# Extraction needs drawn wires, so no stage before it serves.
.PHONY: mvr4-power-estimate
mvr4-power-estimate: mvr4-src
	@$(MAKE) --no-print-directory detail_route $(MVR4_VARIABLES)
	signoff run signoff/mvr4.toml --only power -D layout=8_detail_route --out build/signoff/mvr4_estimate
	@mkdir -p build/power
	$(POWER_BREAKDOWN) --run build/signoff/mvr4_estimate --def $(MVR4_BUILD)/8_detail_route.def --registers 40 \
	    --out build/power/mvr4_estimate.txt --json build/power/mvr4_estimate.json --map build/power/mvr4_estimate.png \
	    --map-top $(POWER_MAP_TOP)

# Continuous integration of release 4.0: the lock, design and bench of its configuration, its own tests, its flow
# through global placement with the layout and floorplan checks, equivalence of that netlist with the RTL, and the
# early sign-off run on it
.PHONY: ci-mvr4
ci-mvr4: mvr4-src
	@status=0; \
	signoff run signoff/mvr4.toml --only lock,design,bench --out build/signoff/ci_mvr4 || status=1; \
	for target in mvr4-unit mvr4-unit-case mvr4-unit-gated mvr4-unit-gated-case mvr4-window-case \
	    mvr4-rtl-equivalence mvr4-rtl-equivalence-case; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory ci-flow equivalence $(MVR4_VARIABLES) || status=1; \
	signoff run signoff/mvr4.toml --early $(MVR4_BUILD)/4_scan_global_place.def --out build/signoff/mvr4.early \
	    || status=1; \
	exit $$status

# Own checks on release 4.0: scan shift through every chain with the spares left off, the four-state reset of its
# RTL, clock insertion and skew, the grid from the ten taps, the SRAM input registers and the spare check
MVR4_SIGNOFF_OUT := build/signoff/mvr4
MVR4_CHECKS := build/checks/mvr4
.PHONY: mvr4-checks
mvr4-checks:
	@status=0; \
	$(MAKE) --no-print-directory checks $(MVR4_VARIABLES) CHECKS=$(MVR4_CHECKS) \
	    $(call final_inputs,$(MVR4_BUILD)/9_final,$(MVR4_BUILD)/1_synth.v,$(MVR4_SIGNOFF_OUT)) || status=1; \
	$(MAKE) --no-print-directory check-spares CHECKS=$(MVR4_CHECKS) SPARE_DEF=$(MVR4_BUILD)/9_final.def \
	    SPARE_SETTINGS=mvr4/spares.toml SPARE_SYNTH=$(MVR4_BUILD)/1_synth.v || status=1; \
	exit $$status

# Release 4.0 filled: release 1.2's fill stage, rules and keep-outs on its final stage, in a build folder of its
# own. Metal1 and Metal2 fill keep off the spare clusters and the revision cells, as for release 2.0.
MVR4_FILL := $(MVR4)/fill
MVR4_FILL_VARIABLES = FILL_BUILD=$(MVR4_FILL) FILL_START=$(MVR4_BUILD)/9_final FILL_DESIGN=$(MVR4_DESIGN) \
    FILL_SYNTH=$(MVR4_BUILD)/1_synth.v FILL_TIMING_CONFIG=signoff/mvr4_fill_grounded.toml \
    FILL_SIGNOFF_OUT=build/signoff/mvr4_fill FILL_TIMING_OUT=build/signoff/mvr4_fill_grounded \
    FILL_CHECKS=build/checks/mvr4_fill SPARE_PREFIX=spare_
.PHONY: mvr4-fill mvr4-fill-timing mvr4-fill-checks mvr4-fill-chip
mvr4-fill: mvr4
	@$(MAKE) --no-print-directory fill $(MVR4_FILL_VARIABLES)
mvr4-fill-timing:
	@$(MAKE) --no-print-directory fill-timing $(MVR4_FILL_VARIABLES)

# Own checks on the filled layout: those of release 1.2's filled layout, with the fill's own timing, and the spare
# check
mvr4-fill-checks:
	@status=0; \
	$(MAKE) --no-print-directory fill-checks $(MVR4_FILL_VARIABLES) || status=1; \
	$(MAKE) --no-print-directory check-spares CHECKS=build/checks/mvr4_fill SPARE_DEF=$(MVR4_FILL)/11_fill.def \
	    SPARE_SETTINGS=mvr4/spares.toml SPARE_SYNTH=$(MVR4_BUILD)/1_synth.v || status=1; \
	exit $$status

# The kit's filler over the filled layout, which may add nothing inside its outline but TopMetal2 fill
mvr4-fill-chip:
	@$(MAKE) --no-print-directory -j2 fill-chip-check FILL_CHIP_GDS=$(MVR4_FILL)/11_fill.gds FILL_CHIP=build/fill_chip_mvr4

.PHONY: mvr4-fill-pictures
mvr4-fill-pictures: mvr4-fill
	@$(MAKE) --no-print-directory fill-picture $(MVR4_FILL_VARIABLES)

# Hand-off views of release 4.0 from its filled layout, as for release 2.0. Pins, outline, taps and obstructions
# are release 2.1's, so its abstract must equal release 2.1's in them.
MVR4_HANDOFF := build/handoff_mvr4
MVR4_HANDOFF_SIGNOFF ?= build/signoff/handoff_mvr4
MVR4_HANDOFF_VARIABLES = HANDOFF=$(MVR4_HANDOFF) HANDOFF_FINAL=$(MVR4_FILL)/11_fill \
    HANDOFF_CONFIG=signoff/mvr4_fill.toml HANDOFF_SIGNOFF=$(MVR4_HANDOFF_SIGNOFF) \
    HANDOFF_PARASITICS=build/signoff/mvr4_fill_grounded/parasitics IR_DEF=$(MVR4_FILL)/11_fill.def
$(eval $(call release_handoff,mvr4,mvr4-fill,MVR4_HANDOFF_VARIABLES))
handoff: handoff-mvr4

.PHONY: handoff-mvr4-lef
handoff-mvr4-lef: revision2-fill mvr4-fill
	@$(MAKE) --no-print-directory $(REVISION2_HANDOFF)/mvr.lef $(REVISION2_HANDOFF_VARIABLES)
	@$(MAKE) --no-print-directory $(MVR4_HANDOFF)/mvr.lef $(MVR4_HANDOFF_VARIABLES)
	@python3 scripts/compare_lef.py --reference $(REVISION2_HANDOFF)/mvr.lef --lef $(MVR4_HANDOFF)/mvr.lef

# Digests of the filled GDS's layers and the hashes of the final and filled DEFs, committed as release 2.0's were
.PHONY: mvr4-digests
mvr4-digests:
	$(MASK_CHECK) digest $(MASK_KIT) --gds $(MVR4_FILL)/11_fill.gds \
	    --files $(MVR4_BUILD)/9_final.def $(MVR4_FILL)/11_fill.def --out mvr4/digests.txt

# Power by unit and kind of the routed and signed-off layout
.PHONY: mvr4-power-breakdown
mvr4-power-breakdown:
	@mkdir -p build/power
	$(POWER_BREAKDOWN) --run $(MVR4_SIGNOFF_OUT) --def $(MVR4_BUILD)/9_final.def --registers 40 \
	    --out build/power/mvr4.txt --json build/power/mvr4.json --map build/power/mvr4.png --map-top $(POWER_MAP_TOP)

# Small pictures of the placed and the routed layout, for the run records
.PHONY: mvr4-pictures
mvr4-pictures: mvr4
	for stage in 5_detail_place 9_final; do \
	    PICTURE_DEF=$(MVR4_BUILD)/$$stage.def PICTURE_PNG=$(MVR4_BUILD)/reports/$${stage}_small.png PICTURE_RESOLUTION=4.05 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(MVR4_BUILD)/logs/picture_$${stage}_small.log \
	    2>&1 || exit 1; \
	done

# Sign-off of release 4.0: its build and its filled layout, with release 2.0's final layout for the frozen check,
# then the whole runs of both side by side, then the timing with the fill as VSS beside the kit's filler, then the
# own checks of both layouts
.PHONY: signoff-4 signoff-4-steps signoff-4-runs signoff-4-fill signoff-timing-fill4 signoff-chip-fill4
signoff-4:
	@mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_USAGE)
	@$(call usage,signoff-4) $(MAKE) --no-print-directory signoff-4-steps; status=$$?; \
	python3 scripts/usage.py --table $(SIGNOFF_USAGE)/*.json; exit $$status

signoff-4-steps: base2 mvr4-fill
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-4-runs || status=1; \
	$(MAKE) --no-print-directory -k -j2 signoff-4-fill || status=1; \
	$(MAKE) --no-print-directory mvr4-checks || status=1; \
	$(MAKE) --no-print-directory mvr4-fill-checks || status=1; \
	for name in mvr4 mvr4_fill mvr4_fill_grounded; do \
	    echo "== $$name"; grep -h "^SIGNOFF\|^FAIL\|^OPEN" $(SIGNOFF_LOGS)/$$name.log | tail -20; \
	done; \
	exit $$status

signoff-4-runs: signoff-run-mvr4 signoff-run-mvr4_fill
signoff-4-fill: signoff-timing-fill4 signoff-chip-fill4
signoff-timing-fill4:
	@mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_USAGE)
	@$(call usage,mvr4_fill_grounded) $(MAKE) --no-print-directory mvr4-fill-timing \
	    > $(SIGNOFF_LOGS)/mvr4_fill_grounded.log 2>&1
signoff-chip-fill4:
	@mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_USAGE)
	@$(call usage,fill_chip4) $(MAKE) --no-print-directory mvr4-fill-chip > $(SIGNOFF_LOGS)/fill_chip4.log 2>&1 \
	    || { tail -20 $(SIGNOFF_LOGS)/fill_chip4.log; exit 1; }
	@tail -9 $(SIGNOFF_LOGS)/fill_chip4.log
