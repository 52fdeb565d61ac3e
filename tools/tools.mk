# ======================================================================
# tools.mk
# Tool commands and content signatures for the Makefile
# ======================================================================

# ---------------------------------------------------------------- tools
SYNTHESIZE := gatesyn
LAYOUT     := laypnr -exit -no_splash -threads $(THREADS)

# Synthesis reads the sign-off SDC helper that the port budgets source.
SIGNOFF_SDC_DIR := /opt/signoff

# synthesize LOG: gatesyn on tools/synth.tcl with the exported settings
define synthesize
	$(SYNTHESIZE) tools/synth.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }
	@grep -E 'FLOW-040|FLOW-046' $(1) || true
endef

# layout SCRIPT LOG: one stage script in the layout tool
define layout
	$(LAYOUT) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef

# ---------------------------------------------------------------- signatures
# A stage depends on the signature of its inputs, which is rewritten only
# when their content or settings change, so dates alone redo nothing.
# signature FILES TEXT
define signature
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; printf '%s\n' '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef
