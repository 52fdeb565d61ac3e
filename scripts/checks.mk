# ======================================================================
# checks.mk
# Own checks and the size account of the layout
# ======================================================================

.PHONY: check_vt_share check_vt_share_bad check_outline check_outline_bad \
        check_trunk_spacing_bad size_account trunk_bad

# RULE_DB of the Makefile names the final database, so a copy can be
# checked without rebuilding the layout.
OUTLINE_DB ?= $(BUILD_DIR)/2_floorplan.odb

# ---------------------------------------------------------------- Vt share
check_vt_share: $(RULE_DB) scripts/check_vt_share.tcl
	@mkdir -p $(LOG_DIR)
	@CHECK_DB=$(RULE_DB) $(call layout,scripts/check_vt_share.tcl,$(LOG_DIR)/check_vt_share.log)
	@sed -nE '/^Vt share of/,/^(PASS|FAIL)/p' $(LOG_DIR)/check_vt_share.log

# Shows the check failing with every fourth LVT or RVT cell turned SLVT.
check_vt_share_bad: $(RULE_DB) scripts/check_vt_share.tcl
	@mkdir -p $(LOG_DIR)
	@if CHECK_CASE=tests/cases/vt_share_bad.tcl CHECK_DB=$(RULE_DB) \
	    $(LAYOUT) -log $(LOG_DIR)/check_vt_share_bad.log scripts/check_vt_share.tcl > /dev/null 2>&1; then \
	  echo "check_vt_share passed an SLVT share over the limit"; exit 1; \
	elif grep -q '^FAIL slvt_share' $(LOG_DIR)/check_vt_share_bad.log; then \
	  grep -E '^(vt_share_bad|SLVT |FAIL)' $(LOG_DIR)/check_vt_share_bad.log; \
	else echo "check_vt_share failed, but not on the SLVT share"; exit 1; fi

# ---------------------------------------------------------------- outline
check_outline: $(OUTLINE_DB) scripts/check_outline.tcl
	@mkdir -p $(LOG_DIR)
	@CHECK_DB=$(OUTLINE_DB) $(call layout,scripts/check_outline.tcl,$(LOG_DIR)/check_outline.log)
	@sed -nE '/^outline of/,/^outline check/p' $(LOG_DIR)/check_outline.log

# Shows the check failing on a core 30 um lower, which is off in both
# the ratio and the starting utilization.
check_outline_bad: $(OUTLINE_DB) scripts/check_outline.tcl
	@mkdir -p $(LOG_DIR)
	@if CHECK_CASE=tests/cases/outline_bad.tcl CHECK_DB=$(OUTLINE_DB) \
	    $(LAYOUT) -log $(LOG_DIR)/check_outline_bad.log scripts/check_outline.tcl > /dev/null 2>&1; then \
	  echo "check_outline passed a core of the wrong size"; exit 1; \
	elif grep -q '^FAIL core_ratio' $(LOG_DIR)/check_outline_bad.log \
	    && grep -q '^FAIL starting_utilization' $(LOG_DIR)/check_outline_bad.log; then \
	  grep -E '^(core |FAIL)' $(LOG_DIR)/check_outline_bad.log; \
	else echo "check_outline failed, but not on both the ratio and the utilization"; exit 1; fi

# ---------------------------------------------------------------- trunk spacing
# The spacing of the trunks runs in check_rules as part of the trunk-layer
# check. This shows it failing on a wire of a new net laid one minimum
# spacing beside the longest M6 trunk piece of the clock tree's upper nets.
# The target succeeds only if that wire is listed short of the limit
# exactly once, against that trunk.
check_trunk_spacing_bad: $(RULE_DB) $(RULES)
	@mkdir -p $(LOG_DIR)
	@if CHECK_CASE=tests/cases/trunk_spacing_bad.tcl CHECK_DB=$(RULE_DB) \
	    $(LAYOUT) -log $(LOG_DIR)/check_trunk_spacing_bad.log scripts/check_trunk_layers.tcl > /dev/null 2>&1; then \
	  echo "check_trunk_layers passed a wire one spacing beside a trunk"; exit 1; \
	elif awk '$$1 == "trunk_spacing_bad:" && $$NF != "" { trunk = $$NF } \
	    $$1 == "short" && / wire trunk_spacing_bad / { count++; if ($$3 != trunk) other++ } \
	    END { exit !(trunk != "" && count == 1 && other == 0) }' $(LOG_DIR)/check_trunk_spacing_bad.log; then \
	  grep -E '^trunk_spacing_bad:|^short .* wire trunk_spacing_bad |^FAIL trunk spacing' \
	    $(LOG_DIR)/check_trunk_spacing_bad.log; \
	else echo "check_trunk_layers failed, but not on the added wire alone"; exit 1; fi

