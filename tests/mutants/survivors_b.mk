# ======================================================================
# survivors_b.mk
# Runs that kill surviving mutants 21, 100 and 108
# ======================================================================

.PHONY: mutants_b mutants_b_bad

SURVIVOR_DIR := build/mutants_b
LANE_PROBE   := tests/solver/lane_clock_probe.sv
LANE_RUN     := +test=apb +case=config
LANE_LOG     := logs/test=apb,case=config.log
ATTR_LATENCY := 4

# ---------------------------------------------------------------- macros
# lane_build DIR, FILES: the top-level testbench with the lane clock probe
define lane_build
	@rm -rf $(1)/logs
	@RTL_FILES="$(2) $(LANE_PROBE)" BENCH_DIR=$(1) $(BENCH_SCRIPT) build
endef

# attr_bench DIR, BOX_FILE: the attribute unit testbench on BOX_FILE. Its
# readback latency is 4 rather than the solver's 5, because only a word that
# returns an even number of cycles after the start of the box pass shows a
# return word that changes between returns.
define attr_bench
	@mkdir -p $(1)
	@verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
	  --top-module tb_attr -GREADBACK_LATENCY=$(ATTR_LATENCY) --Mdir $(1) -o tb_attr \
	  rtl/tru_pkg.sv rtl/tru_attr_divider.sv rtl/tru_attr_fit.sv rtl/tru_attr_ring.sv \
	  $(2) rtl/tru_attr.sv rtl/tru_hgt_out.sv tests/attr/tb_attr.sv \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	@timeout 600 $(1)/tb_attr +verilator+seed+1 > $(1)/run.log 2>&1 || true
endef

# survivor_copy NUMBER, SOURCE: SOURCE patched by tests/cases/mutant_NUMBER.sed
define survivor_copy
	@mkdir -p $(SURVIVOR_DIR)/mutant_$(1)
	@sed -f tests/cases/mutant_$(1).sed $(2) > $(SURVIVOR_DIR)/mutant_$(1)/$(notdir $(2))
	@if cmp -s $(2) $(SURVIVOR_DIR)/mutant_$(1)/$(notdir $(2)); then \
	  echo "FAIL: mutant $(1) changed nothing in $(2)"; exit 1; fi
endef

# ---------------------------------------------------------------- real RTL
# Every run of design.json with the lane clock probe, the wrapper testbench
# and the attribute unit testbench, all of which must pass
mutants_b: $(RTL_FILES) $(LANE_PROBE) tb/culebra_tru_tb.sv design.json
	$(call lane_build,$(SURVIVOR_DIR)/rtl,$(RTL_FILES))
	@period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	  failed=0; \
	  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(SURVIVOR_DIR)/rtl/runs.txt; \
	  while read -r plusargs; do \
	    BENCH_DIR=$(SURVIVOR_DIR)/rtl $(BENCH_SCRIPT) run $$plusargs +period_ns=$$period || failed=1; \
	  done < $(SURVIVOR_DIR)/rtl/runs.txt; \
	  test $$failed -eq 0 || { echo "FAIL: lane clock runs"; exit 1; }
	@grep -h '^lane clocks: lane' $(SURVIVOR_DIR)/rtl/logs/*.log \
	  | awk '{ lane = $$4 + 0; tiles[lane]++; edges[lane] += $$7; idle[lane] += $$9 } \
	         END { for (lane in tiles) printf "lane %s: %d tiles, %d edges, %d while idle\n", lane, tiles[lane], edges[lane], idle[lane] }' \
	  | sort
	@tests/memories/run.sh rtl/tru_sram_256x128.sv $(SURVIVOR_DIR)/memories
	$(call attr_bench,$(SURVIVOR_DIR)/attr,rtl/tru_attr_box.sv)
	@grep -E '^PASS' $(SURVIVOR_DIR)/attr/run.log || { tail -5 $(SURVIVOR_DIR)/attr/run.log; exit 1; }

# ---------------------------------------------------------------- mutants
# Each mutated copy must fail, and for its own reason alone.
mutants_b_bad: mutants_b
	$(call survivor_copy,21,rtl/tru_solver.sv)
	$(call lane_build,$(SURVIVOR_DIR)/mutant_21,$(patsubst rtl/tru_solver.sv,$(SURVIVOR_DIR)/mutant_21/tru_solver.sv,$(RTL_FILES)))
	@log=$(SURVIVOR_DIR)/mutant_21/$(LANE_LOG); \
	  if BENCH_DIR=$(SURVIVOR_DIR)/mutant_21 $(BENCH_SCRIPT) run $(LANE_RUN); then \
	    echo "FAIL: mutant 21 passed"; exit 1; \
	  elif ! grep -q '^ERROR at cycle [0-9]*: lane clocks: lane 1 clocked while the solver was idle' $$log; then \
	    tail -20 $$log; echo "FAIL: mutant 21 failed, but not on lane 1's clock"; exit 1; \
	  elif grep '^ERROR at cycle' $$log | grep -v ': lane clocks: lane 1 ' | grep -q .; then \
	    grep '^ERROR at cycle' $$log | head -5; echo "FAIL: mutant 21 failed on more than lane 1's clock"; exit 1; \
	  else \
	    grep -E '^ERROR at cycle|^lane clocks: lane 1, tile' $$log; echo "mutant 21 killed by the lane clock probe"; \
	  fi

	$(call survivor_copy,100,rtl/tru_sram_256x128.sv)
	@if tests/memories/run.sh $(SURVIVOR_DIR)/mutant_100/tru_sram_256x128.sv $(SURVIVOR_DIR)/mutant_100 \
	    > $(SURVIVOR_DIR)/mutant_100/result.txt; then \
	  echo "FAIL: mutant 100 passed"; exit 1; \
	elif ! grep -q '^ERROR at cycle [0-9]*: rdata [0-9a-f]*, the last read gave' $(SURVIVOR_DIR)/mutant_100/result.txt; then \
	  cat $(SURVIVOR_DIR)/mutant_100/result.txt; echo "FAIL: mutant 100 failed, but not on held read data"; exit 1; \
	else \
	  head -2 $(SURVIVOR_DIR)/mutant_100/result.txt; tail -2 $(SURVIVOR_DIR)/mutant_100/result.txt; \
	  echo "mutant 100 killed by the wrapper testbench"; \
	fi

	$(call survivor_copy,108,rtl/tru_attr_box.sv)
	$(call attr_bench,$(SURVIVOR_DIR)/mutant_108,$(SURVIVOR_DIR)/mutant_108/tru_attr_box.sv)
	@if grep -q '^PASS' $(SURVIVOR_DIR)/mutant_108/run.log; then \
	  echo "FAIL: mutant 108 passed"; exit 1; \
	elif ! grep -q 'tile 0 timed out' $(SURVIVOR_DIR)/mutant_108/run.log; then \
	  tail -5 $(SURVIVOR_DIR)/mutant_108/run.log; echo "FAIL: mutant 108 failed, but not by a box pass that never ends"; exit 1; \
	else \
	  grep -m1 'timed out' $(SURVIVOR_DIR)/mutant_108/run.log; echo "mutant 108 killed by the attribute unit testbench"; \
	fi
