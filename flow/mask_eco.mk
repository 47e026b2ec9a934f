# ----------------------------------------------------------------------------
# mask_eco.mk: release 1.1, the sector mask as an ECO on 1.0
# ----------------------------------------------------------------------------

# Included by the Makefile after back_end.mk. The 1.0 sources stay as they
# are; eco/*.patch is applied to a copy in build/r11/src, and the layout is
# patched from the 1.0 final database.

R11          := $(BUILD)/r11
R11_DIR      := $(BUILD_DIR)/r11
R11_SRC      := $(R11)/src
R11_PATCHES  := eco/rtl.patch $(wildcard eco/bench.patch)
R11_COPIED   := rtl model tb tests/gen_cases.py tests/cases

.PHONY: eco-src

# ============================================================================
# Patched sources
# ============================================================================

eco-src: $(R11_SRC)/.applied

$(R11)/src.sha: FORCE
	$(call stamp,$(RTL_FILES) model/ptd_model.py tb/drizzly_ptd_tb.sv tests/gen_cases.py $(R11_PATCHES))

# The case files are regenerated from the patched model and generator, which
# must write the 1.0 cases unchanged.
$(R11_SRC)/.applied: $(R11)/src.sha
	rm -rf $(R11_SRC)
	mkdir -p $(R11_SRC)/tests
	cp -r rtl model tb $(R11_SRC)/
	cp -r tests/gen_cases.py tests/cases $(R11_SRC)/tests/
	for patch in $(R11_PATCHES); do patch -s -p1 -d $(R11_SRC) < $$patch || exit 1; done
	python3 $(R11_SRC)/tests/gen_cases.py > $(R11)/gen_cases.log
	touch $@