# Shows the trunk stage stopping on nets that it cannot draw: the stage
# runs on a copy of the clock tree database whose root buffer is boxed in
# by blockages.
trunk_bad: $(BUILD_DIR)/8_cts.odb flow/trunk.tcl tests/cases/trunk_stage_bad.tcl
	@mkdir -p $(BUILD_DIR)/trunk_bad $(LOG_DIR)
	@BAD_SOURCE=$(BUILD_DIR)/8_cts.odb BAD_TARGET=$(BUILD_DIR)/trunk_bad/8_cts.odb \
	  $(call layout,tests/cases/trunk_stage_bad.tcl,$(LOG_DIR)/trunk_bad_case.log)
	@if BUILD_DIR=$(BUILD_DIR)/trunk_bad \
	    $(LAYOUT) -log $(LOG_DIR)/trunk_bad.log flow/trunk.tcl > /dev/null 2>&1; then \
	  echo "trunk stage passed a net that it could not draw"; exit 1; \
	elif grep -q '^trunk: clk not drawn' $(LOG_DIR)/trunk_bad.log && \
	     grep -q 'trunk nets could not be drawn' $(LOG_DIR)/trunk_bad.log; then \
	  grep -E '^trunk:' $(LOG_DIR)/trunk_bad.log; \
	else echo "trunk stage failed, but not on the clk root net"; exit 1; fi

# ---------------------------------------------------------------- integration tables
# The tables of the integration notes are written from the final database
# into doc/integration/. TABLE_COMMIT names the commit whose layout they
# show, which is HEAD unless the database was built from another one.
# TABLE_DB and POWER_DB can name a copy of the final database, as RULE_DB
# can, so that the layout is not rebuilt first.
.PHONY: integration_tables pin_table scan_table macro_table power_corner

TABLE_DB     ?= $(RULE_DB)
TABLE_COMMIT ?= $(shell git rev-parse --short HEAD)
TABLE_DIR    := doc/integration

integration_tables: pin_table scan_table macro_table

# integration_table NAME, SCRIPT: one generated table of the integration notes
define integration_table
	@mkdir -p $(LOG_DIR) $(TABLE_DIR)
	@TABLE_DB=$(TABLE_DB) TABLE_FILE=$(TABLE_DIR)/$(1).rst TABLE_COMMIT=$(TABLE_COMMIT) \
	  $(call layout,$(2),$(LOG_DIR)/$(1).log)
	@grep -E '^(pin|scan|macro) table|^off track' $(LOG_DIR)/$(1).log
endef

pin_table: $(TABLE_DB) scripts/pin_table.tcl $(SDC_FILES) constraints/$(DESIGN).func.sdc constraints/$(DESIGN).scan.sdc
	$(call integration_table,pin_table,scripts/pin_table.tcl)

scan_table: $(TABLE_DB) scripts/scan_table.tcl
	$(call integration_table,scan_table,scripts/scan_table.tcl)

macro_table: $(TABLE_DB) scripts/macro_table.tcl
	$(call integration_table,macro_table,scripts/macro_table.tcl)

# ---------------------------------------------------------------- power by corner
# Power of the final database at POWER_CORNER (ss, tt or ff) with the
# switching activity that a whole sign-off run wrote for its workload.
POWER_CORNER   ?= ss
POWER_DB       ?= $(RULE_DB)
POWER_ACTIVITY ?= build/signoff/$(DESIGN)/activity/activity.tcl

power_corner: $(POWER_DB) scripts/power_corner.tcl signoff/$(DESIGN).limits.toml
	@mkdir -p $(LOG_DIR)
	@POWER_CORNER=$(POWER_CORNER) POWER_DB=$(POWER_DB) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  $(call layout,scripts/power_corner.tcl,$(LOG_DIR)/power_$(POWER_CORNER).log)
	@grep -E '^activity:' $(LOG_DIR)/power_$(POWER_CORNER).log
	@cat $(BUILD_DIR)/power_$(POWER_CORNER).rpt

# ---------------------------------------------------------------- size account
# Cells by unit of the synthesized netlist, and the cells that each stage
# adds, removes or resizes up to the final layout.
SIZE_STAGES := 1_synth.v 5_scan.odb 6_place.odb 8_cts.odb 9_groute.odb 10_route.odb 11_final.odb

size_account: $(addprefix $(BUILD_DIR)/,$(SIZE_STAGES)) scripts/size_account.tcl
	@mkdir -p $(LOG_DIR)
	@for stage in $(SIZE_STAGES); do \
	  SIZE_INPUT=$(BUILD_DIR)/$$stage $(LAYOUT) -log $(LOG_DIR)/size_$${stage%%.*}.log \
	    scripts/size_account.tcl > /dev/null 2>&1 || { tail -20 $(LOG_DIR)/size_$${stage%%.*}.log; exit 1; }; \
	done
	@SIZE_REPORT=$(BUILD_DIR)/size_account.rpt $(call layout,scripts/size_account.tcl,$(LOG_DIR)/size_account.log)
	@cat $(BUILD_DIR)/size_account.rpt

