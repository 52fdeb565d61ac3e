# ======================================================================
# equiv.mk
# Equivalence of the synthesized and routed netlists with the RTL
# ======================================================================

.PHONY: equiv equiv_bad

EQUIV_CHECK := eqcheck
EQUIV_REF   := gatesyn ref
EQUIV_JOB   := tools/equiv.yaml
EQUIV_BAD   := tests/cases/equiv_bad_gate.sed

comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBS := $(subst $(space),$(comma) ,$(strip $(foreach lib,$(LIB_FILES),'$(lib)')))
EQUIV_LOG   = $(abspath $(LOG_DIR))

# The build folder is resolved once the netlist exists.
EQUIV_DIR     = $(realpath $(BUILD_DIR))/equiv
EQUIV_BAD_DIR = $(realpath $(BUILD_DIR))/equiv_bad

# ---------------------------------------------------------------- inputs
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved build folder and reads from in/.
# equiv_inputs DIR: reference, netlist and synthesis stages in DIR/in
# The job reads an x of the reference as a don't-care, so a finding that
# brings in more x (undriven nets, z, latches, case pragmas) stops the run.
define equiv_inputs
	@mkdir -p $(1)/in $(LOG_DIR)
	rm -rf $(1)/in/stages
	$(EQUIV_REF) --top $(TOP) $(foreach lib,$(LIB_FILES),--lib $(lib)) --threads $(THREADS) \
	  -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(RTL_FILES) \
	  > $(LOG_DIR)/equiv_ref.log 2>&1 || { tail -20 $(LOG_DIR)/equiv_ref.log; exit 1; }
	@if grep -E '^(undriven|z|latch|full_case|parallel_case) ' $(1)/in/ref.findings; then \
	  echo "the reference holds x that the don't-care setting would hide"; exit 1; fi
	cp $(BUILD_DIR)/1_synth.v $(1)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
endef

# equiv_job DIR NETLIST: job file for one netlist in DIR/in
define equiv_job
	sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBS@|$(EQUIV_LIBS)|" \
	  -e 's|@NETLIST@|$(2)|' -e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB) > $(1)/job.yaml
endef

# ---------------------------------------------------------------- proof
# Only exit 0 is a proof. Exit 2 (no answer) fails as well.
equiv: $(BUILD_DIR)/1_synth.v
	$(call equiv_inputs,$(EQUIV_DIR))
	$(call equiv_job,$(EQUIV_DIR),netlist.v)
	cd $(EQUIV_DIR) && $(EQUIV_CHECK) --config job.yaml > $(EQUIV_LOG)/equiv.log 2>&1; \
	  status=$$?; grep -E 'Verdict' $(EQUIV_LOG)/equiv.log | tail -1; \
	  echo "equivalence exit $$status"; exit $$status

# ---------------------------------------------------------------- bad input
# The inverter before apb_prdata[0] becomes a buffer. The target succeeds
# only if the check reports a difference (exit 1).
equiv_bad: $(BUILD_DIR)/1_synth.v
	$(call equiv_inputs,$(EQUIV_BAD_DIR))
	sed -f $(EQUIV_BAD) $(EQUIV_BAD_DIR)/in/netlist.v > $(EQUIV_BAD_DIR)/in/netlist_bad.v
	@if cmp -s $(EQUIV_BAD_DIR)/in/netlist.v $(EQUIV_BAD_DIR)/in/netlist_bad.v; then \
	  echo "the bad-gate edit changed nothing"; exit 1; fi
	$(call equiv_job,$(EQUIV_BAD_DIR),netlist_bad.v)
	cd $(EQUIV_BAD_DIR) && $(EQUIV_CHECK) --config job.yaml > $(EQUIV_LOG)/equiv_bad.log 2>&1; \
	  status=$$?; grep -E 'Verdict' $(EQUIV_LOG)/equiv_bad.log | tail -1; \
	  if [ $$status -eq 1 ]; then echo "bad netlist rejected as expected"; \
	  else echo "bad netlist gave exit $$status, not 1"; exit 1; fi

# ---------------------------------------------------------------- routed netlist
.PHONY: equiv_routed equiv_routed_bad

EQUIV_ROUTED_JOB    := tools/equiv_routed.yaml
EQUIV_ROUTED_BAD    := tests/cases/equiv_routed_bad_gate.sed
EQUIV_ROUTED_BUDGET := 1800
EQUIV_ROUTED_DIR     = $(realpath $(BUILD_DIR))/equiv_routed
EQUIV_ROUTED_BAD_DIR = $(realpath $(BUILD_DIR))/equiv_routed_bad

