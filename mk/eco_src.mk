# ==============================================================================
# eco_src.mk : patched sources of the ECO revisions
# ==============================================================================

# Revision a is the frozen sources with ECO A, revision b adds ECO B on top.
# The patch must apply exactly, so an offset, fuzz or reject stops the build.
ECO_SRC      = $(BUILD)/eco
ECO_SOURCES  = design.json $(wildcard rtl/*.sv rtl/macros/*.sv tb/*)
ECO_PATCH    = patch -p1 -N --batch --fuzz=0 --no-backup-if-mismatch --reject-file=-
ECO_PATCHES_a = eco/eco_a.patch
ECO_PATCHES_b = eco/eco_a.patch eco/eco_b.patch

.PHONY: eco-src

# ------------------------------------------------------------------------------
# One revision
# ------------------------------------------------------------------------------
define eco_src_rule
$(ECO_SRC)/src_$(1).sha: $(ECO_SOURCES) $(ECO_PATCHES_$(1)) FORCE
	$$(stamp)

$(ECO_SRC)/src_$(1)/design.json: $(ECO_SRC)/src_$(1).sha
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp -r rtl tb design.json $$(@D)/
	@for eco in $(ECO_PATCHES_$(1)); do \
	  echo "applying $$$$eco to $$(@D)"; \
	  $(ECO_PATCH) -d $$(@D) < $$$$eco > $$(@D)/$$$$(basename $$$$eco .patch).log 2>&1 \
	    || { cat $$(@D)/$$$$(basename $$$$eco .patch).log; rm -f $$@; exit 1; }; \
	  if grep -E -i 'offset|fuzz|reject|failed|garbage|reversed' $$(@D)/$$$$(basename $$$$eco .patch).log; then \
	    echo "$$$$eco does not apply exactly"; rm -f $$@; exit 1; fi; \
	done
endef

$(eval $(call eco_src_rule,a))
$(eval $(call eco_src_rule,b))

eco-src: $(ECO_SRC)/src_a/design.json $(ECO_SRC)/src_b/design.json
