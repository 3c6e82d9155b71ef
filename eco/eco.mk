# Release 1.1, the display blank, as a functional change on the release 1.0 layout. The patches in eco/ are
# applied to a copy of the sources, which is synthesized on its own; the layout change is a scripted stage on
# the base's final database.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_DESIGN := eco/design.json
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_CASES := tests/cases/bench_blank
ECO_SOURCES := $(RTL_FILES) tb/mvr_tb.sv $(wildcard model/*.py)

.PHONY: eco-src eco-cases
eco-src: $(ECO_SRC)/patched.sha

# The copy is made again only when a patch or a source changes.
$(ECO_SRC)/patched.sha: $(ECO_PATCHES) $(ECO_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	    rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests && \
	    cp -r rtl tb model $(ECO_SRC)/ && \
	    for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done && \
	    mv $@.new $@ && echo "eco: $(ECO_PATCHES) applied to a copy in $(ECO_SRC)"; fi

# The patched model checks itself, and the committed cases of revision 1 are exactly what it generates.
eco-cases: eco-src
	cd $(ECO_SRC) && python3 model/mvr_model.py && python3 model/make_cases.py
	diff -r $(ECO_SRC)/$(ECO_CASES) $(ECO_CASES)
