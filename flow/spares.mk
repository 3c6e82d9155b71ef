# Spare cells of release 2.0: the spare stage, its check and the check's case

SPARE_SETTINGS := base2/spares.toml
SPARE_DEF ?= build/base2/flow/9_final.def
# Report of a metal change. With it, the spares that the change uses are held to their new nets.
SPARE_CHANGE ?=
CHECK_SPARES = python3 scripts/check_spares.py --lef $(TECH_LEF) $(CELL_LEFS)

.PHONY: spares spares-map check-spares check-spares-case check-spares-change-case
spares: $(BUILD)/3_1_spares.odb

# Clusters and revision cells, fixed on the grid stage's database before global placement
# A derivative's settings include release 2.0's.
SPARE_SETTINGS_FILES = $(sort $(SPARE_SETTINGS) base2/spares.toml)
$(BUILD)/spares.tcl: $(SPARE_SETTINGS_FILES) flow/spares.py
	@mkdir -p $(@D)
	python3 flow/spares.py settings --settings $(SPARE_SETTINGS) --tcl $@

$(STAMPS)/3_1_spares.sha: $(BUILD)/3_pdn.odb $(BUILD)/floorplan.tcl $(BUILD)/spares.tcl $(SPARE_SETTINGS_FILES) \
    flow/spares.py flow/setup.tcl flow/3_1_spares.tcl FORCE
	$(stamp)

$(BUILD)/3_1_spares.odb: $(STAMPS)/3_1_spares.sha
	$(call layout,flow/3_1_spares.tcl,3_1_spares)
	@tail -1 $(REPORTS)/3_1_spares.rpt

# Map of the clusters and their reach over the latest placed or routed DEF
spares-map: $(REPORTS)/spares.png
$(REPORTS)/spares.png: FORCE
	python3 scripts/spares_map.py --def $(firstword $(wildcard $(FINAL).def $(PLACED).def) $(CI_PLACED).def) \
	    --lef $(TECH_LEF) $(CELL_LEFS) --settings $(SPARE_SETTINGS) --out $@

check-spares:
	@mkdir -p $(CHECKS)/spares
	@$(CHECK_SPARES) --settings $(SPARE_SETTINGS) --def $(SPARE_DEF) $(if $(SPARE_CHANGE),--change $(SPARE_CHANGE)) \
	    > $(CHECKS)/spares/check.txt; status=$$?; \
	    cat $(CHECKS)/spares/check.txt; exit $$status

# The small case must pass, and every bad input, a patch of it, must fail with the lines it expects and no others.
# Each rule of the check must fail on at least one of them.
SPARE_CASE := tests/cases/spares
SPARE_CASE_BUILD := $(CHECKS)/spares_case
SPARE_CASE_CHECK = $(CHECK_SPARES) --settings $(SPARE_CASE)/spares.toml
# $(call spare_rejected,ARGUMENTS): in a loop over the bad inputs, with $$bad, $$name and $$out set, the check on
# ARGUMENTS must fail with the lines that the bad input expects and no others
define spare_rejected
$(SPARE_CASE_CHECK) $(1) > $$out.txt; status=$$?; \
grep "^FAIL" $$out.txt | sed "s|^|$$name: |"; \
[ $$status -eq 1 ] && grep -q "^SPARES FAIL" $$out.txt \
|| { echo "the spare check did not reject $$bad"; exit 1; }; \
sed -n 's/^expect //p' $$bad > $$out.expected; \
missing=$$(while read -r line; do grep -qF -e "$$line" $$out.txt || echo "$$line"; done < $$out.expected); \
[ -z "$$missing" ] && [ $$(grep -c "^FAIL" $$out.txt) -eq $$(wc -l < $$out.expected) ] \
|| { echo "$$bad: expected"; cat $$out.expected; exit 1; };
endef

check-spares-case:
	@rm -rf $(SPARE_CASE_BUILD)
	@mkdir -p $(SPARE_CASE_BUILD)
	@$(SPARE_CASE_CHECK) --def $(SPARE_CASE)/good.def > $(SPARE_CASE_BUILD)/good.txt; status=$$?; \
	    cat $(SPARE_CASE_BUILD)/good.txt; [ $$status -eq 0 ] || { echo "the spare check failed the case"; exit 1; }
	@for bad in $(SPARE_CASE)/bad/*.patch; do \
	    name=$$(basename $$bad .patch); out=$(SPARE_CASE_BUILD)/$$name; \
	    patch -s -o - $(SPARE_CASE)/good.def < $$bad > $$out.def || exit 1; \
	    $(call spare_rejected,--def $$out.def) \
	done
	@unseen=$$(python3 scripts/check_spares.py --rules | while read -r rule; do \
	    cat $(SPARE_CASE_BUILD)/*.txt | grep -q "^FAIL $$rule:" || echo "$$rule"; done); \
	    [ -z "$$unseen" ] || { echo "spare check rules that no bad input fails: $$unseen"; exit 1; }
	@echo "spare check: the case passes, $$(ls $(SPARE_CASE)/bad/*.patch | wc -l) bad inputs rejected as expected"

# The case's change, a patch of good.def with its report, must pass. Every bad input patches the changed DEF or the
# report, whichever its header names, and must fail with the lines it expects and no others. Each rule that only
# runs with a report must fail on at least one of them.
SPARE_CHANGE_BUILD := $(CHECKS)/spares_change_case
check-spares-change-case:
	@rm -rf $(SPARE_CHANGE_BUILD)
	@mkdir -p $(SPARE_CHANGE_BUILD)/good
	@patch -s -o - $(SPARE_CASE)/good.def < $(SPARE_CASE)/change.patch > $(SPARE_CHANGE_BUILD)/good/change.def
	@cp $(SPARE_CASE)/change.rpt $(SPARE_CHANGE_BUILD)/good/change.rpt
	@$(SPARE_CASE_CHECK) --def $(SPARE_CHANGE_BUILD)/good/change.def --change $(SPARE_CHANGE_BUILD)/good/change.rpt \
	    > $(SPARE_CHANGE_BUILD)/good.txt; status=$$?; cat $(SPARE_CHANGE_BUILD)/good.txt; \
	    [ $$status -eq 0 ] || { echo "the spare check failed the case's change"; exit 1; }
	@for bad in $(SPARE_CASE)/change_bad/*.patch; do \
	    name=$$(basename $$bad .patch); out=$(SPARE_CHANGE_BUILD)/$$name; \
	    cp -r $(SPARE_CHANGE_BUILD)/good $$out && patch -s -d $$out -p0 < $$bad || exit 1; \
	    $(call spare_rejected,--def $$out/change.def --change $$out/change.rpt) \
	done
	@python3 scripts/check_spares.py --rules > $(SPARE_CHANGE_BUILD)/plain_rules.list
	@unseen=$$(python3 scripts/check_spares.py --rules --change $(SPARE_CASE)/change.rpt \
	    | grep -vxF -f $(SPARE_CHANGE_BUILD)/plain_rules.list | while read -r rule; do \
	    cat $(SPARE_CHANGE_BUILD)/*.txt | grep -q "^FAIL $$rule:" || echo "$$rule"; done); \
	    [ -z "$$unseen" ] || { echo "spare check rules that no bad input fails: $$unseen"; exit 1; }
	@echo "spare check: the case's change passes, $$(ls $(SPARE_CASE)/change_bad/*.patch | wc -l) bad inputs" \
	    "rejected as expected"
