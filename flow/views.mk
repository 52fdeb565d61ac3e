# ======================================================================
# views.mk
# Hand-off views of the routed block and their checks
# ======================================================================

.PHONY: views_handoff views_check views_check_bad \
        views_check_lib views_check_lef views_check_sdc views_check_files \
        views_check_lib_bad views_check_lef_bad views_check_sdc_bad views_check_files_bad

VIEW_DIR       := $(BUILD_DIR)/views
VIEW_CHECK_DIR := $(BUILD_DIR)/views_check
VIEW_DB        := $(BUILD_DIR)/11_final.odb
VIEW_CORNERS   := ss ff tt
FUNC_SDC       := $(addprefix constraints/$(DESIGN).,func.sdc common.sdc ports.sdc scan.sdc)

VIEW_FILES := $(addprefix $(VIEW_DIR)/$(DESIGN),.lef .v .gds) \
              $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib $(VIEW_DIR)/$(DESIGN)_$(corner).spef \
                $(VIEW_DIR)/$(DESIGN)_$(corner).sdc)

export VIEW_DIR

# Every view must exist and hold something, since a session can end
# cleanly without writing its file.
views_handoff: $(VIEW_FILES) $(VIEW_DIR)/MANIFEST
	@missing=""; for file in $^; do test -s $$file || missing="$$missing $$file"; done; \
	test -z "$$missing" || { echo "views missing or empty:$$missing"; exit 1; }
	@cat $(VIEW_DIR)/MANIFEST

# ---------------------------------------------------------------- abstract
# The abstract is read back at once, so that views_handoff never hands
# over one with a closed reserved track.
$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_DB) flow/views_lef.tcl flow/settings.tcl $(BUILD_DIR)/rules/reserved_tracks.tcl \
    scripts/check_views_lef.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	$(call layout,flow/views_lef.tcl,$(LOG_DIR)/views_lef.log)
	$(call layout,scripts/check_views_lef.tcl,$(LOG_DIR)/views_check_lef.log)
	@grep -E '^(FAIL|abstract check)' $(LOG_DIR)/views_check_lef.log

# ---------------------------------------------------------------- timing views
# One session for each corner, with only that corner's libraries read.
$(VIEW_DIR)/$(DESIGN)_%.lib $(VIEW_DIR)/$(DESIGN)_%.spef: $(VIEW_DB) flow/views.tcl flow/views_corner.tcl \
    flow/settings.tcl constraints/$(DESIGN).views.sdc $(FUNC_SDC)
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW_CORNER=$* $(call layout,flow/views.tcl,$(LOG_DIR)/views_$*.log)
	@grep -E '^(worst slack|PASS|FAIL)' $(LOG_DIR)/views_$*.log

# ---------------------------------------------------------------- constraints
# One session for each corner too: each SDC names the reference registers
# that the func mode picks at its corner.
$(VIEW_DIR)/$(DESIGN)_%.sdc: $(VIEW_DB) flow/views_sdc.tcl flow/views_corner.tcl flow/settings.tcl $(FUNC_SDC)
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW_CORNER=$* $(call layout,flow/views_sdc.tcl,$(LOG_DIR)/views_sdc_$*.log)

# ---------------------------------------------------------------- netlist and layout
$(VIEW_DIR)/$(DESIGN).v: $(BUILD_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(DESIGN).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------- manifest
# view_manifest DIR: MANIFEST of the views in DIR, one row a file
VIEW_CONTENT := \
  $(DESIGN).lef:abstract_with_pins_and_obstructions \
  $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib:timing_model_at_$(corner)_on_extracted_wires \
    $(DESIGN)_$(corner).spef:extracted_parasitics_at_$(corner) \
    $(DESIGN)_$(corner).sdc:func_constraints_with_the_port_budgets_at_$(corner)) \
  $(DESIGN).v:routed_netlist_without_fillers_and_taps \
  $(DESIGN).gds:layout_with_the_kit_cells_merged_and_empty_SRAM_cells

