# Tool commands of the flow: gatesyn for synthesis, laypnr for layout, eqcheck for equivalence

SYNTH_SCRIPT := tools/synth.tcl

# Stage time and peak memory go beside each log.
TIMED = /usr/bin/time -f "%e s, %M kB" -o $(abspath $(LOGS))/$(1).time

define synthesize
	SYNTH_OUT=$(BUILD) SYNTH_REPORTS=$(REPORTS) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(TOP) \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_CELL_LEFS="$(CELL_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_PARAMETERS="$(PARAMETERS)" \
	$(call TIMED,1_synth) gatesyn $(SYNTH_SCRIPT) > $(LOGS)/1_synth.log 2>&1 \
	    || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(LOGS)/1_synth.log
endef

# $(call layout,SCRIPT,STAGE)
define layout
	@mkdir -p $(LOGS) $(REPORTS)
	$(call TIMED,$(2)) laypnr -no_init -no_splash -threads $(THREADS) -log $(LOGS)/$(2).log -exit $(1) \
	    > /dev/null 2>&1 || { grep -B3 "ERROR\|^Error" $(LOGS)/$(2).log | tail -20; exit 1; }
	@echo "$(2): $$(cat $(LOGS)/$(2).time)"
endef

# $(call route_figures,STAGE): the global router's overflow lines join the stage's summary.
define route_figures
	grep -h "GRT-9010\|GRT-0211\|overflow" $(LOGS)/$(1).log | sed "s/^/  /" >> $(REPORTS)/$(1)_summary.txt
endef

# $(call layout_report,STAGE,MODE_CORNER)
define layout_report
	STAGE=$(1) MODE=$(word 1,$(subst _, ,$(2))) CORNERS=$(word 2,$(subst _, ,$(2))) \
	MODE_SDC=constraints/mvr_$(word 1,$(subst _, ,$(2))).sdc \
	laypnr -no_init -no_splash -threads $(THREADS) -log $(LOGS)/$(1)_$(2).log -exit flow/report_timing.tcl \
	    > /dev/null 2>&1 || { grep -B3 "ERROR\|^Error" $(LOGS)/$(1)_$(2).log | tail -20; exit 1; }
endef

# $(call layout_check,MODE,SDC,STAGE,LEGALIZED)
define layout_check
	STAGE=$(3) MODE=$(1) MODE_SDC=$(2) CORNERS=slow LEGALIZED=$(4) \
	laypnr -no_init -no_splash -threads $(THREADS) -log $(LOGS)/$(3)_$(1)_check.log -exit flow/check_ci.tcl \
	    > /dev/null 2>&1; status=$$?; grep -A60 "^CHECK" $(LOGS)/$(3)_$(1)_check.log; \
	    grep -q "^CHECK PASS" $(LOGS)/$(3)_$(1)_check.log && [ $$status -eq 0 ]
endef

# Equivalence of the last placed netlist with the RTL. The checker refuses paths through links and inputs in its
# own folder, so it runs in the real build folder with its inputs one folder below.
EQ_STAGE ?= $(CI_PLACED)
EQ_DIR = $(shell readlink -f $(BUILD))/eqcheck
.PHONY: equivalence
equivalence: $(EQ_STAGE).odb
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in $(LOGS)
	$(call TIMED,eqcheck_ref) gatesyn ref --top $(TOP) $(PARAMETERS:%=-G %) $(SLOW_LIBS:%=--lib %) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(LOGS)/eqcheck_ref.log 2>&1 \
	    || { tail -20 $(LOGS)/eqcheck_ref.log; exit 1; }
	python3 tools/remove_ports.py --port scan_out $(EQ_STAGE).v $(EQ_DIR)/in/net.v
	cp -r $(BUILD)/stages $(EQ_DIR)/in/stages
	cp -r $(BUILD)/hints $(EQ_DIR)/in/hints
	python3 tools/eqcheck_job.py --design $(DESIGN_JSON) --findings $(EQ_DIR)/in/findings.txt --libs $(SLOW_LIBS) \
	    --out $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(call TIMED,eqcheck) eqcheck --config job.yaml > $(abspath $(LOGS))/eqcheck.log 2>&1; \
	    status=$$?; tail -5 $(abspath $(LOGS))/eqcheck.log; exit $$status

# Simulation for the checks: four states, the kit's cell and SRAM models, no specify blocks
# $(call simulate,TOP,FILES,ARGUMENTS,LOG)
simulate = poppy sim -nospecify --threads $(CHECK_THREADS) --seed 1 --top $(1) $(SIM_MODELS:%=-v %) $(3) $(2) \
    > $(4) 2>&1

# $(call check_layout,SCRIPT,LOG): a check's script in the layout tool
check_layout = laypnr -no_init -no_splash -threads $(CHECK_THREADS) -log $(2) -exit $(1) > /dev/null 2>&1 \
    || { grep -B3 "ERROR\|^Error" $(2) | tail -20; exit 1; }

# $(call handoff_layout,SCRIPT,LOG): a session of the hand-off views in the layout tool, at the checks' thread count
handoff_layout = FLOW_THREADS=$(CHECK_THREADS) laypnr -no_init -no_splash -threads $(CHECK_THREADS) -log $(2) \
    -exit $(1) > /dev/null 2>&1 || { grep -B3 "ERROR\|^Error" $(2) | tail -20; exit 1; }

# Functional change in rounds: flow/eco_cones.py copies the cones, the layout tool applies the edit to the base's
# final database, and eqcheck proves the edited netlist against the patched synthesis. Compare points that still
# differ join the next round; the database of the round that proves equal is the stage's result.
ECO_ROUNDS := 8
define eco_rounds
	@mkdir -p $(ECO_BUILD)/rounds $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@rm -rf $(ECO_BUILD)/rounds/* && : > $(ECO_BUILD)/eco_points.txt && : > $(ECO_BUILD)/eco_plain_points.txt
	@round=1; while :; do \
	    folder=$(ECO_BUILD)/rounds/$$round; mkdir -p $$folder; echo "eco: round $$round"; \
	    python3 flow/eco_cones.py --base-synth $(BUILD)/1_synth.v --synth $(ECO_BUILD)/1_synth.v \
	        --base-final $(FINAL).v --base-def $(FINAL).def --liberty $(SLOW_LIBS) --settings $(SETTINGS) \
	        --points $(ECO_BUILD)/eco_points.txt --structural-only $(ECO_BUILD)/eco_plain_points.txt \
	        --tcl $$folder/cones.tcl --report $$folder/cones.rpt || exit 1; \
	    ECO_BASE_DB=$(FINAL).odb ECO_DATA=$$folder/cones.tcl ECO_DB=$(ECO_BUILD)/10_1_eco_cones.odb \
	        ECO_NETLIST=$$folder/10_1_eco_cones.v laypnr -no_init -no_splash -threads $(THREADS) \
	        -log $$folder/edit.log -exit flow/10_1_eco_cones.tcl > /dev/null 2>&1 \
	        || { grep -B3 "ERROR\|^Error" $$folder/edit.log | tail -20; exit 1; }; \
	    python3 tools/eco_compare.py --golden $(ECO_BUILD)/1_synth.v --candidate $$folder/10_1_eco_cones.v \
	        --design $(ECO_DESIGN) --libs $(SLOW_LIBS) --folder $$(readlink -f $(ECO_BUILD))/rounds/$$round/eqcheck \
	        --points $(ECO_BUILD)/eco_points.txt --structural-only $(ECO_BUILD)/eco_plain_points.txt \
	        --threads $(THREADS); \
	    status=$$?; \
	    [ $$status -eq 0 ] && break; [ $$status -eq 1 ] || exit 1; \
	    [ $$round -lt $(ECO_ROUNDS) ] || { echo "eco: not equivalent after $(ECO_ROUNDS) rounds"; exit 1; }; \
	    round=$$((round + 1)); \
	done; \
	cp $$folder/cones.tcl $(ECO_BUILD)/eco_cones.tcl && cp $$folder/cones.rpt $(ECO_BUILD)/reports/10_1_eco_cones.rpt \
	    && cp $$folder/10_1_eco_cones.v $(ECO_BUILD)/10_1_eco_cones.v
endef