# ---------------------------------------------------------------- hold account
# Hold buffers by the endpoint class they serve, and with HOLD_NEED=1 the
# hold misses left once they are taken out again, by corner. ACCOUNT_DB
# names another stage.
.PHONY: hold_account
ACCOUNT_DB ?= $(BUILD_DIR)/10_eco.odb

hold_account: $(ACCOUNT_DB) scripts/hold_account.tcl
	@mkdir -p $(LOG_DIR)
	@CHECK_DB=$(ACCOUNT_DB) $(LAYOUT) -log $(LOG_DIR)/hold_account.log scripts/hold_account.tcl \
	  > /dev/null 2>&1 || { tail -20 $(LOG_DIR)/hold_account.log; exit 1; }
	@cat $(BUILD_DIR)/hold_account.rpt

# ---------------------------------------------------------------- view arc sweep
# Hold table of one input in a timing view written in the same session,
# against the block's own hold requirement at every slew of the table.
# SWEEP_HOOK names a Tcl file of timer settings read before the model.
.PHONY: view_arc_sweep
SWEEP_PORT    ?= det_valid
SWEEP_CLOCK   ?= clk
SWEEP_DERATES ?= 1
SWEEP_HOOK    ?=
SWEEP_NAME    := sweep_$(SWEEP_PORT)_$(VIEW_CORNER)_$(SWEEP_DERATES)$(if $(SWEEP_HOOK),_$(basename $(notdir $(SWEEP_HOOK))))

view_arc_sweep: scripts/view_arc_sweep.tcl $(SWEEP_HOOK)
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/views_check
	@VIEW_CORNER=$(VIEW_CORNER) SWEEP_PORT=$(SWEEP_PORT) SWEEP_CLOCK=$(SWEEP_CLOCK) SWEEP_DERATES=$(SWEEP_DERATES) \
	  SWEEP_HOOK=$(SWEEP_HOOK) SWEEP_REPORT=$(BUILD_DIR)/views_check/$(SWEEP_NAME).rpt \
	  $(LAYOUT) -log $(LOG_DIR)/view_arc_sweep.log scripts/view_arc_sweep.tcl > /dev/null 2>&1 \
	  || { tail -20 $(LOG_DIR)/view_arc_sweep.log; exit 1; }
	@cat $(BUILD_DIR)/views_check/$(SWEEP_NAME).rpt

# ---------------------------------------------------------------- edge clearance
# Nearest signal and supply shapes to the outline, per layer, for the
# integration notes.
.PHONY: edge_clearance
EDGE_DB ?= $(BUILD_DIR)/11_final.odb

edge_clearance: $(EDGE_DB) scripts/edge_clearance.tcl
	@mkdir -p $(LOG_DIR)
	@CHECK_DB=$(EDGE_DB) $(LAYOUT) -log $(LOG_DIR)/edge_clearance.log scripts/edge_clearance.tcl \
	  > /dev/null 2>&1 || { tail -20 $(LOG_DIR)/edge_clearance.log; exit 1; }
	@sed -n '/^die /,$$p' $(LOG_DIR)/edge_clearance.log

# ---------------------------------------------------------------- view probes
# view_model_probe: the timing view of VIEW_CORNER written with the timer
# setting file PROBE_HOOK into a folder of its own, then compared with the
# block's table of views_check_lib. view_sdc_reference: the reference
# registers of the port budgets in func mode and in the hand-off SDC at
# VIEW_CORNER, with the worst scan port path under each.
.PHONY: view_model_probe view_sdc_reference
PROBE_HOOK ?=
PROBE_DIR  := $(BUILD_DIR)/views_check/probe_$(VIEW_CORNER)$(if $(PROBE_HOOK),_$(basename $(notdir $(PROBE_HOOK))))