define view_manifest
	@{ echo "Hand-off views of $(DESIGN), not signed off"; \
	   echo "Commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ' with uncommitted changes'), database $(VIEW_DB)"; \
	   echo; \
	   printf '%-22s %12s  %-64s  %s\n' file bytes sha256 content; \
	   for entry in $(VIEW_CONTENT); do \
	     file=$${entry%%:*}; content=$${entry#*:}; \
	     printf '%-22s %12s  %-64s  %s\n' $$file $$(stat -L -c %s $(1)/$$file) \
	       $$(sha256sum $(1)/$$file | cut -d' ' -f1) "$$(echo $$content | tr _ ' ')"; \
	   done; \
	} > $(1)/MANIFEST.new && mv $(1)/MANIFEST.new $(1)/MANIFEST
endef

$(VIEW_DIR)/MANIFEST: $(VIEW_FILES)
	$(call view_manifest,$(VIEW_DIR))

# ---------------------------------------------------------------- checks
# Each check reads the views as the top reads them. views_check runs all
# four and fails after them if any failed.
VIEW_CHECKS := views_check_lib views_check_lef views_check_sdc views_check_files

views_check: $(VIEW_FILES) $(VIEW_DIR)/MANIFEST
	@failed=""; for check in $(VIEW_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "view checks failed:$$failed"; exit 1; }

views_check_bad:
	@failed=""; for check in $(addsuffix _bad,$(VIEW_CHECKS)); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "bad-input checks failed:$$failed"; exit 1; }

# check_pair SCRIPT, CORNER, NAME, ENV: the reference session of a check
# writes its table, and the view session compares against it.
define check_pair
	VIEW_CORNER=$(2) CHECK_SIDE=$(word 1,$(4)) CHECK_TABLE=$(VIEW_CHECK_DIR)/$(3)_$(2).txt \
	  $(LAYOUT) -log $(LOG_DIR)/$(3)_$(2)_$(word 1,$(4)).log $(1) > /dev/null 2>&1 \
	  || { tail -5 $(LOG_DIR)/$(3)_$(2)_$(word 1,$(4)).log; exit 1; }; \
	VIEW_CORNER=$(2) CHECK_SIDE=$(word 2,$(4)) CHECK_TABLE=$(VIEW_CHECK_DIR)/$(3)_$(2).txt $(5) \
	  $(LAYOUT) -log $(LOG_DIR)/$(3)_$(2).log $(1) > /dev/null 2>&1
endef

# ---------------------------------------------------------------- timing view check
views_check_lib: $(VIEW_FILES) scripts/check_views_lib.tcl
	@mkdir -p $(VIEW_CHECK_DIR) $(LOG_DIR)
	@failed=""; for corner in $(VIEW_CORNERS); do \
	  ( $(call check_pair,scripts/check_views_lib.tcl,$${corner},views_check_lib,block model,) ) \
	    || failed="$$failed $$corner"; \
	  sed -n '/^Timing view/,$$p' $(LOG_DIR)/views_check_lib_$$corner.log | grep -vE '^\[|^Error'; \
	done; \
	test -z "$$failed" || { echo "timing view check failed at:$$failed"; exit 1; }

