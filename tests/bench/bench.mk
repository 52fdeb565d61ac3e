# ======================================================================
# bench.mk
# Macro access runs of the top-level testbench
# ======================================================================

.PHONY: bench_access bench_access_bad

BENCH_SCRIPT := tests/bench/bench.sh
ACCESS_PROBE := tests/bench/access_probe.sv
ACCESS_DIR   := build/bench/access
ACCESS_RUN   := +test=apb +case=config +access_counts
ACCESS_LOG   := logs/test=apb,case=config,access_counts.log

# ---------------------------------------------------------------- runs
# Every run of design.json, with the probe bound to the macro models and
# the access check switched on
bench_access: $(RTL_FILES) $(ACCESS_PROBE) tb/culebra_tru_tb.sv design.json
	@rm -rf $(ACCESS_DIR)/rtl/logs
	@RTL_FILES="$(RTL_FILES) $(ACCESS_PROBE)" BENCH_DIR=$(ACCESS_DIR)/rtl $(BENCH_SCRIPT) build
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(ACCESS_DIR)/rtl/runs.txt
	@period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	  failed=0; \
	  while read -r plusargs; do \
	    BENCH_DIR=$(ACCESS_DIR)/rtl $(BENCH_SCRIPT) run $$plusargs +access_counts +period_ns=$$period || failed=1; \
	  done < $(ACCESS_DIR)/rtl/runs.txt; \
	  test $$failed -eq 0 || { echo "FAIL: bench_access"; exit 1; }
	@grep -h '^macro accesses checked' $(ACCESS_DIR)/rtl/logs/*.log | sort | uniq -c

# ---------------------------------------------------------------- one bad input
# access_bad NAME SOURCE BANK: the apb run on the RTL with SOURCE patched by
# tests/cases/bench_access_NAME.sed, which passes only if the run fails and
# every error it reports is an access count of BANK
define access_bad
	@mkdir -p $(ACCESS_DIR)/$(1)
	@sed -f tests/cases/bench_access_$(1).sed $(2) > $(ACCESS_DIR)/$(1)/$(notdir $(2))
	@if cmp -s $(2) $(ACCESS_DIR)/$(1)/$(notdir $(2)); then \
	  echo "FAIL: bench_access bad case $(1) changed nothing in $(2)"; exit 1; fi
	@RTL_FILES="$(patsubst $(2),$(ACCESS_DIR)/$(1)/$(notdir $(2)),$(RTL_FILES)) $(ACCESS_PROBE)" \
	  BENCH_DIR=$(ACCESS_DIR)/$(1) $(BENCH_SCRIPT) build
	@log=$(ACCESS_DIR)/$(1)/$(ACCESS_LOG); \
	  if BENCH_DIR=$(ACCESS_DIR)/$(1) $(BENCH_SCRIPT) run $(ACCESS_RUN); then \
	    echo "FAIL: bench_access bad case $(1) passed"; exit 1; \
	  elif ! grep -q '^ERROR at cycle [0-9]*: macro accesses: $(3) ' $$log; then \
	    tail -20 $$log; echo "FAIL: bench_access bad case $(1) failed, but not on $(3)"; exit 1; \
	  elif grep '^ERROR at cycle' $$log | grep -v ': macro accesses: $(3) ' | grep -q .; then \
	    grep '^ERROR at cycle' $$log | head -5; echo "FAIL: bench_access bad case $(1) failed on more than $(3)"; exit 1; \
	  else \
	    grep '^ERROR at cycle' $$log; echo "bench_access bad case $(1) rejected on $(3)"; \
	  fi
endef

# ---------------------------------------------------------------- bad inputs
# A macro requested in every cycle reads words that no unit takes, so no
# output shows it and only the access counts do.
bench_access_bad: bench_access
	$(call access_bad,rhs_a_bank_7,rtl/tru_rhs_buffers.sv,RHS buffer A bank 7)
	$(call access_bad,coarse_bank_1,rtl/tru_solver.sv,coarse bank 1)
