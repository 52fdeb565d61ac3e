# ======================================================================
# views.mk
# Hand-off views of the routed block
# ======================================================================

.PHONY: views_handoff

VIEW_DIR     := $(BUILD_DIR)/views
VIEW_DB      := $(BUILD_DIR)/11_final.odb
VIEW_CORNERS := ss ff tt
FUNC_SDC     := $(addprefix constraints/$(DESIGN).,func.sdc common.sdc ports.sdc scan.sdc)

VIEW_FILES := $(addprefix $(VIEW_DIR)/$(DESIGN),.lef .sdc .v .gds) \
              $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib $(VIEW_DIR)/$(DESIGN)_$(corner).spef)

export VIEW_DIR

# Every view must exist and hold something, since a session can end
# cleanly without writing its file.
views_handoff: $(VIEW_FILES) $(VIEW_DIR)/README.txt
	@missing=""; for file in $^; do test -s $$file || missing="$$missing $$file"; done; \
	test -z "$$missing" || { echo "views missing or empty:$$missing"; exit 1; }
	@cat $(VIEW_DIR)/README.txt

# ---------------------------------------------------------------- abstract
$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_DB) flow/views_lef.tcl flow/settings.tcl $(BUILD_DIR)/rules/reserved_tracks.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	$(call layout,flow/views_lef.tcl,$(LOG_DIR)/views_lef.log)
	@grep -E '^(PASS|FAIL) abstract' $(LOG_DIR)/views_lef.log

# ---------------------------------------------------------------- timing views
# One session for each corner, with only that corner's libraries read.
$(VIEW_DIR)/$(DESIGN)_%.lib $(VIEW_DIR)/$(DESIGN)_%.spef: $(VIEW_DB) flow/views.tcl flow/views_corner.tcl \
    flow/settings.tcl constraints/$(DESIGN).views.sdc $(FUNC_SDC)
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW_CORNER=$* $(call layout,flow/views.tcl,$(LOG_DIR)/views_$*.log)
	@grep -E '^(worst slack|PASS|FAIL)' $(LOG_DIR)/views_$*.log

# ---------------------------------------------------------------- constraints
$(VIEW_DIR)/$(DESIGN).sdc: $(VIEW_DB) flow/views_sdc.tcl flow/views_corner.tcl flow/settings.tcl $(FUNC_SDC)
	@mkdir -p $(@D) $(LOG_DIR)
	$(call layout,flow/views_sdc.tcl,$(LOG_DIR)/views_sdc.log)

# ---------------------------------------------------------------- netlist and layout
$(VIEW_DIR)/$(DESIGN).v: $(BUILD_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(DESIGN).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------- manifest
# view_line FILE, CONTENT: one row of the manifest
view_line = printf '%-22s %12s  %s\n' $(1) $$(stat -c %s $(VIEW_DIR)/$(1)) '$(2)'

$(VIEW_DIR)/README.txt: $(VIEW_FILES)
	@{ echo "Hand-off views of $(DESIGN), not signed off"; \
	   echo "Commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ' with uncommitted changes'), database $(VIEW_DB)"; \
	   echo; \
	   printf '%-22s %12s  %s\n' file bytes content; \
	   $(call view_line,$(DESIGN).lef,abstract with pins and obstructions); \
	   $(foreach corner,$(VIEW_CORNERS), \
	     $(call view_line,$(DESIGN)_$(corner).lib,timing model at $(corner) on extracted wires); \
	     $(call view_line,$(DESIGN)_$(corner).spef,extracted parasitics at $(corner));) \
	   $(call view_line,$(DESIGN).sdc,func constraints with the port budgets); \
	   $(call view_line,$(DESIGN).v,routed netlist without fillers and taps); \
	   $(call view_line,$(DESIGN).gds,layout with the kit cells merged and empty SRAM cells); \
	} > $@
