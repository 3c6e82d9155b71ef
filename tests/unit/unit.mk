# Unit benches of the core control and the ring node

UNIT_DIR := tests/unit
UNIT_LOGS := build/checks/unit
UNIT_BENCHES := core_control ring_node control_pair

# Sources of a release as its design file lists them
unit_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

# $(call unit_bench,BENCH,DESIGN,LOG): one bench on the sources of a release
unit_bench = $(call simulate,$(1)_tb,$(call unit_files,$(2)) $(UNIT_DIR)/$(1)_tb.sv,,$(3))

.PHONY: unit-benches unit-benches-base unit-benches-cases ci-unit

# Release 2.1: each bench passes with a zero exit status and its summary line.
define unit_revision2
mkdir -p $(UNIT_LOGS)/revision2; \
status=0; \
for bench in $(UNIT_BENCHES); do \
    log=$(UNIT_LOGS)/revision2/$${bench}.log; \
    $(call unit_bench,$${bench},$(REVISION2_DESIGN),$${log}); result=$$?; \
    summary=$$(grep "^UNIT " $${log} | tail -1); \
    if [ $$result -eq 0 ] && [ "$${summary}" = "UNIT PASS $${bench}" ]; then \
        echo "revision 2: $${summary}"; \
    else \
        grep -v "^ " $${log} | grep -v "^UNIT" | head -20 | sed "s/^/  /"; \
        echo "revision 2: $${summary:-UNIT FAIL $${bench}: no summary line}, exit status $$result"; status=1; \
    fi; \
done; \
exit $$status
endef

# Release 2.0, which lacks the saturating count: each bench must fail with a non-zero exit status, its summary line
# and at least one failed check. A bench that does not build or stops without its summary fails this target too.
define unit_base2
mkdir -p $(UNIT_LOGS)/base2; \
status=0; \
for bench in $(UNIT_BENCHES); do \
    log=$(UNIT_LOGS)/base2/$${bench}.log; \
    $(call unit_bench,$${bench},$(BASE2_DESIGN),$${log}); result=$$?; \
    summary=$$(grep "^UNIT " $${log} | tail -1); \
    checks=$$(grep -h "$${bench}: " $${log} | grep -v "^UNIT" | grep -c .); \
    if [ $$result -ne 0 ] && echo "$${summary}" | grep -q "^UNIT FAIL $${bench}:" && [ $$checks -gt 0 ]; then \
        grep -h "$${bench}: " $${log} | grep -v "^UNIT" | head -20 | sed "s/^/  /"; \
        echo "release 2.0: $${summary}, as expected"; \
    else \
        tail -5 $${log} | sed "s/^/  /"; \
        echo "release 2.0: $${bench} did not fail as expected ($${summary:-no summary line}, exit status $$result)"; \
        status=1; \
    fi; \
done; \
exit $$status
endef

unit-benches: revision2-src
	@$(unit_revision2)

unit-benches-base: base2-src
	@$(unit_base2)

# Both, each run even when the other fails
ci-unit: revision2-src base2-src
	@status=0; \
	( $(unit_revision2) ) || status=1; \
	( $(unit_base2) ) || status=1; \
	exit $$status

# Bad inputs: each case patches a copy of release 2.1's RTL, and its bench must fail with the named check.
UNIT_CASES := reference_copy every_cycle held_in_ring frame_count_held load_acknowledge_unreset
UNIT_CASE_DIR := tests/cases/unit
UNIT_CASE_BENCH_reference_copy := ring_node
UNIT_CASE_CHECK_reference_copy := ring_node: reference copy at FFFF: overrun seen reads 1
UNIT_CASE_BENCH_every_cycle := ring_node
UNIT_CASE_CHECK_every_cycle := ring_node: clear 1 at FFFF with no copy since: overrun seen reads 1
UNIT_CASE_BENCH_held_in_ring := control_pair
UNIT_CASE_CHECK_held_in_ring := control_pair: core reset 1 at FFFF, plain lines after it: overrun seen reads 1
UNIT_CASE_BENCH_frame_count_held := core_control
UNIT_CASE_CHECK_frame_count_held := core_control: one repeated line below saturation: FRAME_COUNT ffff
UNIT_CASE_BENCH_load_acknowledge_unreset := control_pair
UNIT_CASE_CHECK_load_acknowledge_unreset := control_pair: ring reset during a load: COMMIT at the third edge after the release not served

# $(call unit_case,CASE)
define unit_case
copy=$(UNIT_LOGS)/cases/$(1); log=$(UNIT_LOGS)/cases/$(1).log; \
rm -rf $${copy} && mkdir -p $${copy} && cp -r $(REVISION2_SRC)/rtl $${copy}/ \
    && patch -s -d $${copy} -p1 < $(UNIT_CASE_DIR)/$(1).patch || exit 1; \
$(call simulate,$(UNIT_CASE_BENCH_$(1))_tb,$(subst $(REVISION2_SRC)/,$(UNIT_LOGS)/cases/$(1)/,$(call \
    unit_files,$(REVISION2_DESIGN))) $(UNIT_DIR)/$(UNIT_CASE_BENCH_$(1))_tb.sv,,$${log}); result=$$?; \
if [ $$result -ne 0 ] && grep -q "^UNIT FAIL $(UNIT_CASE_BENCH_$(1)):" $${log} \
    && grep -q "$(UNIT_CASE_CHECK_$(1))" $${log}; then \
    echo "$(1): rejected, $$(grep -o "$(UNIT_CASE_CHECK_$(1)).*" $${log} | head -1)"; \
else \
    echo "$(1): $(UNIT_CASE_BENCH_$(1)) did not reject it with \"$(UNIT_CASE_CHECK_$(1))\", exit status $$result"; \
    status=1; \
fi;
endef

unit-benches-cases: revision2-src
	@status=0; \
	$(foreach case,$(UNIT_CASES),$(call unit_case,$(case))) \
	exit $$status
