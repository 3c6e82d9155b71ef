# The derivative's bench and model for a lane count, applied to the copy after release 2.1's patches. The bench takes
# the lane count from the define MVR_LANES (4 when it is not set), and the model and case generator from --lanes.
MVR5_TEST_PATCHES := mvr5/bench.patch mvr5/model.patch
MVR5_CASES := tests/cases/bench_five

.PHONY: mvr5-cases mvr5-bench-four mvr5-bench-four-case ci-mvr5-bench

# The patched model checks itself at both lane counts, its five-lane cases are exactly the committed ones, and at
# four lanes it still generates release 2.1's cases.
mvr5-cases: mvr5-src
	rm -rf $(MVR5_SRC)/tests
	cd $(MVR5_SRC) && python3 model/mvr_model.py && python3 model/mvr_model.py --lanes 5
	cd $(MVR5_SRC) && python3 model/make_cases.py --lanes 5 && python3 model/make_cases.py --lanes 4
	diff -r $(MVR5_SRC)/$(MVR5_CASES) $(MVR5_CASES)
	diff -r $(MVR5_SRC)/$(ECO_CASES) $(ECO_CASES)
	@echo "mvr5-cases: $(MVR5_CASES) and $(ECO_CASES) are what the patched model generates"

# Release 2.1's bench against the patched bench at four lanes: both on release 2.1's RTL, in the project's simulator,
# once for every run of the derivative's design file with the first clock's period added as sign-off adds it.
mvr5_design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
MVR5_RUNS = $(shell python3 -c 'import json; \
    print(" ".join(run.replace(" ", ",") for run in json.load(open("$(MVR5_DESIGN)"))["bench"]["plusargs"]))')
MVR5_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(MVR5_DESIGN)"))["clocks"][0]["period_ns"])')
MVR5_FOUR_LOGS := build/checks/mvr5_bench_four

# $(call mvr5_bench_compare,FOLDER,RTL): each run of release 2.1's bench on release 2.1's RTL and of the patched bench
# with MVR_LANES=4 on the RTL folder given, side by side. The simulator's own messages begin with the path and line
# of their source, which differ between the two benches and RTL folders; those two fields, and nothing else, are
# replaced by "SOURCE" before the logs are compared line for line. Exit status 0 when every run is the same, 1 when
# one differs, 2 when release 2.1's bench does not pass on its own RTL or the patched bench gives no verdict.
define mvr5_bench_compare
rm -rf $(1) && mkdir -p $(1); \
status=0; \
for run in $(MVR5_RUNS); do \
    name=$$(echo $$run | tr -d + | tr , _); arguments="$$(echo $$run | tr , ' ') +period_ns=$(MVR5_PERIOD)"; \
    reference=$(1)/$$name.release21.log; patched=$(1)/$$name.patched.log; \
    $(call simulate,mvr_tb,$(call mvr5_design_files,$(REVISION2_DESIGN)) $(REVISION2_SRC)/tb/mvr_tb.sv,$$arguments,$$reference) & \
    first=$$!; \
    $(call simulate,mvr_tb,$(subst $(REVISION2_SRC)/rtl/,$(2)/,$(call \
        mvr5_design_files,$(REVISION2_DESIGN))) $(MVR5_SRC)/tb/mvr_tb.sv,+define+MVR_LANES=4 $$arguments,$$patched) & \
    second=$$!; \
    wait $$first; wait $$second; \
    for log in $$reference $$patched; do sed -E 's#^[^ :]+\.s?v:[0-9]+: #SOURCE: #' $$log > $$log.compared; done; \
    verdict=$$(grep "^BENCH " $$patched | tail -1); \
    if [ "$$(grep "^BENCH " $$reference | tail -1)" != "BENCH PASS" ]; then \
        tail -5 $$reference | sed "s/^/  /"; \
        echo "$$name: release 2.1's bench does not pass on release 2.1's RTL"; status=2; \
    elif [ -z "$$verdict" ]; then \
        tail -5 $$patched | sed "s/^/  /"; \
        echo "$$name: the patched bench gave no verdict"; status=2; \
    elif cmp -s $$reference.compared $$patched.compared; then \
        echo "$$name: the same $$(wc -l < $$patched) lines, $$verdict"; \
    else \
        diff $$reference.compared $$patched.compared | head -8 | sed "s/^/  /"; \
        echo "$$name: the patched bench differs from release 2.1's, $$verdict"; \
        if [ $$status -eq 0 ]; then status=1; fi; \
    fi; \
done; \
exit $$status
endef

# J3: at four lanes on release 2.1's RTL the patched bench gives exactly release 2.1's results.
mvr5-bench-four: revision2-src mvr5-src
	@( $(call mvr5_bench_compare,$(MVR5_FOUR_LOGS),$(REVISION2_SRC)/rtl) ) \
	    && echo "mvr5-bench-four: the patched bench at four lanes gives release 2.1's output in every run"

# The same comparison on a bad input, release 2.0's RTL (IDENT 0x4D14, a count that wraps), must reject it.
mvr5-bench-four-case: revision2-src mvr5-src base2-src
	@( $(call mvr5_bench_compare,$(MVR5_FOUR_LOGS)_case,$(BASE2_SRC)/rtl) ); result=$$?; \
	if [ $$result -eq 1 ]; then \
	    echo "mvr5-bench-four-case: release 2.0's RTL rejected, as expected"; \
	else \
	    echo "mvr5-bench-four-case: the comparison did not reject release 2.0's RTL (exit status $$result)"; exit 1; \
	fi

# Continuous integration of the derivative's bench: the cases, the four-lane comparison and its bad input, then the
# lock, design and bench of its configuration at five lanes
ci-mvr5-bench: mvr5-cases mvr5-bench-four mvr5-bench-four-case
	signoff run signoff/mvr5.toml --only lock,design,bench --out build/signoff/ci_mvr5
