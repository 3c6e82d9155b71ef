# Release 2.0, a new base of release 1.1's function with spare cells. The patches of eco/ and base2/rtl.patch are
# applied to a copy of the sources, and the base's own flow runs on it in a build folder of its own.

BASE2 := build/base2
BASE2_SRC := $(BASE2)/src
BASE2_DESIGN := base2/design.json
BASE2_PATCHES := $(ECO_PATCHES) base2/rtl.patch
BASE2_BUILD := $(BASE2)/flow

.PHONY: base2-src base2 base2-synth base2-place
base2-src: $(BASE2_SRC)/patched.sha

$(eval $(call patched_copy,base2,$(BASE2_SRC),$(BASE2_PATCHES)))

# The base's stages on the copy, with the spare stage ahead of global placement and one load in reserve on every
# net that the flow buffers. The revision's tie cells need a synthesis script that keeps them.
BASE2_VARIABLES = BUILD=$(BASE2_BUILD) DESIGN_JSON=$(BASE2_DESIGN) SYNTH_SCRIPT=tools/synth_base2.tcl \
    SYNTH_INCLUDES=tools/synth.tcl PLACE_START=3_1_spares FLOW_MAX_FANOUT=7 SPARE_PREFIX=spare_
base2-synth: base2-src
	@$(MAKE) --no-print-directory synth $(BASE2_VARIABLES)
base2: base2-src
	@$(MAKE) --no-print-directory gds $(BASE2_VARIABLES)
base2-place: base2-src
	@$(MAKE) --no-print-directory place $(BASE2_VARIABLES)

# Pictures of the placed and routed layout, and the map of the clusters and their reach
.PHONY: base2-pictures
base2-pictures: base2
	@$(MAKE) --no-print-directory picture spares-map $(BASE2_VARIABLES)

# Continuous integration of release 2.0: the lock, design and bench of its configuration, its flow through global
# placement with the spares and the layout and floorplan checks, equivalence of that netlist with the RTL, and the
# early sign-off run on it
.PHONY: ci-base2
ci-base2: base2-src
	signoff run signoff/mvr2.toml --only lock,design,bench --out build/signoff/ci_base2
	@$(MAKE) --no-print-directory ci-flow equivalence $(BASE2_VARIABLES)
	signoff run signoff/mvr2.toml --early $(BASE2_BUILD)/4_scan_global_place.def --out build/signoff/mvr2.early

# Own checks on release 2.0: scan shift through every chain with the spares left off, the four-state reset of the
# patched RTL, clock insertion and skew, the grid from the ten taps, the SRAM input registers and the spare check
BASE2_SIGNOFF_OUT := build/signoff/mvr2
BASE2_CHECKS := build/checks/base2
.PHONY: base2-checks
base2-checks:
	@status=0; \
	$(MAKE) --no-print-directory checks DESIGN_JSON=$(BASE2_DESIGN) CHECKS=$(BASE2_CHECKS) SPARE_PREFIX=spare_ \
	    $(call final_inputs,$(BASE2_BUILD)/9_final,$(BASE2_BUILD)/1_synth.v,$(BASE2_SIGNOFF_OUT)) || status=1; \
	$(MAKE) --no-print-directory check-spares CHECKS=$(BASE2_CHECKS) SPARE_DEF=$(BASE2_BUILD)/9_final.def || status=1; \
	exit $$status

# Release 2.0 filled: release 1.2's fill stage on release 2.0's final stage, in a build folder of its own. Metal1
# and Metal2 fill keep off the spare clusters and the revision cells.
BASE2_FILL := $(BASE2)/fill
BASE2_FILL_VARIABLES = FILL_BUILD=$(BASE2_FILL) FILL_START=$(BASE2_BUILD)/9_final FILL_DESIGN=$(BASE2_DESIGN) \
    FILL_SYNTH=$(BASE2_BUILD)/1_synth.v FILL_TIMING_CONFIG=signoff/mvr2_fill_grounded.toml \
    FILL_SIGNOFF_OUT=build/signoff/mvr2_fill FILL_TIMING_OUT=build/signoff/mvr2_fill_grounded \
    FILL_CHECKS=build/checks/base2_fill SPARE_PREFIX=spare_
.PHONY: base2-fill base2-fill-timing base2-fill-checks
base2-fill: base2
	@$(MAKE) --no-print-directory fill $(BASE2_FILL_VARIABLES)
base2-fill-timing:
	@$(MAKE) --no-print-directory fill-timing $(BASE2_FILL_VARIABLES)
base2-fill-checks:
	@status=0; \
	$(MAKE) --no-print-directory fill-checks $(BASE2_FILL_VARIABLES) || status=1; \
	$(MAKE) --no-print-directory check-spares CHECKS=build/checks/base2_fill SPARE_DEF=$(BASE2_FILL)/11_fill.def \
	    || status=1; \
	exit $$status

# Hand-off views of release 2.0, from its filled layout as for release 1.2: parasitics and models from the
# extraction with the fill counted, the drop from sign-off's run on the filled layout itself. The abstract must
# keep release 1.2's pins, outline and taps.
BASE2_HANDOFF := build/handoff_base2
BASE2_HANDOFF_SIGNOFF ?= build/signoff/handoff_base2
BASE2_HANDOFF_VARIABLES = HANDOFF=$(BASE2_HANDOFF) HANDOFF_FINAL=$(BASE2_FILL)/11_fill \
    HANDOFF_CONFIG=signoff/mvr2_fill.toml HANDOFF_SIGNOFF=$(BASE2_HANDOFF_SIGNOFF) \
    HANDOFF_PARASITICS=build/signoff/mvr2_fill_grounded/parasitics IR_DEF=$(BASE2_FILL)/11_fill.def
$(eval $(call release_handoff,base2,base2-fill,BASE2_HANDOFF_VARIABLES))
handoff: handoff-base2

.PHONY: handoff-base2-lef
handoff-base2-lef: fill base2-fill
	@$(MAKE) --no-print-directory build/handoff_fill/mvr.lef $(FILL_HANDOFF_VARIABLES)
	@$(MAKE) --no-print-directory $(BASE2_HANDOFF)/mvr.lef $(BASE2_HANDOFF_VARIABLES)
	@python3 scripts/compare_lef.py --reference build/handoff_fill/mvr.lef --lef $(BASE2_HANDOFF)/mvr.lef

# The LEF comparison must pass the reference with other obstructions and reject a wider outline, a moved pin, a
# tap pad on another layer and a missing pin, each with one difference.
LEF_CASE := tests/cases/lef
.PHONY: check-lef-case
check-lef-case:
	@python3 scripts/compare_lef.py --reference $(LEF_CASE)/reference.lef --lef $(LEF_CASE)/good.lef \
	    || { echo "the LEF comparison rejected $(LEF_CASE)/good.lef"; exit 1; }
	@for bad in $(LEF_CASE)/bad/*.lef; do \
	    out=$$(python3 scripts/compare_lef.py --reference $(LEF_CASE)/reference.lef --lef $$bad); status=$$?; \
	    echo "$$out" | grep "^FAIL" | sed "s|^|$$(basename $$bad .lef): |"; \
	    [ $$status -eq 1 ] && [ $$(echo "$$out" | grep -c "^FAIL") -eq 1 ] \
	    || { echo "the LEF comparison did not reject $$bad with one difference"; exit 1; }; \
	done
	@echo "LEF comparison: the case passes, $$(ls $(LEF_CASE)/bad/*.lef | wc -l) bad abstracts rejected"
check-cases: check-lef-case