# Shows the check failing on an ss view whose late clock-to-output of
# hgt_tvalid is 20 ps too long. The unchanged ss view is checked first, and
# the bad view must fail on the two hgt_tvalid late arcs and otherwise on
# exactly the items on which the unchanged view fails.
views_check_lib_bad: $(VIEW_FILES) scripts/check_views_lib.tcl tests/cases/views_lib_bad.tcl
	@mkdir -p $(VIEW_CHECK_DIR)/bad $(LOG_DIR)
	@tclsh tests/cases/views_lib_bad.tcl $(VIEW_DIR)/$(DESIGN)_ss.lib $(VIEW_CHECK_DIR)/bad/$(DESIGN)_ss.lib
	@rm -f $(LOG_DIR)/views_check_lib_badref_ss*.log $(LOG_DIR)/views_check_lib_bad_ss*.log
	@( $(call check_pair,scripts/check_views_lib.tcl,ss,views_check_lib_badref,block model,) ); \
	  grep '^FAIL liberty ss:' $(LOG_DIR)/views_check_lib_badref_ss.log > $(VIEW_CHECK_DIR)/bad/reference_fails.txt; \
	  grep -q '^Timing view' $(LOG_DIR)/views_check_lib_badref_ss.log \
	    || { echo "views_check_lib left no result on the unchanged ss view"; exit 1; }
	@if ( $(call check_pair,scripts/check_views_lib.tcl,ss,views_check_lib_bad,block model,VIEW_LIB=$(VIEW_CHECK_DIR)/bad/$(DESIGN)_ss.lib) ); then \
	  echo "views_check_lib passed a view with a wrong arc"; exit 1; \
	elif [ "$$(grep -cE '^FAIL liberty ss: hgt_tvalid late_(rise|fall):' $(LOG_DIR)/views_check_lib_bad_ss.log)" -eq 2 ] \
	    && ! grep -qE '^FAIL liberty ss: hgt_tvalid ' $(VIEW_CHECK_DIR)/bad/reference_fails.txt \
	    && grep '^FAIL liberty ss:' $(LOG_DIR)/views_check_lib_bad_ss.log | grep -vE '^FAIL liberty ss: hgt_tvalid late_(rise|fall):' \
	       | cmp -s - $(VIEW_CHECK_DIR)/bad/reference_fails.txt; then \
	  grep -E '^FAIL' $(LOG_DIR)/views_check_lib_bad_ss.log; \
	else echo "views_check_lib failed, but not on the hgt_tvalid late arcs alone"; \
	  grep -E '^FAIL' $(LOG_DIR)/views_check_lib_bad_ss.log | head -5; exit 1; fi

# ---------------------------------------------------------------- abstract check
views_check_lef: $(VIEW_FILES) scripts/check_views_lef.tcl $(BUILD_DIR)/rules/reserved_tracks.tcl
	@mkdir -p $(LOG_DIR)
	@$(LAYOUT) -log $(LOG_DIR)/views_check_lef.log scripts/check_views_lef.tcl > /dev/null 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|abstract check)' $(LOG_DIR)/views_check_lef.log || tail -5 $(LOG_DIR)/views_check_lef.log; \
	  exit $$status

# Shows the check failing on an abstract with det_valid on M5 and an M7
# obstruction over reserved M7 track 400; exactly those two items fail.
views_check_lef_bad: $(VIEW_FILES) scripts/check_views_lef.tcl tests/cases/views_lef_bad.tcl
	@mkdir -p $(VIEW_CHECK_DIR)/bad $(LOG_DIR)
	@tclsh tests/cases/views_lef_bad.tcl $(VIEW_DIR)/$(DESIGN).lef $(VIEW_CHECK_DIR)/bad/$(DESIGN).lef
	@if VIEW_LEF=$(VIEW_CHECK_DIR)/bad/$(DESIGN).lef $(LAYOUT) -log $(LOG_DIR)/views_check_lef_bad.log \
	    scripts/check_views_lef.tcl > /dev/null 2>&1; then \
	  echo "views_check_lef passed a bad abstract"; exit 1; \
	elif [ "$$(grep -c '^FAIL' $(LOG_DIR)/views_check_lef_bad.log)" -eq 2 ] \
	    && grep -q '^FAIL pins west M4: det_valid on west M5' $(LOG_DIR)/views_check_lef_bad.log \
	    && grep -q '^FAIL reserved M7 tracks: 1 of .* first at 25.616 um' $(LOG_DIR)/views_check_lef_bad.log; then \
	  grep -E '^FAIL' $(LOG_DIR)/views_check_lef_bad.log; \
	else echo "views_check_lef failed, but not on the moved pin and the closed track alone"; \
	  grep -E '^FAIL' $(LOG_DIR)/views_check_lef_bad.log | head -5; exit 1; fi

# ---------------------------------------------------------------- constraint check
views_check_sdc: $(VIEW_FILES) scripts/check_views_sdc.tcl $(FUNC_SDC)
	@mkdir -p $(VIEW_CHECK_DIR) $(LOG_DIR)
	@failed=""; for corner in $(VIEW_CORNERS); do \
	  ( $(call check_pair,scripts/check_views_sdc.tcl,$${corner},views_check_sdc,func view,) ) \
	    || failed="$$failed $$corner"; \
	  sed -n '/^self-contained/,$$p' $(LOG_DIR)/views_check_sdc_$$corner.log | grep -vE '^\[|^Error|^read '; \
	done; \
	test -z "$$failed" || { echo "constraint view check failed at:$$failed"; exit 1; }

