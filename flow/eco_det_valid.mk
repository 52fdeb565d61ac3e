# ======================================================================
# eco_det_valid.mk
# Engineering change on the released database and its checks
# ======================================================================

.PHONY: eco_det_valid eco_nets eco_nets_bad eco_handoff eco_checks eco_signoff eco_targets

ECO_BUILD  := build/$(DESIGN)_eco
ECO_LOG    := $(ECO_BUILD)/logs
ECO_INPUTS := flow/eco_det_valid.tcl flow/port_cone.tcl $(ROUTE_FLOW) $(STAGE_SDC)
ECO_CONFIG := signoff/$(DESIGN)_eco.toml

# The checks on the change run in a second make whose build folder is the
# change's own, with the layout stages frozen. The base files that they
# read unchanged are linked there.
ECO_LINKED := 1_synth.v synth 2_floorplan.odb 6_place.odb scan_chains.txt
ECO_MAKE    = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD) FROZEN_LAYOUT=1 \
              SIGNOFF_CONFIG=$(ECO_CONFIG) RESET_X_NETLIST=$(ECO_BUILD)/final.v

# The rules below name files of the change's build folder, which the
# second make has as its own build folder and must not rebuild.
ifneq ($(BUILD_DIR),$(ECO_BUILD))

# ---------------------------------------------------------------- change
eco_det_valid: $(ECO_BUILD)/11_final.odb

$(ECO_BUILD)/eco_det_valid.sig: $(BUILD_DIR)/11_final.odb $(ECO_INPUTS) $(FLOW_COMMON) FORCE
	$(call signature,$(BUILD_DIR)/11_final.odb $(ECO_INPUTS) $(FLOW_COMMON),)

$(ECO_BUILD)/11_final.odb: $(ECO_BUILD)/eco_det_valid.sig
	@mkdir -p $(ECO_LOG)
	@for file in $(ECO_LINKED); do ln -sfn $(abspath $(BUILD_DIR))/$$file $(ECO_BUILD)/$$file; done
	ECO_DIR=$(ECO_BUILD) $(call layout,flow/eco_det_valid.tcl,$(ECO_LOG)/eco_det_valid.log)
	@grep -E '^eco:|^router_violations|^nets_rerouted' $(ECO_LOG)/eco_det_valid.log

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/eco_nets.txt: $(ECO_BUILD)/11_final.odb ;

# ---------------------------------------------------------------- rerouted nets
# Only the nets whose pins changed may differ from the base layout, and no
# cell, pin or supply shape.
eco_nets: $(ECO_BUILD)/final.def $(BUILD_DIR)/final.def scripts/check_eco_nets.py
	@python3 scripts/check_eco_nets.py --base $(BUILD_DIR)/final.def --eco $(ECO_BUILD)/final.def \
	  --nets $(ECO_BUILD)/eco_nets.txt --report $(ECO_BUILD)/eco_nets.rpt

# Shows the check failing on a copy of the change's layout in which one
# more net has another route.
eco_nets_bad: $(ECO_BUILD)/final.def $(BUILD_DIR)/final.def scripts/check_eco_nets.py tests/cases/eco_nets_bad.sed
	@mkdir -p $(ECO_BUILD)/bad
	@sed -f tests/cases/eco_nets_bad.sed $(ECO_BUILD)/final.def > $(ECO_BUILD)/bad/final.def
	@if python3 scripts/check_eco_nets.py --base $(BUILD_DIR)/final.def --eco $(ECO_BUILD)/bad/final.def \
	    --nets $(ECO_BUILD)/eco_nets.txt > $(ECO_LOG)/eco_nets_bad.log 2>&1; then \
	  echo "eco_nets passed a layout with another rerouted net"; exit 1; \
	else grep -E '^FAIL' $(ECO_LOG)/eco_nets_bad.log; fi

# ---------------------------------------------------------------- views and checks
eco_handoff: $(ECO_BUILD)/11_final.odb
	$(ECO_MAKE) gds views_handoff

eco_checks: eco_handoff
	@failed=""; \
	$(MAKE) --no-print-directory eco_nets || failed="$$failed eco_nets"; \
	$(ECO_MAKE) -k check_rules check_clock check_vt_share scan_shift equiv_routed reset_x_netlist \
	  views_check || failed="$$failed own_checks"; \
	test -z "$$failed" || { echo "checks of the change failed:$$failed"; exit 1; }

# Any other target of the Makefile on the change's build folder, for
# example make eco_targets ECO_TARGETS=views_check_lib.
ECO_TARGETS ?=

eco_targets: $(ECO_BUILD)/11_final.odb
	$(ECO_MAKE) $(ECO_TARGETS)

eco_signoff: eco_handoff
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

endif
