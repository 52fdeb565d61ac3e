# ======================================================================
# survivors_c.mk
# Equivalence proof of sequencer mutant 98
# ======================================================================

.PHONY: mutant_98_equivalent mutant_98_bad

MUTANT_98_DIR   := build/mutants/98
MUTANT_98_PROOF := tests/mutants/sequencer_98.sby

# ---------------------------------------------------------------- proof inputs
# mutant_98_inputs SED: the sequencer with the properties, and the mutant
# renamed for the miter, both patched further by SED when it is given.
# Each patch must change its file.
define mutant_98_inputs
	@mkdir -p $(MUTANT_98_DIR)/formal $(MUTANT_98_DIR)/miter
	@sed -f tests/cases/mutant_98.sed rtl/tru_sequencer.sv > $(MUTANT_98_DIR)/tru_sequencer.sv
	@if cmp -s rtl/tru_sequencer.sv $(MUTANT_98_DIR)/tru_sequencer.sv; then \
	  echo "FAIL: mutant 98 changed nothing in rtl/tru_sequencer.sv"; exit 1; fi
	@diff rtl/tru_sequencer.sv $(MUTANT_98_DIR)/tru_sequencer.sv | sed -n 's/^[<>]/mutant 98: &/p'
	@sed $(if $(1),-f $(1),-n p) tests/mutants/sequencer_98.sv > $(MUTANT_98_DIR)/formal/properties.sv
	@sed $(if $(1),-f $(1),-n p) $(MUTANT_98_DIR)/tru_sequencer.sv \
	  | sed 's/^module tru_sequencer$$/module tru_sequencer_mutant/' > $(MUTANT_98_DIR)/miter/tru_sequencer_mutant.sv
	@if [ -n "$(1)" ] && cmp -s tests/mutants/sequencer_98.sv $(MUTANT_98_DIR)/formal/properties.sv; then \
	  echo "FAIL: $(1) changed nothing in the properties"; exit 1; fi
	@if [ -n "$(1)" ] && sed 's/^module tru_sequencer$$/module tru_sequencer_mutant/' $(MUTANT_98_DIR)/tru_sequencer.sv \
	  | cmp -s - $(MUTANT_98_DIR)/miter/tru_sequencer_mutant.sv; then \
	  echo "FAIL: $(1) changed nothing in the mutant"; exit 1; fi
	@sed -e '/^endmodule/{r $(MUTANT_98_DIR)/formal/properties.sv' -e 'a endmodule' -e 'd' -e '}' \
	  rtl/tru_sequencer.sv > $(MUTANT_98_DIR)/formal/tru_sequencer.sv
endef

# ---------------------------------------------------------------- equivalent mutant
# Mutant 98 loads drain_guard with 3 in every solve cycle. The register is
# read only in the drain state, which is entered only on the cycle that
# loads 3 in both designs, so the values match wherever they are read.
# The induction proof shows this on the RTL against a model of the mutated
# register from any state after reset. The miter proves every output of
# the mutated file equal to the RTL, from reset with the other registers
# started at zero in both copies.
mutant_98_equivalent:
	$(call mutant_98_inputs,)
	@sby -f --prefix $(MUTANT_98_DIR)/proof $(MUTANT_98_PROOF) prove cover miter > $(MUTANT_98_DIR)/proof.log 2>&1 \
	  || { grep -E 'failed assertion|ERROR|DONE' $(MUTANT_98_DIR)/proof.log | head -10; echo "FAIL: mutant 98 proof"; exit 1; }
	@grep -E 'summary: successful|returned PASS|Reached cover' $(MUTANT_98_DIR)/proof.log | sed 's/^SBY [0-9:]* //'

# ---------------------------------------------------------------- bad input
# With drain_guard loaded with 1 instead of 3, the drain ends two cycles
# early. Both proofs must fail, each on its own assertion.
mutant_98_bad:
	$(call mutant_98_inputs,tests/cases/mutant_98_short.sed)
	@line=$$(grep -n 'assert (drain_guard_mutant == drain_guard)' $(MUTANT_98_DIR)/formal/tru_sequencer.sv | cut -d: -f1); \
	if sby -f --prefix $(MUTANT_98_DIR)/short $(MUTANT_98_PROOF) prove > $(MUTANT_98_DIR)/short_prove.log 2>&1; then \
	  echo "FAIL: mutant 98 proof passed with drain_guard loaded with 1"; exit 1; \
	elif grep -q "failed assertion .*tru_sequencer.sv:$$line\." $(MUTANT_98_DIR)/short_prove.log; then \
	  grep -m 1 'failed assertion' $(MUTANT_98_DIR)/short_prove.log | sed 's/^SBY [0-9:]* //'; \
	  echo "mutant 98 proof rejected a guard loaded with 1"; \
	else \
	  grep -E 'failed assertion|ERROR' $(MUTANT_98_DIR)/short_prove.log | head -5; \
	  echo "FAIL: mutant 98 proof failed, but not on the drain guard"; exit 1; \
	fi
	@line=$$(grep -n 'assert (mutant == original)' tests/mutants/sequencer_98_miter.sv | cut -d: -f1); \
	if sby -f --prefix $(MUTANT_98_DIR)/short $(MUTANT_98_PROOF) miter > $(MUTANT_98_DIR)/short_miter.log 2>&1; then \
	  echo "FAIL: mutant 98 miter passed with drain_guard loaded with 1"; exit 1; \
	elif grep -q "failed assertion .*sequencer_98_miter.sv:$$line\." $(MUTANT_98_DIR)/short_miter.log; then \
	  grep -m 1 'failed assertion' $(MUTANT_98_DIR)/short_miter.log | sed 's/^SBY [0-9:]* //'; \
	  echo "mutant 98 miter rejected a guard loaded with 1"; \
	else \
	  grep -E 'failed assertion|ERROR' $(MUTANT_98_DIR)/short_miter.log | head -5; \
	  echo "FAIL: mutant 98 miter failed, but not on the outputs"; exit 1; \
	fi
