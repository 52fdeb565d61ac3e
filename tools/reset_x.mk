# ======================================================================
# reset_x.mk
# Simulator command of the four-state reset check
# ======================================================================

.PHONY: reset_x reset_x_rtl reset_x_netlist reset_x_bad

RESET_X_SIMULATOR  := poppy sim
RESET_X_OPTIONS    := --timescale 1ns/1ps --threads 2 --build-threads 2 --top reset_x_tb
RESET_X_BENCH      := tests/reset_x/reset_x_tb.sv
RESET_X_MODELS     := $(wildcard rtl/models/*.sv)
RESET_X_DIR        := build/reset_x
RESET_X_TIME_LIMIT := 300

# The netlist run reads the synthesized netlist as it stands and does not
# start synthesis. The kit's RVT cell models are renamed for LVT and SLVT.
RESET_X_NETLIST   ?= $(BUILD_DIR)/1_synth.v
RESET_X_KIT_CELLS  = $(KIT_DIR)/verilog/stdcell
RESET_X_CELLS     := $(RESET_X_DIR)/netlist/cells.v

# ---------------------------------------------------------------- one run
# reset_x_run NAME FILES OPTIONS: four-state run from unknown state, judged
# by the exit status and the summary line of the bench
define reset_x_run
	@mkdir -p $(RESET_X_DIR)
	@timeout $(RESET_X_TIME_LIMIT) $(RESET_X_SIMULATOR) $(RESET_X_OPTIONS) $(3) $(2) $(RESET_X_BENCH) \
	  > $(RESET_X_DIR)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^PASS: reset_x' $(RESET_X_DIR)/$(1).log; then \
	    sed -n 's/^PASS: reset_x/PASS: reset_x $(1)/p' $(RESET_X_DIR)/$(1).log; \
	  elif grep -q '^FAIL: reset_x' $(RESET_X_DIR)/$(1).log; then \
	    grep -E '^[0-9.]+ ns: ' $(RESET_X_DIR)/$(1).log | head -10; \
	    sed -n 's/^FAIL: reset_x/FAIL: reset_x $(1)/p' $(RESET_X_DIR)/$(1).log; exit 1; \
	  else \
	    tail -20 $(RESET_X_DIR)/$(1).log; \
	    echo "FAIL: reset_x $(1), simulator exit $$status without a summary"; exit 1; \
	  fi
endef

# ---------------------------------------------------------------- runs
reset_x: reset_x_rtl reset_x_netlist

reset_x_rtl: $(RTL_FILES) $(RESET_X_MODELS) $(RESET_X_BENCH)
	@test -n "$(RTL_FILES)" || { echo "FAIL: reset_x rtl, no RTL_FILES"; exit 1; }
	$(call reset_x_run,rtl,$(RTL_FILES) $(RESET_X_MODELS))

$(RESET_X_CELLS): tests/reset_x/cell_models.sh $(RESET_X_MODELS)
	tests/reset_x/cell_models.sh $(RESET_X_KIT_CELLS) $@ $(RESET_X_MODELS)

reset_x_netlist: $(RESET_X_CELLS) $(RESET_X_MODELS) $(RESET_X_BENCH)
	@test -s $(RESET_X_NETLIST) || { echo "FAIL: reset_x netlist, no $(RESET_X_NETLIST)"; exit 1; }
	$(call reset_x_run,netlist,$(RESET_X_CELLS) $(RESET_X_MODELS) $(RESET_X_NETLIST),-nospecify)

# ---------------------------------------------------------------- bad inputs
# reset_x_bad_case NAME SOURCE OUTPUT COLUMN: run on SOURCE patched by
# tests/cases/reset_x_NAME.sed, which passes only if the bench fails with a
# count above 0 for OUTPUT in COLUMN of its table (unknown at an edge, or
# gating while rst_n is low)
define reset_x_bad_case
	@mkdir -p $(RESET_X_DIR)/bad/$(1)
	@sed -f tests/cases/reset_x_$(1).sed $(2) > $(RESET_X_DIR)/bad/$(1)/$(notdir $(2))
	@if cmp -s $(2) $(RESET_X_DIR)/bad/$(1)/$(notdir $(2)); then \
	  echo "FAIL: reset_x bad case $(1) changed nothing in $(2)"; exit 1; fi
	@timeout $(RESET_X_TIME_LIMIT) $(RESET_X_SIMULATOR) $(RESET_X_OPTIONS) \
	  $(patsubst $(2),$(RESET_X_DIR)/bad/$(1)/$(notdir $(2)),$(RTL_FILES)) $(RESET_X_MODELS) $(RESET_X_BENCH) \
	  > $(RESET_X_DIR)/bad_$(1).log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "FAIL: reset_x bad case $(1) passed"; exit 1; \
	  elif ! grep -q '^FAIL: reset_x' $(RESET_X_DIR)/bad_$(1).log; then \
	    tail -20 $(RESET_X_DIR)/bad_$(1).log; \
	    echo "FAIL: reset_x bad case $(1), simulator exit $$status without a summary"; exit 1; \
	  elif awk '$$1 == "control" { for (i = NF; i > 1; i--) if ($$i == "$(4)") field = i } \
	      field && $$1 == "$(3)" && $$field > 0 { found = 1 } END { exit !found }' \
	      $(RESET_X_DIR)/bad_$(1).log; then \
	    grep -E '^[0-9.]+ ns: $(3) ' $(RESET_X_DIR)/bad_$(1).log | head -1; \
	    echo "reset_x bad case $(1) rejected on $(3) ($(4)): $$(grep '^FAIL: reset_x' $(RESET_X_DIR)/bad_$(1).log)"; \
	  else \
	    echo "FAIL: reset_x bad case $(1) failed, but not on $(3) ($(4))"; exit 1; \
	  fi
endef

# Two flops behind control outputs lose their reset, one of them behind the
# AND with the reset synchronizer, and one gated output loses that AND.
reset_x_bad: $(RTL_FILES) $(RESET_X_MODELS) $(RESET_X_BENCH)
	@test -n "$(RTL_FILES)" || { echo "FAIL: reset_x bad, no RTL_FILES"; exit 1; }
	$(call reset_x_bad_case,hgt_tlast_reset,rtl/tru_hgt_out.sv,hgt_tlast,unknown)
	$(call reset_x_bad_case,att_valid_reset,rtl/tru_attr.sv,att_valid,unknown)
	$(call reset_x_bad_case,att_valid_gating,rtl/culebra_tru.sv,att_valid,gating)