# Shows the check failing on an SDC that sources the sign-off helper,
# names a register that does not exist and tightens the clk setup
# uncertainty to 40 ps; each of the three must be reported.
views_check_sdc_bad: $(VIEW_FILES) scripts/check_views_sdc.tcl tests/cases/views_sdc_bad.tcl
	@mkdir -p $(VIEW_CHECK_DIR)/bad $(LOG_DIR)
	@tclsh tests/cases/views_sdc_bad.tcl $(VIEW_DIR)/$(DESIGN)_ss.sdc $(VIEW_CHECK_DIR)/bad/$(DESIGN)_ss.sdc
	@if ( $(call check_pair,scripts/check_views_sdc.tcl,ss,views_check_sdc_bad,func view,VIEW_SDC=$(VIEW_CHECK_DIR)/bad/$(DESIGN)_ss.sdc) ); then \
	  echo "views_check_sdc passed a bad SDC"; exit 1; \
	elif grep -q '^FAIL sdc ss: self-contained: .*source' $(LOG_DIR)/views_check_sdc_bad_ss.log \
	    && grep -q '^FAIL sdc ss: unmatched: ' $(LOG_DIR)/views_check_sdc_bad_ss.log \
	    && grep -q '^FAIL sdc ss: slack: setup group clk ' $(LOG_DIR)/views_check_sdc_bad_ss.log; then \
	  grep -E '^(read_sdc|FAIL)' $(LOG_DIR)/views_check_sdc_bad_ss.log; \
	else echo "views_check_sdc failed, but not on all three faults"; \
	  grep -E '^FAIL' $(LOG_DIR)/views_check_sdc_bad_ss.log | head -5; exit 1; fi

# ---------------------------------------------------------------- netlist and layout check
# The netlist must be the one that the routed equivalence proved, and the
# GDS the one that the sign-off configuration names.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

views_check_files: $(VIEW_FILES) $(VIEW_DIR)/MANIFEST scripts/check_views_files.py
	@python3 scripts/check_views_files.py --views $(VIEW_DIR) --routed $(BUILD_DIR)/final.v \
	  --proof $(EQUIV_ROUTED_DIR) --signoff $(SIGNOFF_CONFIG)

# Shows the check failing on a view folder whose netlist has the
# apb_prdata[0] buffer turned into an inverter and whose GDS is cut
# short, with a manifest written for both.
views_check_files_bad: $(VIEW_FILES) scripts/check_views_files.py tests/cases/views_files_bad.tcl
	@rm -rf $(VIEW_CHECK_DIR)/bad_views && mkdir -p $(VIEW_CHECK_DIR)/bad_views
	@tclsh tests/cases/views_files_bad.tcl $(VIEW_DIR) $(VIEW_CHECK_DIR)/bad_views
	$(call view_manifest,$(VIEW_CHECK_DIR)/bad_views)
	@if python3 scripts/check_views_files.py --views $(VIEW_CHECK_DIR)/bad_views --routed $(BUILD_DIR)/final.v \
	    --proof $(EQUIV_ROUTED_DIR) --signoff $(SIGNOFF_CONFIG) > $(LOG_DIR)/views_check_files_bad.log 2>&1; then \
	  echo "views_check_files passed a wrong netlist and GDS"; exit 1; \
	elif [ "$$(grep -c '^FAIL' $(LOG_DIR)/views_check_files_bad.log)" -eq 3 ] \
	    && grep -q '^FAIL netlist: .* not the routed netlist' $(LOG_DIR)/views_check_files_bad.log \
	    && grep -q '^FAIL proved netlist: .* not the one proved' $(LOG_DIR)/views_check_files_bad.log \
	    && grep -q '^FAIL gds: ' $(LOG_DIR)/views_check_files_bad.log; then \
	  grep -E '^FAIL' $(LOG_DIR)/views_check_files_bad.log; \
	else echo "views_check_files failed, but not on the netlist and GDS alone"; \
	  grep -E '^FAIL' $(LOG_DIR)/views_check_files_bad.log | head -5; exit 1; fi
