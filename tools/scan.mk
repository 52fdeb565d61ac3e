# ======================================================================
# scan.mk
# Simulator command of the scan shift check
# ======================================================================

SHIFT_SIMULATOR := poppy sim
SHIFT_BENCH     := tests/scan/cells.v tests/scan/scan_shift_tb.sv

# shift_simulation NETLIST LENGTHS LOG: four-state run of the shift testbench
define shift_simulation
$(SHIFT_SIMULATOR) $(word 1,$(SHIFT_BENCH)) $(1) $(word 2,$(SHIFT_BENCH)) --top scan_shift_tb \
  +lengths=$(2) --threads $(THREADS) > $(3) 2>&1
endef
