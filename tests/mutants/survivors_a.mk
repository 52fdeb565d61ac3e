# ======================================================================
# survivors_a.mk
# APB read timing and sequencer survivor runs
# ======================================================================

.PHONY: mutants_a mutants_a_bad mutant_96_equivalent

MUTANT_DIR   := build/mutants
MUTANT_PROOF := tests/mutants/sequencer_96.sby

# ---------------------------------------------------------------- runs
mutants_a: rtl/tru_apb_regs.sv tests/apb/tb_apb.sv tests/apb/run.sh
	@BUILD_DIR=$(CURDIR)/$(MUTANT_DIR)/apb tests/apb/run.sh

# ---------------------------------------------------------------- patched copies
# mutant_copy NUMBER SOURCE: SOURCE patched by tests/cases/mutant_NUMBER.sed
# into the build folder, failing if the patch changed nothing
define mutant_copy
	@mkdir -p $(MUTANT_DIR)/$(1)
	@sed -f tests/cases/mutant_$(1).sed $(2) > $(MUTANT_DIR)/$(1)/$(notdir $(2))
	@if cmp -s $(2) $(MUTANT_DIR)/$(1)/$(notdir $(2)); then \
	  echo "FAIL: mutant $(1) changed nothing in $(2)"; exit 1; fi
	@diff $(2) $(MUTANT_DIR)/$(1)/$(notdir $(2)) | sed -n 's/^>/mutant $(1): /p'
endef

# ---------------------------------------------------------------- bad input
# The APB testbench on mutant 19 must fail, and only on the values held
# in the cycle after an access phase.
mutants_a_bad: mutants_a
	$(call mutant_copy,19,rtl/tru_apb_regs.sv)
	@log=$(MUTANT_DIR)/19/apb/seed_1.log; \
	  if APB_REGS=$(CURDIR)/$(MUTANT_DIR)/19/tru_apb_regs.sv BUILD_DIR=$(CURDIR)/$(MUTANT_DIR)/19/apb \
	     SEEDS=1 tests/apb/run.sh > /dev/null; then \
	    echo "FAIL: mutant 19 passed the APB testbench"; exit 1; \
	  elif ! grep -q '^ERROR [0-9]*: .* in the cycle after the access to ' $$log; then \
	    tail -5 $$log; echo "FAIL: mutant 19 failed, but not on the cycle after an access"; exit 1; \
	  elif grep '^ERROR' $$log | grep -v ' in the cycle after the access to ' | grep -q .; then \
	    grep '^ERROR' $$log | head -5; echo "FAIL: mutant 19 failed on more than the cycle after an access"; exit 1; \
	  else \
	    grep -m 3 '^ERROR' $$log; grep '^FAIL' $$log; echo "mutant 19 rejected on the cycle after an access"; \
	  fi
	$(call proof_copy,live,tests/cases/mutant_96_live.sed)
	@line=$$(grep -n 'assert (vcycle_last_mutant == vcycle_last)' $(MUTANT_DIR)/96/formal/tru_sequencer.sv | cut -d: -f1); \
	if sby -f --prefix $(MUTANT_DIR)/96/proof $(MUTANT_PROOF) prove > $(MUTANT_DIR)/96/proof_live.log 2>&1; then \
	  echo "FAIL: mutant 96 proof passed with vcycle_last following the live set"; exit 1; \
	elif grep -q "failed assertion .*tru_sequencer.sv:$$line\." $(MUTANT_DIR)/96/proof_live.log; then \
	  grep -m 1 'failed assertion' $(MUTANT_DIR)/96/proof_live.log; echo "mutant 96 proof rejected a count that follows the live set"; \
	else \
	  grep -E 'failed assertion|ERROR' $(MUTANT_DIR)/96/proof_live.log | head -5; \
	  echo "FAIL: mutant 96 proof failed, but not on the mutant's count"; exit 1; \
	fi

# ---------------------------------------------------------------- equivalent mutant
# Mutant 96 changes vcycle_last only in cycles where no pass is offered.
# The proof shows this on the sequencer with the builder's order of
# tile_start and tile_done assumed, its cover shows a solve that ends by
# its count, and the control unit bench passes on the mutant.

# proof_copy NAME SED: the sequencer with the properties, these patched by
# SED when it is given, as the proof reads it
define proof_copy
	@mkdir -p $(MUTANT_DIR)/96/formal
	@sed $(if $(2),-f $(2),-n p) tests/mutants/sequencer_96.sv > $(MUTANT_DIR)/96/formal/properties_$(1).sv
	@if [ -n "$(2)" ] && cmp -s tests/mutants/sequencer_96.sv $(MUTANT_DIR)/96/formal/properties_$(1).sv; then \
	  echo "FAIL: $(2) changed nothing"; exit 1; fi
	@sed -e '/^endmodule/{r $(MUTANT_DIR)/96/formal/properties_$(1).sv' -e 'a endmodule' -e 'd' -e '}' \
	  rtl/tru_sequencer.sv > $(MUTANT_DIR)/96/formal/tru_sequencer.sv
endef

CTRL_SOURCES := rtl/tru_pkg.sv rtl/tru_sync.sv rtl/tru_apb_regs.sv rtl/tru_cdc.sv

mutant_96_equivalent:
	$(call proof_copy,as_written,)
	@sby -f --prefix $(MUTANT_DIR)/96/proof $(MUTANT_PROOF) prove cover > $(MUTANT_DIR)/96/proof.log 2>&1 \
	  || { grep -E 'failed assertion|ERROR|DONE' $(MUTANT_DIR)/96/proof.log | head -10; echo "FAIL: mutant 96 proof"; exit 1; }
	@grep -E 'summary: successful|Reached cover' $(MUTANT_DIR)/96/proof.log | sed 's/^SBY [0-9:]* //'
	$(call mutant_copy,96,rtl/tru_sequencer.sv)
	@verilator --binary --timing -j 2 -Wno-fatal -Wno-UNUSEDPARAM --timescale 1ps/1ps \
	  --x-assign unique --x-initial unique --top-module tb_ctrl -Mdir $(MUTANT_DIR)/96/obj \
	  $(CTRL_SOURCES) $(MUTANT_DIR)/96/tru_sequencer.sv tests/ctrl/tb_ctrl.sv \
	  > $(MUTANT_DIR)/96/build.log 2>&1 || { tail -20 $(MUTANT_DIR)/96/build.log; exit 1; }
	@failed=0; for seed in 1 2 3 4 5 6 7 8; do \
	  $(MUTANT_DIR)/96/obj/Vtb_ctrl +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 \
	    > $(MUTANT_DIR)/96/seed_$$seed.log 2>&1; \
	  grep -q '^PASS' $(MUTANT_DIR)/96/seed_$$seed.log || failed=1; \
	done; \
	grep -h '^PASS\|^FAIL\|^ERROR' $(MUTANT_DIR)/96/seed_*.log | head -10; \
	test $$failed -eq 0 || { echo "FAIL: control bench failed on mutant 96"; exit 1; }