view_model_probe: scripts/view_model_probe.tcl scripts/check_views_lib.tcl $(PROBE_HOOK)
	@test -n "$(PROBE_HOOK)" || { echo "view_model_probe needs PROBE_HOOK"; exit 1; }
	@test -s $(VIEW_CHECK_DIR)/views_check_lib_$(VIEW_CORNER).txt \
	  || { echo "no block table of $(VIEW_CORNER): run make views_check_lib first"; exit 1; }
	@mkdir -p $(PROBE_DIR) $(LOG_DIR)
	@VIEW_CORNER=$(VIEW_CORNER) PROBE_DIR=$(PROBE_DIR) PROBE_HOOK=$(PROBE_HOOK) \
	  $(LAYOUT) -log $(LOG_DIR)/view_model_probe_$(VIEW_CORNER).log scripts/view_model_probe.tcl > /dev/null 2>&1 \
	  || { tail -20 $(LOG_DIR)/view_model_probe_$(VIEW_CORNER).log; exit 1; }
	@VIEW_CORNER=$(VIEW_CORNER) CHECK_SIDE=model CHECK_TABLE=$(VIEW_CHECK_DIR)/views_check_lib_$(VIEW_CORNER).txt \
	  VIEW_LIB=$(PROBE_DIR)/$(DESIGN)_$(VIEW_CORNER).lib \
	  $(LAYOUT) -log $(PROBE_DIR)/check.log scripts/check_views_lib.tcl > /dev/null 2>&1; \
	  grep -E '^(PASS|FAIL)' $(PROBE_DIR)/check.log || { tail -20 $(PROBE_DIR)/check.log; exit 1; }

view_sdc_reference: scripts/view_sdc_reference.tcl $(BUILD_DIR)/views/$(DESIGN)_$(VIEW_CORNER).sdc
	@mkdir -p $(PROBE_DIR) $(LOG_DIR)
	@for side in func view; do \
	  VIEW_CORNER=$(VIEW_CORNER) PROBE_DIR=$(PROBE_DIR) PROBE_SIDE=$$side \
	    $(LAYOUT) -log $(PROBE_DIR)/reference_$$side.log scripts/view_sdc_reference.tcl > /dev/null 2>&1 \
	    || { tail -20 $(PROBE_DIR)/reference_$$side.log; exit 1; }; \
	  sed -n '/^reference /,/slack (/p' $(PROBE_DIR)/reference_$$side.log; \
	done

# ---------------------------------------------------------------- port reconvergence
# Cells in the fan-out of an input port, before its first registers, that
# the port reaches by two or more inputs, with the arrival at each input.
# port_reconvergence_bad succeeds only if the report lists the AND2 that
# its case joins into two branches of det_data[0], with an arrival at SS
# and FF at both inputs.
.PHONY: port_reconvergence port_reconvergence_bad
RECONVERGENCE_SCRIPTS := scripts/port_reconvergence.tcl flow/port_cone.tcl flow/corners.tcl

port_reconvergence: $(RULE_DB) $(RECONVERGENCE_SCRIPTS) $(STAGE_SDC)
	@mkdir -p $(LOG_DIR)
	@REPORT_DB=$(RULE_DB) REPORT_FILE=$(BUILD_DIR)/port_reconvergence.rpt \
	  $(call layout,scripts/port_reconvergence.tcl,$(LOG_DIR)/port_reconvergence.log)
	@sed -n '/^Ports with listed cells/,/^port_reconvergence:/p' $(LOG_DIR)/port_reconvergence.log

# RECONVERGENCE_CASE can name another case file.
RECONVERGENCE_CASE ?= tests/cases/port_reconvergence_bad.tcl

port_reconvergence_bad: $(RULE_DB) $(RECONVERGENCE_SCRIPTS) $(STAGE_SDC) $(RECONVERGENCE_CASE)
	@mkdir -p $(LOG_DIR)
	@rm -f $(BUILD_DIR)/port_reconvergence_bad.rpt
	@if ! CHECK_CASE=$(RECONVERGENCE_CASE) REPORT_DB=$(RULE_DB) REPORT_FILE=$(BUILD_DIR)/port_reconvergence_bad.rpt \
	    $(LAYOUT) -log $(LOG_DIR)/port_reconvergence_bad.log scripts/port_reconvergence.tcl > /dev/null 2>&1; then \
	  tail -20 $(LOG_DIR)/port_reconvergence_bad.log; echo "port_reconvergence failed on the bad case"; exit 1; \
	elif awk '$$1 == "det_data[0]" && $$2 == "port_reconvergence_bad" && ($$4 == "A" || $$4 == "B") \
	    && $$5 ~ /^-?[0-9]+(\.[0-9]+)?$$/ && $$6 ~ /^-?[0-9]+(\.[0-9]+)?$$/ { pins[$$4] = 1 } \
	    END { exit !(("A" in pins) && ("B" in pins)) }' $(BUILD_DIR)/port_reconvergence_bad.rpt; then \
	  grep -E '^port_reconvergence_bad:' $(LOG_DIR)/port_reconvergence_bad.log; \
	  awk '$$1 == "det_data[0]" && $$2 == "port_reconvergence_bad"' $(BUILD_DIR)/port_reconvergence_bad.rpt; \
	else echo "port_reconvergence did not list port_reconvergence_bad with arrivals at A and B from det_data[0]"; exit 1; fi
