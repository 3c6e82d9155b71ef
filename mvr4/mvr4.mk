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
    SPARE_SETTINGS=mvr4/spares.toml FLOW_SRAM_LEAF_ALONE=1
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
