# Tests of release 4.0 beyond the locked bench

MVR4_UNIT_LOGS := $(UNIT_LOGS)/mvr4
MVR4_CASE_DIR := tests/cases/mvr4
MVR4_GATED_BENCHES := valid_map lane_queue line_reader

.PHONY: mvr4-unit mvr4-unit-gated mvr4-unit-gated-case mvr4-unit-case mvr4-window-case

# $(call mvr4_copy,CASE): a scratch copy of release 4.0's RTL with the case's patch, in MVR4_UNIT_LOGS/cases
mvr4_copy = $(call unit_copy,$(MVR4_SRC),$(MVR4_CASE_DIR)/$(1).patch,$(MVR4_UNIT_LOGS)/cases/$(1))

# $(call mvr4_case_files,CASE): the design's files, those of the RTL taken from the case's copy
mvr4_case_files = $(subst $(MVR4_SRC)/,$(MVR4_UNIT_LOGS)/cases/$(1)/,$(call unit_files,$(MVR4_DESIGN)))

# $(call mvr4_benches,BENCHES): each bench on release 4.0's copy passes with a zero exit status and its summary line.
define mvr4_benches
$(call unit_passes,release 4.0,$(MVR4_DESIGN),$(MVR4_UNIT_LOGS),$(1)) \
if [ $$status -eq 0 ]; then echo "$@: PASS, $(1) on release 4.0's copy"; \
else echo "$@: FAIL, not every bench passes on release 4.0's copy"; fi; \
exit $$status
endef

# Release 2.1's benches of the core control and the ring node
mvr4-unit: mvr4-src
	@$(call mvr4_benches,$(UNIT_BENCHES))

# Benches of the gated valid map and output queue, and the line reader's with two gated lanes behind it
mvr4-unit-gated: mvr4-src
	@$(call mvr4_benches,$(MVR4_GATED_BENCHES))

# $(call mvr4_unit_case,CASE,BENCH,CHECK): the bench must reject the case's copy with the named check.
mvr4_unit_case = $(call unit_rejects,$(1),$(2),$(3),$(MVR4_SRC),$(MVR4_DESIGN),$(MVR4_CASE_DIR),$(MVR4_UNIT_LOGS)/cases)

# Faults in the gates of the valid map and the output queue, each rejected by its bench
MVR4_GATED_CASES := row_clear_lost entry_every_pixel
MVR4_CASE_BENCH_row_clear_lost := valid_map
MVR4_CASE_CHECK_row_clear_lost := valid_map: slot 0 cleared alone: slot 0 reads 1, expected 0
MVR4_CASE_BENCH_entry_every_pixel := lane_queue
MVR4_CASE_CHECK_entry_every_pixel := lane_queue: full queue let go one pixel at a time: pixel 961: data

mvr4-unit-gated-case: mvr4-src
	@status=0; \
	$(foreach case,$(MVR4_GATED_CASES),$(call mvr4_unit_case,$(case),$(MVR4_CASE_BENCH_$(case)),$(MVR4_CASE_CHECK_$(case)))) \
	if [ $$status -eq 0 ]; then echo "$@: PASS, $(MVR4_GATED_CASES) rejected by their benches"; \
	else echo "$@: FAIL, a fault was not rejected by its bench"; fi; \
	exit $$status

# K1: OVERRUN_COUNT without its hold at 0xFFFF wraps to 0 on the next repeated line, and the core control's bench
# must reject the copy with the first count read after saturation.
MVR4_UNIT_CASE := overrun_wraps
MVR4_UNIT_CASE_BENCH := core_control
MVR4_UNIT_CASE_CHECK := core_control: round 1 of lines after saturation: OVERRUN_COUNT 0009, expected ffff

mvr4-unit-case: mvr4-src
	@status=0; \
	$(call mvr4_unit_case,$(MVR4_UNIT_CASE),$(MVR4_UNIT_CASE_BENCH),$(MVR4_UNIT_CASE_CHECK)) \
	if [ $$status -eq 0 ]; then echo "$@: PASS, $(MVR4_UNIT_CASE) rejected by $(MVR4_UNIT_CASE_BENCH)"; \
	else echo "$@: FAIL, $(MVR4_UNIT_CASE) was not rejected by $(MVR4_UNIT_CASE_BENCH)"; fi; \
	exit $$status

# K2: the foreground window's write port stays enabled at the last word written. The pixels stay right,
# so the run must fail on the window wrapper's own assertion, while the same run passes on the copy as it is.
MVR4_WINDOW_CASE := window_write_held
MVR4_WINDOW_RUN := +test=directed
MVR4_WINDOW_CHECK := mvr_sram_2p_256x32.sv:[0-9]*: .*assertion failed
MVR4_BENCH_FILES = $(call unit_files,$(MVR4_DESIGN)) $(MVR4_SRC)/tb/mvr_tb.sv

mvr4-window-case: mvr4-src
	@mkdir -p $(MVR4_UNIT_LOGS)/cases; \
	log=$(MVR4_UNIT_LOGS)/cases/window_copy.log; \
	$(call simulate,mvr_tb,$(MVR4_BENCH_FILES),$(MVR4_WINDOW_RUN),$${log}); result=$$?; \
	if [ $$result -ne 0 ] || ! grep -q "^BENCH PASS" $${log} || grep -q "$(MVR4_WINDOW_CHECK)" $${log}; then \
	    grep -v "^ " $${log} | grep -v "warning" | tail -5 | sed "s/^/    /"; \
	    echo "$@: FAIL, the run $(MVR4_WINDOW_RUN) does not pass on release 4.0's copy, exit status $$result"; \
	    exit 1; \
	fi; \
	$(call mvr4_copy,$(MVR4_WINDOW_CASE)); \
	log=$(MVR4_UNIT_LOGS)/cases/$(MVR4_WINDOW_CASE).log; \
	$(call simulate,mvr_tb,$(call mvr4_case_files,$(MVR4_WINDOW_CASE)) $(MVR4_SRC)/tb/mvr_tb.sv,$(MVR4_WINDOW_RUN),$${log}); \
	result=$$?; \
	$(call fails_on_assertion,$${log},$(MVR4_WINDOW_CHECK),,$(MVR4_WINDOW_CASE) fails $(MVR4_WINDOW_RUN) with the \
	    window wrapper's assertion,$(MVR4_WINDOW_CASE) did not fail $(MVR4_WINDOW_RUN) on the window wrapper's \
	    assertion)

# K1: equivalence of release 4.0's RTL with release 2.1's, and the same run on the K1 fault's copy
include tools/mvr4_equivalence.mk