# equiv_routed_inputs DIR: reference and routed netlist without scan_out,
# and the synthesis stages, in DIR/in
# The reference ties scan_out to zero and the netlist drives it from the
# chains, so the port is taken off both. Fillers and taps are already left
# out of final.v, and the check stops if any physical-only cell remains.
define equiv_routed_inputs
	@mkdir -p $(1)/in $(LOG_DIR)
	rm -rf $(1)/in/stages
	$(EQUIV_REF) --top $(TOP) $(foreach lib,$(LIB_FILES),--lib $(lib)) --threads $(THREADS) \
	  --remove-port scan_out -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(RTL_FILES) \
	  > $(LOG_DIR)/equiv_routed_ref.log 2>&1 || { tail -20 $(LOG_DIR)/equiv_routed_ref.log; exit 1; }
	@if grep -E '^(undriven|z|latch|full_case|parallel_case) ' $(1)/in/ref.findings; then \
	  echo "the reference holds x that the don't-care setting would hide"; exit 1; fi
	sed -z -e 's/,\n *scan_out);/);/' -e 's/\n *scan_out,\n/\n/' \
	  -e 's/\n *output \(\[[0-9]*:0\] \)\?scan_out;/\n wire \1scan_out;/' \
	  $(BUILD_DIR)/final.v > $(1)/in/netlist.v
	@if grep -qE '^ *output .*scan_out;' $(1)/in/netlist.v; then \
	  echo "scan_out is still a port of the netlist copy"; exit 1; fi
	@if grep -E '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* ' $(1)/in/netlist.v | head -3 | grep .; then \
	  echo "the routed netlist holds physical-only cells"; exit 1; fi
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
endef

# equiv_routed_job DIR NETLIST: job file for the routed netlist in DIR/in
define equiv_routed_job
	sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBS@|$(EQUIV_LIBS)|" -e 's|@NETLIST@|$(2)|' \
	  -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_ROUTED_BUDGET)|' $(EQUIV_ROUTED_JOB) > $(1)/job.yaml
endef

# Only exit 0 is a proof. Exit 2 (no answer) fails as well.
equiv_routed: $(BUILD_DIR)/final.v
	$(call equiv_routed_inputs,$(EQUIV_ROUTED_DIR))
	$(call equiv_routed_job,$(EQUIV_ROUTED_DIR),netlist.v)
	cd $(EQUIV_ROUTED_DIR) && $(EQUIV_CHECK) --config job.yaml > $(EQUIV_LOG)/equiv_routed.log 2>&1; \
	  status=$$?; grep -E 'Verdict' $(EQUIV_LOG)/equiv_routed.log | tail -1; \
	  echo "equivalence exit $$status"; exit $$status

# The output buffer of apb_prdata[0] becomes an inverter. The target
# succeeds only if the check reports a difference (exit 1) at that port.
equiv_routed_bad: $(BUILD_DIR)/final.v
	$(call equiv_routed_inputs,$(EQUIV_ROUTED_BAD_DIR))
	sed -f $(EQUIV_ROUTED_BAD) $(EQUIV_ROUTED_BAD_DIR)/in/netlist.v > $(EQUIV_ROUTED_BAD_DIR)/in/netlist_bad.v
	@if cmp -s $(EQUIV_ROUTED_BAD_DIR)/in/netlist.v $(EQUIV_ROUTED_BAD_DIR)/in/netlist_bad.v; then \
	  echo "the bad-gate edit changed nothing"; exit 1; fi
	$(call equiv_routed_job,$(EQUIV_ROUTED_BAD_DIR),netlist_bad.v)
	cd $(EQUIV_ROUTED_BAD_DIR) && $(EQUIV_CHECK) --config job.yaml > $(EQUIV_LOG)/equiv_routed_bad.log 2>&1; \
	  status=$$?; grep -E 'Verdict|Found difference' $(EQUIV_LOG)/equiv_routed_bad.log | tail -2; \
	  if [ $$status -ne 1 ]; then echo "bad netlist gave exit $$status, not 1"; exit 1; \
	  elif grep -q 'Found difference for PO: apb_prdata\[0\]' $(EQUIV_LOG)/equiv_routed_bad.log; then \
	    echo "bad netlist rejected as expected"; \
	  else echo "bad netlist rejected, but not at apb_prdata[0]"; exit 1; fi
