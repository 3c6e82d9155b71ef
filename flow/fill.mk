# Release 1.2: release 1.1 with its fill. The stage starts from release 1.1's final database and GDS and adds fill
# shapes alone, in a build folder of its own. Release 2.0 runs it on its own final stage (base2/base2.mk).

FILL_START ?= $(ECO_FINAL)
FILL_DESIGN ?= $(ECO_DESIGN)
FILL_SYNTH ?= $(ECO_BUILD)/1_synth.v
FILL_TIMING_CONFIG ?= signoff/mvr_fill_grounded.toml
FILL_BUILD := build/fill
FILL_FINAL := $(FILL_BUILD)/11_fill
FILL_STAMPS := $(FILL_BUILD)/stamps
FILL_LOGS := $(FILL_BUILD)/logs
FILL_REPORTS := $(FILL_BUILD)/reports
FILL_SIGNOFF_OUT := build/signoff/mvr_fill
FILL_TIMING_OUT := build/signoff/mvr_fill_grounded
FILL_CHECKS := build/checks/fill
SRAM_GDS := $(SRAMS:%=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/%.gds)

.PHONY: fill fill-keepouts fill-shapes fill-gds fill-timing fill-checks fill-frozen \
    fill-picture
fill: fill-gds fill-frozen

# Keep-outs queried from the database: outline, macros and their obstructions, pins, tap pads, filler cells, and
# the wires of the clock nets, of the paths under FILL_SLACK_NS of setup slack (run fill-2) and of the nets loaded to
# FILL_CAP_RATIO of their driver's capacitance limit or more (run base2-fill-2)
FILL_SLACK_NS := 2.0
FILL_CAP_RATIO := 0.7
$(FILL_STAMPS)/11_1_fill_keepouts.sha: STAMP_VALUES = $(FILL_SLACK_NS) $(FILL_CAP_RATIO) $(PLATFORM_RCX)
$(FILL_STAMPS)/11_1_fill_keepouts.sha: $(FILL_START).odb flow/setup.tcl flow/11_1_fill_keepouts.tcl $(SDC_FILES) FORCE
	$(stamp)

$(FILL_BUILD)/keepouts.txt: private LOGS = $(FILL_LOGS)
$(FILL_BUILD)/keepouts.txt: private REPORTS = $(FILL_REPORTS)
$(FILL_BUILD)/keepouts.txt: export CORNERS = slow
$(FILL_BUILD)/keepouts.txt: export FILL_START_DB = $(FILL_START).odb
$(FILL_BUILD)/keepouts.txt: export FILL_KEEPOUTS = $(FILL_BUILD)/keepouts.txt
$(FILL_BUILD)/keepouts.txt: export FILL_SLACK_NS := $(FILL_SLACK_NS)
$(FILL_BUILD)/keepouts.txt: export FILL_CAP_RATIO := $(FILL_CAP_RATIO)
$(FILL_BUILD)/keepouts.txt: $(FILL_STAMPS)/11_1_fill_keepouts.sha
	$(call layout,flow/11_1_fill_keepouts.tcl,11_1_fill_keepouts)

# The fill shapes: metal rectangles for the database, Activ and GatPoly fill and the markers for the GDS. A
# metal-only change fills some metal layers again and reuses the rest from the release it changes (FILL_REUSE).
FILL_SHAPE_OPTIONS ?=
FILL_REUSE ?=
$(FILL_STAMPS)/11_fill_shapes.sha: STAMP_VALUES = $(FILL_SHAPE_OPTIONS)
$(FILL_STAMPS)/11_fill_shapes.sha: $(FILL_BUILD)/keepouts.txt $(FILL_START).gds flow/fill.py $(FILL_REUSE) FORCE
	$(stamp)

$(FILL_BUILD)/metal_fill.txt $(FILL_BUILD)/front_end_fill.gds &: $(FILL_STAMPS)/11_fill_shapes.sha
	@mkdir -p $(FILL_LOGS) $(FILL_REPORTS)
	$(PYTHON_EXE) flow/fill.py --gds $(FILL_START).gds --top $(TOP) --keepouts $(FILL_BUILD)/keepouts.txt \
	    --macro-gds $(SRAM_GDS) --metal-out $(FILL_BUILD)/metal_fill.txt --gds-out $(FILL_BUILD)/front_end_fill.gds \
	    --report $(FILL_REPORTS)/11_fill_shapes.txt $(FILL_SHAPE_OPTIONS) > $(FILL_LOGS)/11_fill_shapes.log 2>&1 \
	    || { tail -20 $(FILL_LOGS)/11_fill_shapes.log; exit 1; }
	@cat $(FILL_REPORTS)/11_fill_shapes.txt

