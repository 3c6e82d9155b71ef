# Release 2.1, revision 2: OVERRUN_COUNT saturates, as a metal-only change on release 2.0's layout. The patches of
# this folder are applied to a copy after release 2.0's, so that nothing that builds releases 1.0 to 2.0 changes.

REVISION2 := build/revision2
REVISION2_SRC := $(REVISION2)/src
REVISION2_DESIGN := eco/revision2/design.json
# The model covers no count or IDENT, so it takes no patch of its own.
REVISION2_PATCHES := $(BASE2_PATCHES) eco/revision2/rtl.patch eco/revision2/bench.patch

.PHONY: revision2-src
revision2-src: $(REVISION2_SRC)/patched.sha

$(eval $(call patched_copy,revision2,$(REVISION2_SRC),$(REVISION2_PATCHES)))

# The patched model checks itself, and the committed cases of revision 1 are exactly what it generates: revision 2
# changes no view line.
.PHONY: revision2-cases
revision2-cases: revision2-src
	rm -rf $(REVISION2_SRC)/$(ECO_CASES)
	cd $(REVISION2_SRC) && python3 model/mvr_model.py && python3 model/make_cases.py
	diff -r $(REVISION2_SRC)/$(ECO_CASES) $(ECO_CASES)

# Continuous integration of release 2.1: the patched model and its cases, then the lock, design and bench of its
# configuration on the patched copy
.PHONY: ci-revision2
ci-revision2: revision2-cases
	signoff run signoff/mvr21.toml --only lock,design,bench --out build/signoff/ci_revision2
