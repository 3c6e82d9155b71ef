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
    SPARE_SETTINGS=mvr5/spares.toml RESET_LANES=5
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
	$(MAKE) --no-print-directory checks $(MVR5_VARIABLES) CHECKS=$(MVR5_CHECKS) POWER_CONFIG=signoff/mvr5.toml \
	    $(call final_inputs,$(MVR5_BUILD)/9_final,$(MVR5_BUILD)/1_synth.v,$(MVR5_SIGNOFF_OUT)) || status=1; \
	$(MAKE) --no-print-directory check-spares CHECKS=$(MVR5_CHECKS) SPARE_DEF=$(MVR5_BUILD)/9_final.def \
	    SPARE_SETTINGS=mvr5/spares.toml || status=1; \
	exit $$status

# A small picture of the routed derivative, for the run records
.PHONY: mvr5-pictures
mvr5-pictures: mvr5
	PICTURE_DEF=$(MVR5_BUILD)/9_final.def PICTURE_PNG=$(MVR5_BUILD)/reports/9_final_small.png PICTURE_RESOLUTION=4.05 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(MVR5_BUILD)/logs/picture_9_final.log 2>&1

# Sign-off of the derivative: its build, one whole run and its own checks. The run takes about 35 minutes and
# 16.4 GiB at its peak (run mvr5-pass-1).
.PHONY: signoff-3 signoff-3-steps
signoff-3:
	@mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_USAGE)
	@$(call usage,signoff-3) $(MAKE) --no-print-directory signoff-3-steps; status=$$?; \
	python3 scripts/usage.py --table $(SIGNOFF_USAGE)/*.json; exit $$status

signoff-3-steps: mvr5
	@status=0; \
	$(MAKE) --no-print-directory signoff-run-mvr5 || status=1; \
	$(MAKE) --no-print-directory mvr5-checks || status=1; \
	echo "== mvr5"; grep -h "^SIGNOFF\|^FAIL\|^OPEN" $(SIGNOFF_LOGS)/mvr5.log | tail -20; \
	exit $$status
