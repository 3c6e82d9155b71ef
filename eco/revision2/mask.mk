# Masks of release 2.1, which keeps every mask but Metal1, Via1, Metal2, Via2 and Metal3 as release 2.0 taped it out

REVISION2_BASE_DEF ?= $(BASE2_BUILD)/9_final.def
REVISION2_BASE_FILL_DEF ?= $(BASE2_FILL)/11_fill.def
REVISION2_BASE_GDS ?= $(BASE2_FILL)/11_fill.gds
REVISION2_BASE_DIGESTS ?= eco/revision2/base_digests.txt
REVISION2_BASE_REPORT ?= build/revision2/base_check.txt
REVISION2_FILL_GDS ?= build/revision2/fill/11_fill.gds
REVISION2_MASK_REPORT ?= build/checks/revision2_fill/masks.txt

MASK_LAYER_MAP ?= $(PLATFORM)/sg13g2.map
MASK_LAYER_PROPERTIES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_THREADS ?= $(CHECK_THREADS)
MASK_KIT = --layer-map $(MASK_LAYER_MAP) --layer-properties $(MASK_LAYER_PROPERTIES) --processes $(MASK_THREADS)
MASK_CHECK = $(PYTHON_EXE) scripts/mask_check.py

.PHONY: revision2-base-digests revision2-base-check revision2-mask-check check-mask-case

# Digests of release 2.0's filled layout and the hashes of its two DEFs, committed
revision2-base-digests:
	$(MASK_CHECK) digest $(MASK_KIT) --gds $(REVISION2_BASE_GDS) \
	    --files $(REVISION2_BASE_DEF) $(REVISION2_BASE_FILL_DEF) --out $(REVISION2_BASE_DIGESTS)

# The change starts only from release 2.0 exactly as it was taped out.
revision2-base-check:
	@mkdir -p $(dir $(REVISION2_BASE_REPORT))
	@$(MASK_CHECK) base $(MASK_KIT) --digests $(REVISION2_BASE_DIGESTS) --gds $(REVISION2_BASE_GDS) \
	    --files $(REVISION2_BASE_DEF) $(REVISION2_BASE_FILL_DEF) > $(REVISION2_BASE_REPORT); status=$$?; \
	    cat $(REVISION2_BASE_REPORT); [ $$status -eq 0 ] && [ "$$(tail -1 $(REVISION2_BASE_REPORT))" = "BASE PASS" ]

# Release 2.1's filled layout against release 2.0's and the committed digests
revision2-mask-check:
	@mkdir -p $(dir $(REVISION2_MASK_REPORT))
	@$(MASK_CHECK) compare $(MASK_KIT) --gds $(REVISION2_FILL_GDS) --base-gds $(REVISION2_BASE_GDS) \
	    --digests $(REVISION2_BASE_DIGESTS) > $(REVISION2_MASK_REPORT); status=$$?; \
	    cat $(REVISION2_MASK_REPORT); [ $$status -eq 0 ] && [ "$$(tail -1 $(REVISION2_MASK_REPORT))" = "MASKS PASS" ]

# The small case: its reference passes both checks, and every variant gets the verdict and the changed masks that
# its file expects
MASK_CASE := tests/cases/mask
MASK_CASE_BUILD := $(CHECKS)/mask_case
check-mask-case:
	@rm -rf $(MASK_CASE_BUILD)
	@$(PYTHON_EXE) scripts/mask_case.py --case $(MASK_CASE) --out $(MASK_CASE_BUILD) $(MASK_KIT)

# The case runs with the other checks' cases.
check-cases: check-mask-case
