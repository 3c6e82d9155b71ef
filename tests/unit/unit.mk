# Unit benches of the core control, the ring node and the line reader

UNIT_DIR := tests/unit
UNIT_LOGS := build/checks/unit
UNIT_BENCHES := core_control ring_node control_pair

# Sources of a release as its design file lists them
unit_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

# $(call unit_bench,BENCH,DESIGN,LOG): one bench on the sources of a release
unit_bench = $(call simulate,$(1)_tb,$(call unit_files,$(2)) $(UNIT_DIR)/$(1)_tb.sv,,$(3))

.PHONY: unit-benches unit-benches-base unit-benches-cases ci-unit

# $(call unit_passes,LABEL,DESIGN,LOGS,BENCHES): each bench on a release's sources must pass with a zero exit status
# and its summary line. It leaves status at 1 where one does not.
define unit_passes
mkdir -p $(3); \
status=0; \
for bench in $(4); do \
    log=$(3)/$${bench}.log; \
    $(call unit_bench,$${bench},$(2),$${log}); result=$$?; \
    summary=$$(grep "^UNIT " $${log} | tail -1); \
    if [ $$result -eq 0 ] && [ "$${summary}" = "UNIT PASS $${bench}" ]; then \
        echo "$(1): $${summary}"; \
    else \
        grep -v "^ " $${log} | grep -v "^UNIT" | head -20 | sed "s/^/  /"; \
        echo "$(1): $${summary:-UNIT FAIL $${bench}: no summary line}, exit status $$result"; status=1; \
    fi; \
done;
endef

# Release 2.1
define unit_revision2
$(call unit_passes,revision 2,$(REVISION2_DESIGN),$(UNIT_LOGS)/revision2,$(UNIT_BENCHES)) \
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

# $(call unit_copy,SOURCES,PATCH,COPY): a scratch copy of a release's RTL with a case's patch
define unit_copy
rm -rf $(3) && mkdir -p $(3) && cp -r $(1)/rtl $(3)/ && patch -s -d $(3) -p1 < $(2) \
    || { echo "$@: FAIL, $(2) does not apply to $(1)"; exit 1; }
endef

# $(call unit_rejects,CASE,BENCH,CHECK,SOURCES,DESIGN,PATCHES,LOGS): the bench must reject a copy of a release's RTL
# with the case's patch, with the named check. It sets status to 1 where it does not.
define unit_rejects
$(call unit_copy,$(4),$(6)/$(1).patch,$(7)/$(1)); \
log=$(7)/$(1).log; \
$(call simulate,$(2)_tb,$(subst $(4)/,$(7)/$(1)/,$(call unit_files,$(5))) $(UNIT_DIR)/$(2)_tb.sv,,$${log}); \
result=$$?; \
if [ $$result -ne 0 ] && grep -q "^UNIT FAIL $(2):" $${log} && grep -q "$(3)" $${log}; then \
    echo "$(1): rejected by $(2), $$(grep -o "$(3).*" $${log} | head -1)"; \
else \
    grep -v "^ " $${log} | grep -v "warning" | tail -5 | sed "s/^/  /"; \
    echo "$(1): $(2) did not reject it with \"$(3)\", exit status $$result"; \
    status=1; \
fi;
endef

# $(call unit_case,CASE): a case on release 2.1's RTL
unit_case = $(call unit_rejects,$(1),$(UNIT_CASE_BENCH_$(1)),$(UNIT_CASE_CHECK_$(1)),$(REVISION2_SRC),$(REVISION2_DESIGN),$(UNIT_CASE_DIR),$(UNIT_LOGS)/cases)

unit-benches-cases: revision2-src
	@status=0; \
	$(foreach case,$(UNIT_CASES),$(call unit_case,$(case))) \
	exit $$status

# Line reader, whose source every release takes unpatched: its bench on release 1.0's sources
LINE_READER_LOGS := $(UNIT_LOGS)/line_reader
LINE_READER_CASE := stream_check_over_reset
LINE_READER_CHECK := mvr_line_reader.sv:[0-9]*: .*assertion failed

.PHONY: line-reader-bench line-reader-case ci-line-reader
line-reader-bench:
	@$(call unit_passes,line reader,$(DESIGN_JSON),$(LINE_READER_LOGS),line_reader) \
	exit $$status

# $(call fails_on_assertion,LOG,CHECK,LINE,PASS_TEXT,FAIL_TEXT): the run that wrote LOG, its exit status in result,
# must have ended non-zero with the assertion message CHECK in its log, and with LINE too where one is given.
define fails_on_assertion
fired=$$(grep -c "$(2)" $(1)); \
if [ $$result -ne 0 ] && [ $$fired -gt 0 ] && { [ -z "$(3)" ] || grep -q "$(3)" $(1); }; then \
    echo "$@: PASS, $(4) ($$fired failures, first: $$(grep -o "$(2)" $(1) | head -1))"; \
else \
    grep -v "^ " $(1) | grep -v "warning" | tail -5 | sed "s/^/    /"; \
    echo "$@: FAIL, $(5), exit status $$result"; \
    exit 1; \
fi
endef

# The stream check without its wait after reset must fail the bench on the RTL's own assertion, while every data
# check of the bench still passes.
line-reader-case:
	@$(call unit_copy,.,$(UNIT_CASE_DIR)/$(LINE_READER_CASE).patch,$(LINE_READER_LOGS)/$(LINE_READER_CASE)); \
	log=$(LINE_READER_LOGS)/$(LINE_READER_CASE).log; \
	$(call simulate,line_reader_tb,$(addprefix $(LINE_READER_LOGS)/$(LINE_READER_CASE)/,$(call \
	    unit_files,$(DESIGN_JSON))) $(UNIT_DIR)/line_reader_tb.sv,,$${log}); \
	result=$$?; \
	$(call fails_on_assertion,$${log},$(LINE_READER_CHECK),^UNIT PASS line_reader,$(LINE_READER_CASE) fails the \
	    line reader's bench on its assertion only,$(LINE_READER_CASE) did not fail the line reader's bench on its \
	    assertion alone)

# Both, each run even when the other fails
ci-line-reader:
	@status=0; \
	$(MAKE) --no-print-directory line-reader-bench || status=1; \
	$(MAKE) --no-print-directory line-reader-case || status=1; \
	exit $$status
