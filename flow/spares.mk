# Spare cells of release 2.0: the spare stage, its check and the check's case

SPARE_SETTINGS := base2/spares.toml
SPARE_DEF ?= build/base2/flow/9_final.def
# Report of a metal change. With it, the spares that the change uses are held to their new nets.
SPARE_CHANGE ?=
# Synthesized netlist, which the settings' sram_leaves rule needs for the clock of each SRAM clock pin
SPARE_SYNTH ?=
CHECK_SPARES = python3 scripts/check_spares.py --lef $(TECH_LEF) $(CELL_LEFS)

.PHONY: spares spares-map check-spares check-spares-case check-spares-change-case check-sram-leaves-case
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
	    $(if $(SPARE_SYNTH),--synth $(SPARE_SYNTH)) > $(CHECKS)/spares/check.txt; status=$$?; \
	    cat $(CHECKS)/spares/check.txt; exit $$status

# The small case must pass, and every bad input, a patch of it, must fail with the lines it expects and no others.
# Each rule of the check must fail on at least one of them.
SPARE_CASE := tests/cases/spares
SPARE_CASE_BUILD := $(CHECKS)/spares_case
SPARE_CASE_CHECK = $(CHECK_SPARES) --settings $(SPARE_CASE)/spares.toml --synth $(SPARE_CASE)/synth.v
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
	@$(CHECK_SPARES) --settings $(SPARE_CASE)/spares.toml --def $(SPARE_CASE)/good.def \
	    > $(SPARE_CASE_BUILD)/no_synth.out; status=$$?; \
	    [ $$status -eq 1 ] && grep -q "^FAIL check: cannot run" $(SPARE_CASE_BUILD)/no_synth.out \
	    || { echo "the spare check did not refuse the case without its synthesized netlist"; exit 1; }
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

# J1 in doc/design_review.rst on a real layout: the derivative as run mvr5-pass-1 first built it, at commit
# 404f4c7 with its own settings but without FLOW_SRAM_LEAF_ALONE, hangs both ports of lane 0's foreground window on
# one clock leaf and both ports of the background table on another. The sram leaves rule must fail on that tree with
# the faults that the expect lines give. At the frozen outline the tree without the setting shares no leaf, hence
# the older commit. Other rules may fail too, since reset and scan-enable nets are repaired after the tree. Synthesis
# and the flow to the tree take about 2 minutes, so CI leaves it out.
SRAM_LEAVES_COMMIT := 404f4c7
SRAM_LEAVES_SOURCE := build/j1/source
SRAM_LEAVES_BUILD := $(SRAM_LEAVES_SOURCE)/build/flow
SRAM_LEAVES_EXPECT := $(SPARE_CASE)/shared_leaves.expect
SRAM_LEAVES_VARIABLES := BUILD=build/flow DESIGN_JSON=mvr5/design.json SYNTH_SCRIPT=tools/synth_base2.tcl \
    SYNTH_INCLUDES=tools/synth.tcl PLACE_START=3_1_spares FLOW_MAX_FANOUT=7 SPARE_PREFIX=spare_ \
    SETTINGS=mvr5/floorplan.toml GRID_WORKLOAD=mvr5/grid_workload.csv FLOW_SRAM_READ_BUFFER=sg13g2_buf_4 \
    FLOW_SRAM_HOLD_GUARD=0.1 FLOORPLAN_LIMITS=signoff/mvr5.limits.toml THREADS=$(CHECK_THREADS)

$(SRAM_LEAVES_SOURCE)/Makefile:
	@mkdir -p $(@D)
	git archive $(SRAM_LEAVES_COMMIT) | tar -x -C $(@D)

check-sram-leaves-case: $(SRAM_LEAVES_SOURCE)/Makefile $(SRAM_LEAVES_EXPECT)
	@$(MAKE) -C $(SRAM_LEAVES_SOURCE) --no-print-directory mvr5-src
	@$(MAKE) -C $(SRAM_LEAVES_SOURCE) --no-print-directory clock_tree $(SRAM_LEAVES_VARIABLES)
	@$(CHECK_SPARES) --settings mvr5/spares.toml --synth $(SRAM_LEAVES_BUILD)/1_synth.v \
	    --def $(SRAM_LEAVES_BUILD)/6_clock_tree.def > $(SRAM_LEAVES_BUILD)/sram_leaves.txt; status=$$?; \
	    cat $(SRAM_LEAVES_BUILD)/sram_leaves.txt; \
	    [ $$status -eq 1 ] && grep -q "^FAIL sram leaves:" $(SRAM_LEAVES_BUILD)/sram_leaves.txt \
	    || { echo "the spare check did not fail the tree on the sram leaves rule"; exit 1; }; \
	    missing=$$(sed -n 's/^expect //p' $(SRAM_LEAVES_EXPECT) | while read -r line; do \
	    grep -qF -e "$$line" $(SRAM_LEAVES_BUILD)/sram_leaves.txt || echo "$$line"; done); \
	    [ -z "$$missing" ] || { echo "the spare check did not give"; echo "$$missing"; exit 1; }
	@echo "spare check: the tree without FLOW_SRAM_LEAF_ALONE fails the sram leaves rule as expected"
