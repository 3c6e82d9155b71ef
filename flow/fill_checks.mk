# Fill checks: keep-outs, shape sizes and no-fill markers of the fill's outputs

FILL_START_GDS ?= $(FILL_START).gds
CHECK_FILL = $(PYTHON_EXE) scripts/check_fill.py

.PHONY: check-fill check-fill-case
check-fill:
	@mkdir -p $(CHECKS)/fill
	@$(CHECK_FILL) --keepouts $(FILL_BUILD)/keepouts.txt --metal $(FILL_BUILD)/metal_fill.txt \
	    --front-end $(FILL_BUILD)/front_end_fill.gds --gds $(FILL_START_GDS) --top $(TOP) \
	    > $(CHECKS)/fill/check.txt; status=$$?; cat $(CHECKS)/fill/check.txt; exit $$status

# The small case: built from the kit's cells, filled, checked, and then every bad input must fail with the
# lines it expects and no others. Each rule of the check must fail on at least one of them.
FILL_CASE := tests/cases/fill
FILL_CASE_BUILD := $(CHECKS)/fill_case
FILL_CASE_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
FILL_CASE_CHECK = $(CHECK_FILL) --keepouts $(FILL_CASE)/keepouts.txt --gds $(FILL_CASE_BUILD)/fill_case.gds \
    --top fill_case
check-fill-case:
	@rm -rf $(FILL_CASE_BUILD)
	@mkdir -p $(FILL_CASE_BUILD)/bad
	$(PYTHON_EXE) scripts/fill_case.py layout --case $(FILL_CASE)/layout.txt --keepouts $(FILL_CASE)/keepouts.txt \
	    --cells $(FILL_CASE_CELLS) --gds $(FILL_CASE_BUILD)/fill_case.gds \
	    --macro-gds $(FILL_CASE_BUILD)/fill_case_macro.gds
	$(PYTHON_EXE) flow/fill.py --gds $(FILL_CASE_BUILD)/fill_case.gds --top fill_case \
	    --keepouts $(FILL_CASE)/keepouts.txt --macro-gds $(FILL_CASE_BUILD)/fill_case_macro.gds \
	    --metal-out $(FILL_CASE_BUILD)/metal_fill.txt --gds-out $(FILL_CASE_BUILD)/front_end_fill.gds \
	    --report $(FILL_CASE_BUILD)/fill_report.txt > $(FILL_CASE_BUILD)/fill.log
	@$(FILL_CASE_CHECK) --metal $(FILL_CASE_BUILD)/metal_fill.txt \
	    --front-end $(FILL_CASE_BUILD)/front_end_fill.gds > $(FILL_CASE_BUILD)/check.txt; status=$$?; \
	    cat $(FILL_CASE_BUILD)/check.txt; [ $$status -eq 0 ] || { echo "the fill check failed the case"; exit 1; }
	@for bad in $(FILL_CASE)/bad/*.txt; do \
	    name=$$(basename $$bad .txt); out=$(FILL_CASE_BUILD)/bad/$$name; \
	    $(PYTHON_EXE) scripts/fill_case.py edit --edits $$bad --metal $(FILL_CASE_BUILD)/metal_fill.txt \
	        --front-end $(FILL_CASE_BUILD)/front_end_fill.gds --out $$out || exit 1; \
	    $(FILL_CASE_CHECK) --metal $$out/metal_fill.txt --front-end $$out/front_end_fill.gds > $$out.txt; \
	    status=$$?; grep "^FAIL" $$out.txt | sed "s|^|$$name: |"; \
	    [ $$status -eq 1 ] && grep -q "^FILL FAIL" $$out.txt \
	    || { echo "the fill check did not reject $$bad"; exit 1; }; \
	    sed -n 's/^expect //p' $$bad > $$out.expected; \
	    missing=$$(while read -r line; do grep -qF -e "$$line" $$out.txt || echo "$$line"; done < $$out.expected); \
	    [ -z "$$missing" ] && [ $$(grep -c "^FAIL" $$out.txt) -eq $$(wc -l < $$out.expected) ] \
	    || { echo "$$bad: expected"; cat $$out.expected; exit 1; }; \
	done
	@unseen=$$($(CHECK_FILL) --rules | while read -r rule; do \
	    cat $(FILL_CASE_BUILD)/bad/*.txt | grep -q "^FAIL $$rule:" || echo "$$rule"; done); \
	    [ -z "$$unseen" ] || { echo "fill check rules that no bad input fails: $$unseen"; exit 1; }
	@echo "fill check: the case passes, $$(ls $(FILL_CASE)/bad/*.txt | wc -l) bad inputs rejected as expected"