# Metal fill into the database, and the timing copy with the fill as VSS
$(FILL_STAMPS)/11_fill.sha: $(FILL_START).odb $(FILL_BUILD)/metal_fill.txt flow/setup.tcl flow/11_2_fill.tcl FORCE
	$(stamp)

$(FILL_FINAL).odb: private LOGS = $(FILL_LOGS)
$(FILL_FINAL).odb: private REPORTS = $(FILL_REPORTS)
$(FILL_FINAL).odb: export FILL_START_DB = $(FILL_START).odb
$(FILL_FINAL).odb: export FILL_METAL = $(FILL_BUILD)/metal_fill.txt
$(FILL_FINAL).odb: export FILL_BUILD := $(FILL_BUILD)
$(FILL_FINAL).odb: $(FILL_STAMPS)/11_fill.sha
	$(call layout,flow/11_2_fill.tcl,11_fill)

$(FILL_FINAL).def $(FILL_FINAL).v $(FILL_FINAL)_grounded.def: $(FILL_FINAL).odb ;

$(FILL_FINAL).gds: $(FILL_FINAL).odb $(FILL_BUILD)/front_end_fill.gds flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $(FILL_FINAL).def --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) \
	    --layer-map $(PLATFORM)/sg13g2.map --top $(TOP) --extra $(FILL_BUILD)/front_end_fill.gds --out $@ \
	    > $(FILL_LOGS)/11_fill_gds.log 2>&1 || { tail -20 $(FILL_LOGS)/11_fill_gds.log; exit 1; }
	@tail -1 $(FILL_LOGS)/11_fill_gds.log

fill-keepouts: $(FILL_BUILD)/keepouts.txt
fill-shapes: $(FILL_BUILD)/metal_fill.txt
fill-gds: $(FILL_FINAL).gds

# Release 1.1's cells, nets and wiring are untouched: only the FILLS section of the DEF may differ.
fill-frozen: $(FILL_FINAL).odb
	@sed '/^FILLS /,/^END FILLS/d' $(FILL_FINAL).def | grep -v "^#\|^DATE\|^VERSION" > $(FILL_BUILD)/11_fill_nofill.def
	@grep -v "^#\|^DATE\|^VERSION" $(FILL_START).def > $(FILL_BUILD)/10_final_start.def
	@cmp -s $(FILL_BUILD)/11_fill_nofill.def $(FILL_BUILD)/10_final_start.def \
	    || { diff $(FILL_BUILD)/10_final_start.def $(FILL_BUILD)/11_fill_nofill.def | head; \
	         echo "fill: the DEF differs from $(FILL_START).def outside its fill"; exit 1; }
	@echo "fill: the DEF equals $(FILL_START).def but for $$(grep '^FILLS' $(FILL_FINAL).def)"

# Timing with the fill counted, by sign-off on the copy in which the fill is VSS
fill-timing: $(FILL_FINAL).gds
	signoff run $(FILL_TIMING_CONFIG) --only parasitics,slack,clocks,electrical --out $(FILL_TIMING_OUT)

# Own checks on the filled layout: the fill's keep-outs, shapes and markers, clock insertion and skew from the
# parasitics with the fill counted, the four-state reset, scan shift, the SRAM input registers and the grid from
# the ten taps
fill-checks:
	@$(MAKE) --no-print-directory check-fill CHECKS=$(FILL_CHECKS)
	@$(MAKE) --no-print-directory checks DESIGN_JSON=$(FILL_DESIGN) CHECKS=$(FILL_CHECKS) \
	    $(call final_inputs,$(FILL_FINAL),$(FILL_SYNTH),$(FILL_SIGNOFF_OUT),$(FILL_TIMING_OUT))

# Hand-off views of the filled layout: parasitics and models from the extraction with the fill counted, the drop
# from sign-off's run on the filled layout itself
FILL_HANDOFF_SIGNOFF ?= build/signoff/handoff_fill
FILL_HANDOFF_VARIABLES = HANDOFF=build/handoff_fill HANDOFF_FINAL=$(FILL_FINAL) HANDOFF_CONFIG=signoff/mvr_fill.toml \
    HANDOFF_SIGNOFF=$(FILL_HANDOFF_SIGNOFF) HANDOFF_PARASITICS=$(FILL_TIMING_OUT)/parasitics IR_DEF=$(FILL_FINAL).def
$(eval $(call release_handoff,fill,fill-gds,FILL_HANDOFF_VARIABLES))

# Picture of a filled region: rows with filler cells, and the channel at the south-west corner of lane 0's
# foreground window
FILL_PICTURE_WINDOW ?= 740 230 830 290
fill-picture: $(FILL_REPORTS)/11_fill_region.png
$(FILL_REPORTS)/11_fill_region.png: $(FILL_FINAL).gds flow/fill_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/fill_picture.py --gds $< --window $(FILL_PICTURE_WINDOW) --out $@
