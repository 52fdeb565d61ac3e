# ======================================================================
# Makefile
# Unit bench of the front end and RHS builder
# ======================================================================

ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/front
SEED  ?= 1

SOURCES := \
  $(ROOT)/rtl/tru_pkg.sv \
  $(ROOT)/rtl/models/fakeram7_128x64.sv \
  $(ROOT)/rtl/tru_sram_128x64.sv \
  $(ROOT)/rtl/tru_frontend_divider.sv \
  $(ROOT)/rtl/tru_frontend.sv \
  $(ROOT)/rtl/tru_rhs_builder.sv \
  $(CURDIR)/tb_front.sv

.PHONY: run cells clean

CELL_SOURCES := \
  $(ROOT)/rtl/models/ICGx2_ASAP7_75t_R.sv \
  $(ROOT)/rtl/tru_clock_gate.sv \
  $(ROOT)/rtl/tru_sync.sv \
  $(CURDIR)/tb_cells.sv

run: $(BUILD)/tb_front cells
	$(BUILD)/tb_front +seed=$(SEED)

cells: $(BUILD)/tb_cells
	$(BUILD)/tb_cells

$(BUILD)/tb_front: $(SOURCES)
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -j 2 -Wno-fatal --top-module tb_front \
	  -Mdir $(BUILD)/obj -o $(BUILD)/tb_front $(SOURCES)

$(BUILD)/tb_cells: $(CELL_SOURCES)
	mkdir -p $(BUILD)/cells
	verilator --binary --timing -j 2 -Wno-fatal --top-module tb_cells \
	  -Mdir $(BUILD)/cells -o $(BUILD)/tb_cells $(CELL_SOURCES)

clean:
	rm -rf $(BUILD)
