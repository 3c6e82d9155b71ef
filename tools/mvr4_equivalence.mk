# Equivalence of release 4.0's RTL with release 2.1's: gatesyn ref and gates, then eqcheck

MVR4_EQUIVALENCE_DIR = $(shell readlink -f build)/checks/mvr4_equivalence
MVR4_EQUIVALENCE_BUDGET := 1200
# Held low as in operation: scan_en opens every clock gate, and a gated register need not keep its value then.
MVR4_EQUIVALENCE_HELD_LOW := scan_en test_mode
RTL_EQUIVALENCE = python3 tools/rtl_equivalence.py

# $(call mvr4_equivalence,NAME,CANDIDATE_FILES[,VERDICT_OPTIONS]): release 2.1's RTL as the reference, the
# candidate's RTL as generic gates before optimisation, and eqcheck with registers paired one to one and the
# clock gates read as enables. eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# real folder MVR4_EQUIVALENCE_DIR/NAME with its inputs in in/.
define mvr4_equivalence
folder=$(MVR4_EQUIVALENCE_DIR)/$(1); \
rm -rf $${folder} && mkdir -p $${folder}/in || exit 1; \
gatesyn ref --top $(call design_of,$(REVISION2_DESIGN),top) $(SLOW_LIBS:%=--lib %) \
    --findings $${folder}/in/golden.findings -o $${folder}/in/golden.v $(call unit_files,$(REVISION2_DESIGN)) \
    > $${folder}/golden.log 2>&1 \
    || { tail -10 $${folder}/golden.log; echo "$@: FAIL, no reference of release 2.1's RTL"; exit 1; }; \
GATES_THREADS=$(CHECK_THREADS) GATES_LIBS="$(SLOW_LIBS)" GATES_TOP=$(call design_of,$(MVR4_DESIGN),top) \
GATES_FILES="$(2)" GATES_OUT=$${folder}/in/candidate.gates.v \
    gatesyn tools/rtl_gates.tcl > $${folder}/candidate.log 2>&1 && [ -s $${folder}/in/candidate.gates.v ] \
    || { tail -10 $${folder}/candidate.log; echo "$@: FAIL, no gates of release 4.0's RTL"; exit 1; }; \
$(RTL_EQUIVALENCE) job --design $(MVR4_DESIGN) --libs $(SLOW_LIBS) --held-low $(MVR4_EQUIVALENCE_HELD_LOW) \
    --budget $(MVR4_EQUIVALENCE_BUDGET) --threads $(CHECK_THREADS) --out $${folder}/job.yaml || exit 1; \
( cd $${folder} && timeout $$(( $(MVR4_EQUIVALENCE_BUDGET) + 300 )) eqcheck --config job.yaml > eqcheck.out 2>&1 ); \
status=$$?; \
tail -3 $${folder}/eqcheck.out | sed "s/^/  /"; \
$(RTL_EQUIVALENCE) verdict --name $@ --report $${folder}/report.json --status $$status $(3)
endef

# $(call design_of,DESIGN,KEY): one key of a design file
design_of = $(shell python3 -c 'import json; print(json.load(open("$(1)"))["$(2)"])')

.PHONY: mvr4-rtl-equivalence mvr4-rtl-equivalence-case
mvr4-rtl-equivalence: mvr4-src revision2-src
	@$(call mvr4_equivalence,mvr4,$(call unit_files,$(MVR4_DESIGN)))

# The K1 fault's copy, whose OVERRUN_COUNT wraps, must not prove equal, and the points that differ must be the
# count's.
mvr4-rtl-equivalence-case: mvr4-src revision2-src
	@$(call mvr4_copy,$(MVR4_UNIT_CASE)); \
	$(call mvr4_equivalence,$(MVR4_UNIT_CASE),$(call mvr4_case_files,$(MVR4_UNIT_CASE)),--expect-failing u_control.overrun_count)
