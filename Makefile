# ======================================================================
# Makefile
# Build of culebra_tru from RTL to the placed layout
# ======================================================================

DESIGN    := culebra_tru
THREADS   := 8
BUILD_DIR := build/$(DESIGN)
LOG_DIR   := $(BUILD_DIR)/logs
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR   := $(FLOW_HOME)/platforms/asap7
LIB_DIR   := $(KIT_DIR)/lib/NLDM

# ---------------------------------------------------------------- sources
RTL_FILES := rtl/tru_pkg.sv $(filter-out rtl/tru_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC  := constraints/$(DESIGN).flow.sdc
SDC_FILES := $(FLOW_SDC) constraints/$(DESIGN).common.sdc constraints/$(DESIGN).ports.sdc

# ---------------------------------------------------------------- libraries
# Slow corner, LVT first because the first library sets the units and the
# main Vt, then RVT and SLVT, and the macro views last.
VT_FLAVOURS := LVT RVT SLVT
SLOW_LIBS := $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeram_256x128.lib \
  $(LIB_DIR)/fakeram7_128x64.lib

TECH_LEF   := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_TRACKS := $(KIT_DIR)/openRoad/make_tracks.tcl

export DESIGN THREADS BUILD_DIR KIT_DIR SLOW_LIBS FLOW_SDC
export TOP := $(DESIGN)
export RTL_FILES
export LIB_FILES := $(SLOW_LIBS)
export SYNTH_DIR := $(BUILD_DIR)/synth

include tools/tools.mk
export SIGNOFF_SDC_DIR

FLOW_COMMON := flow/settings.tcl flow/load.tcl

.PHONY: all synth rules floorplan taps pdn scan place def picture \
        check_floorplan check_floorplan_bad check_tracks_bad clean FORCE
.DELETE_ON_ERROR:

all: place def picture check_floorplan

# ---------------------------------------------------------------- synthesis
# With FROZEN_LAYOUT set, as in the checks of an engineering change,
# synthesis and the layout stages have no rules, so the files of a build
# folder are taken as they are. A variable reaches nested makes, which an
# option such as -o does not.
FROZEN_LAYOUT ?=

synth: $(BUILD_DIR)/1_synth.v

ifeq ($(FROZEN_LAYOUT),)
$(BUILD_DIR)/synth.sig: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl FORCE
	$(call signature,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(SLOW_LIBS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.sig
	@mkdir -p $(LOG_DIR) $(SYNTH_DIR)
	$(call synthesize,$(LOG_DIR)/1_synth.log)
	cp $(SYNTH_DIR)/$(DESIGN).v $@
endif

# ---------------------------------------------------------------- rules
RULES := $(BUILD_DIR)/rules/padding.tcl $(BUILD_DIR)/rules/trunk.tcl $(BUILD_DIR)/rules/reserved_tracks.tcl

rules: $(RULES)

$(BUILD_DIR)/rules.sig: $(wildcard flow/rules/*.tcl) FORCE
	$(call signature,$(wildcard flow/rules/*.tcl) $(TECH_LEF) $(CELL_LEFS) $(KIT_TRACKS),)

$(BUILD_DIR)/rules/padding.tcl: $(BUILD_DIR)/rules.sig
	@mkdir -p $(@D)
	tclsh flow/rules/padding.tcl $@ $(CELL_LEFS)

$(BUILD_DIR)/rules/trunk.tcl: $(BUILD_DIR)/rules.sig
	@mkdir -p $(@D)
	tclsh flow/rules/trunk.tcl $@ $(TECH_LEF)

$(BUILD_DIR)/rules/reserved_tracks.tcl: $(BUILD_DIR)/rules.sig
	@mkdir -p $(@D)
	tclsh flow/rules/reserved_tracks.tcl $@ $(TECH_LEF) $(KIT_TRACKS)

# ---------------------------------------------------------------- layout stages
# stage NAME, OUTPUT, SCRIPT, INPUTS
define stage
$(1): $(BUILD_DIR)/$(2)

ifeq ($(FROZEN_LAYOUT),)
$(BUILD_DIR)/$(1).sig: $(3) $(4) $(FLOW_COMMON) FORCE
	$$(call signature,$(3) $(4) $(FLOW_COMMON),)

$(BUILD_DIR)/$(2): $(BUILD_DIR)/$(1).sig
	@mkdir -p $(LOG_DIR)
	$$(call layout,$(3),$(LOG_DIR)/$(1).log)
endif
endef

$(eval $(call stage,floorplan,2_floorplan.odb,flow/floorplan.tcl,$(BUILD_DIR)/1_synth.v $(SDC_FILES) $(BUILD_DIR)/rules/reserved_tracks.tcl))
$(eval $(call stage,taps,3_taps.odb,flow/taps.tcl,$(BUILD_DIR)/2_floorplan.odb))
$(eval $(call stage,pdn,4_pdn.odb,flow/pdn.tcl,$(BUILD_DIR)/3_taps.odb scripts/check_reserved_tracks.tcl $(BUILD_DIR)/rules/reserved_tracks.tcl))
$(eval $(call stage,scan,5_scan.odb,flow/scan_swap.tcl,$(BUILD_DIR)/4_pdn.odb))
$(eval $(call stage,place,6_place.odb,flow/place.tcl,$(BUILD_DIR)/5_scan.odb $(SDC_FILES) $(RULES)))
$(eval $(call stage,stitch,7_stitch.odb,flow/scan_stitch.tcl,$(BUILD_DIR)/6_place.odb $(SDC_FILES) constraints/$(DESIGN).scan.sdc $(RULES)))
$(eval $(call stage,def,placed.def,flow/write_def.tcl,$(BUILD_DIR)/7_stitch.odb))

# ---------------------------------------------------------------- picture
picture: doc/images/placed.png

$(BUILD_DIR)/picture.sig: $(BUILD_DIR)/placed.def flow/picture.tcl flow/settings.tcl FORCE
	$(call signature,$(BUILD_DIR)/placed.def flow/picture.tcl flow/settings.tcl,)

doc/images/placed.png: $(BUILD_DIR)/picture.sig
	@mkdir -p $(@D) $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE=$(BUILD_DIR)/placed_full.png openroad -exit -no_splash flow/picture.tcl \
	  > $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }
	# The viewer leaves out cells under a pixel, so the picture is drawn
	# large and reduced afterwards.
	convert $(BUILD_DIR)/placed_full.png -resize 800x -colors 64 $@

# ---------------------------------------------------------------- checks
check_floorplan: $(BUILD_DIR)/6_place.odb
	$(call layout,scripts/check_floorplan.tcl,$(LOG_DIR)/check_floorplan.log)
	@grep -E '^(PASS|FAIL|floorplan check)' $(LOG_DIR)/check_floorplan.log

# Shows the check failing on a floorplan with a macro turned the wrong
# way and a pin on the wrong edge; the target succeeds only if it fails.
check_floorplan_bad: $(BUILD_DIR)/6_place.odb
	@mkdir -p $(LOG_DIR)
	@if CHECK_CASE=tests/cases/floorplan_bad.tcl $(LAYOUT) -log $(LOG_DIR)/check_floorplan_bad.log \
	    scripts/check_floorplan.tcl > /dev/null 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else grep -E '^FAIL' $(LOG_DIR)/check_floorplan_bad.log; fi

# Shows the reserved-track check failing on a strap laid on a reserved track.
check_tracks_bad: $(BUILD_DIR)/4_pdn.odb
	@mkdir -p $(LOG_DIR)
	@if CHECK_CASE=tests/cases/reserved_track_bad.tcl CHECK_DB=$(BUILD_DIR)/4_pdn.odb \
	    $(LAYOUT) -log $(LOG_DIR)/check_tracks_bad.log scripts/check_reserved_tracks.tcl > /dev/null 2>&1; then \
	  echo "check_reserved_tracks passed a bad grid"; exit 1; \
	else grep -E '^FAIL|reserved' $(LOG_DIR)/check_tracks_bad.log | head -5; fi

# ---------------------------------------------------------------- rule checks
.PHONY: check_rules check_clock check_clock_bad check_padding_bad check_trunk_bad \
        check_tracks_routed_bad

# Another copy of the final database can be named on the command line, so
# that the checks do not rebuild the layout.
RULE_DB     := $(BUILD_DIR)/11_final.odb
RULE_CHECKS := check_padding check_trunk_layers check_reserved_tracks

# All three checks run, and the target fails after them if any failed.
check_rules: $(RULE_DB) $(RULES)
	@mkdir -p $(LOG_DIR)
	@failed=""; for check in $(RULE_CHECKS); do \
	  CHECK_DB=$(RULE_DB) CHECK_ROUTED=1 $(LAYOUT) -log $(LOG_DIR)/$$check.log scripts/$$check.tcl \
	    > /dev/null 2>&1 || failed="$$failed $$check"; \
	  grep -E '^(PASS|FAIL)' $(LOG_DIR)/$$check.log || echo "$$check: no result"; \
	done; \
	test -z "$$failed" || { echo "rule checks failed:$$failed"; exit 1; }

check_clock: $(RULE_DB) $(SDC_FILES) constraints/$(DESIGN).scan.sdc flow/corners.tcl flow/clock_figures.tcl
	@mkdir -p $(LOG_DIR)
	@CHECK_DB=$(RULE_DB) $(LAYOUT) -log $(LOG_DIR)/check_clock.log scripts/check_clock.tcl > /dev/null 2>&1 \
	  || { grep -E '^(ss|ff|clk|FAIL)' $(LOG_DIR)/check_clock.log || tail -20 $(LOG_DIR)/check_clock.log; exit 1; }
	@grep -E '^(ss|ff) +clk |^PASS' $(LOG_DIR)/check_clock.log

# Shows the clock check failing on one clk flop reached 100 ps late.
check_clock_bad: $(RULE_DB) $(SDC_FILES) constraints/$(DESIGN).scan.sdc flow/corners.tcl flow/clock_figures.tcl
	@mkdir -p $(LOG_DIR)
	@if CHECK_CASE=tests/cases/clock_latency_bad.tcl CHECK_DB=$(RULE_DB) \
	    $(LAYOUT) -log $(LOG_DIR)/check_clock_bad.log scripts/check_clock.tcl > /dev/null 2>&1; then \
	  echo "check_clock passed a late clk"; exit 1; \
	elif grep -q '^clk at ss: insertion' $(LOG_DIR)/check_clock_bad.log; then \
	  grep -E '^(clk at|FAIL)' $(LOG_DIR)/check_clock_bad.log; \
	else echo "check_clock failed, but not on the clk insertion at ss"; exit 1; fi

# Shows the padding check failing on a flop placed against another flop.
check_padding_bad: $(RULE_DB) $(RULES)
	@mkdir -p $(LOG_DIR)
	@if CHECK_CASE=tests/cases/padding_bad.tcl CHECK_DB=$(RULE_DB) \
	    $(LAYOUT) -log $(LOG_DIR)/check_padding_bad.log scripts/check_padding.tcl > /dev/null 2>&1; then \
	  echo "check_padding passed a cell in a padding site"; exit 1; \
	elif grep -q 'padding_bad_neighbour' $(LOG_DIR)/check_padding_bad.log; then \
	  grep -E '^(padding|FAIL)' $(LOG_DIR)/check_padding_bad.log; \
	else echo "check_padding failed, but not on the added cell"; exit 1; fi

# Shows the trunk-layer check counting a 10 um M4 piece on the clk root net.
check_trunk_bad: $(RULE_DB) $(RULES)
	@mkdir -p $(LOG_DIR)
	@if CHECK_CASE=tests/cases/trunk_layer_bad.tcl CHECK_DB=$(RULE_DB) \
	    $(LAYOUT) -log $(LOG_DIR)/check_trunk_bad.log scripts/check_trunk_layers.tcl > /dev/null 2>&1; then \
	  echo "check_trunk_layers passed a trunk on M4"; exit 1; \
	elif awk '$$1 == "clknet_0_clk" && $$2 >= 10 { found = 1 } END { exit !found }' $(LOG_DIR)/check_trunk_bad.log; then \
	  grep -E '^(clknet_0_clk |FAIL)' $(LOG_DIR)/check_trunk_bad.log; \
	else echo "check_trunk_layers failed, but did not count the M4 piece"; exit 1; fi

# Shows the reserved-track check failing on a signal wire laid along a
# reserved M7 track of the routed layout.
check_tracks_routed_bad: $(RULE_DB) $(RULES)
	@mkdir -p $(LOG_DIR)
	@if CHECK_CASE=tests/cases/reserved_track_wire_bad.tcl CHECK_DB=$(RULE_DB) CHECK_ROUTED=1 \
	    $(LAYOUT) -log $(LOG_DIR)/check_tracks_routed_bad.log scripts/check_reserved_tracks.tcl > /dev/null 2>&1; then \
	  echo "check_reserved_tracks passed a wire on a reserved track"; exit 1; \
	elif grep -q 'reserved M7 track at 25.616 um: wire' $(LOG_DIR)/check_tracks_routed_bad.log; then \
	  grep -E '^(reserved M7 track|FAIL)' $(LOG_DIR)/check_tracks_routed_bad.log; \
	else echo "check_reserved_tracks failed, but not on the added wire"; exit 1; fi

# ---------------------------------------------------------------- scan shift
include tools/scan.mk

.PHONY: stitch scan_shift scan_shift_bad

SCAN_DIR := $(BUILD_DIR)/scan

# The chains are put in order once more during the clock tree stage, so
# the shift simulation reads the final netlist, hold buffers included.
# The simulation holds only the flops, the lockup latch, the clock gates
# and the buffers and inverters of the shift path, cut from the netlist.
scan_shift: $(BUILD_DIR)/final.v scripts/scan_cut.tcl
	@mkdir -p $(SCAN_DIR) $(LOG_DIR)
	tclsh scripts/scan_cut.tcl $< $(BUILD_DIR)/scan_chains.txt $(SCAN_DIR)/chains.v \
	  $(SCAN_DIR)/lengths.hex > $(LOG_DIR)/scan_cut.log
	@$(call shift_simulation,$(SCAN_DIR)/chains.v,$(SCAN_DIR)/lengths.hex,$(LOG_DIR)/scan_shift.log) \
	  || { grep -E 'errors|FAIL|rror' $(LOG_DIR)/scan_shift.log | grep -v ' 0 errors' | head -20; exit 1; }
	@grep -E 'PASS' $(LOG_DIR)/scan_shift.log

# Shows the shift simulation failing on chain 7 with one SI tied back to
# its own flop; the target succeeds only if exactly that chain fails.
scan_shift_bad: $(BUILD_DIR)/11_final.odb scripts/scan_cut.tcl
	@mkdir -p $(SCAN_DIR) $(LOG_DIR)
	SCAN_CASE=tests/cases/scan_broken_chain.tcl SCAN_NETLIST=$(SCAN_DIR)/broken.v \
	  $(LAYOUT) -log $(LOG_DIR)/scan_netlist_bad.log scripts/scan_netlist.tcl \
	  > /dev/null 2>&1 || { tail -20 $(LOG_DIR)/scan_netlist_bad.log; exit 1; }
	tclsh scripts/scan_cut.tcl $(SCAN_DIR)/broken.v $(BUILD_DIR)/scan_chains.txt \
	  $(SCAN_DIR)/broken_chains.v $(SCAN_DIR)/lengths.hex > $(LOG_DIR)/scan_cut_bad.log
	@if $(call shift_simulation,$(SCAN_DIR)/broken_chains.v,$(SCAN_DIR)/lengths.hex,$(LOG_DIR)/scan_shift_bad.log); then \
	  echo "scan shift passed a broken chain"; exit 1; \
	elif grep -q 'FAIL: 1 of' $(LOG_DIR)/scan_shift_bad.log && grep -qE '^chain  7 .* [1-9][0-9]* errors' $(LOG_DIR)/scan_shift_bad.log; then \
	  grep -E '^chain  7 |FAIL' $(LOG_DIR)/scan_shift_bad.log; \
	else echo "scan shift failed, but not on chain 7 alone"; exit 1; fi

# ---------------------------------------------------------------- clock tree and routing
.PHONY: cts trunk groute route eco final gds routed_picture views

ROUTE_FLOW := flow/corners.tcl flow/clock_figures.tcl flow/stage_report.tcl
STAGE_SDC  := $(SDC_FILES) constraints/$(DESIGN).scan.sdc

$(eval $(call stage,cts,8_cts.odb,flow/cts.tcl,$(BUILD_DIR)/7_stitch.odb flow/scan_reorder.tcl $(STAGE_SDC) $(RULES) $(ROUTE_FLOW)))
$(eval $(call stage,trunk,8_trunk.odb,flow/trunk.tcl,$(BUILD_DIR)/8_cts.odb flow/stage_report.tcl))
$(eval $(call stage,groute,9_groute.odb,flow/grt.tcl,$(BUILD_DIR)/8_trunk.odb $(STAGE_SDC) $(RULES) $(ROUTE_FLOW)))
$(eval $(call stage,route,10_route.odb,flow/drt.tcl,$(BUILD_DIR)/9_groute.odb $(STAGE_SDC) $(RULES) $(ROUTE_FLOW)))
$(eval $(call stage,eco,10_eco.odb,flow/eco.tcl,$(BUILD_DIR)/10_route.odb $(STAGE_SDC) $(RULES) $(ROUTE_FLOW)))
$(eval $(call stage,final,11_final.odb,flow/final.tcl,$(BUILD_DIR)/10_eco.odb flow/corners.tcl))

$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/11_final.odb ;

views: final gds routed_picture

# ---------------------------------------------------------------- drop estimate
# The layout tool's own static drop at the sign-off feed points, for
# judging a grid before a sign-off run. IR_DB picks another stage.
.PHONY: ir_estimate
IR_DB ?= $(BUILD_DIR)/11_final.odb

ir_estimate: flow/ir_estimate.tcl signoff/$(DESIGN).power.toml
	@mkdir -p $(LOG_DIR)
	IR_DB=$(IR_DB) $(call layout,flow/ir_estimate.tcl,$(LOG_DIR)/ir_estimate.log)
	@grep -E 'Net  |Worstcase IR|Percentage' $(LOG_DIR)/ir_estimate.log

# ---------------------------------------------------------------- GDS
# The fakeram macros have no layout in the kit and stay empty cells.
KIT_GDS    := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS := $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram7_128x64.lef

gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/gds.sig: $(BUILD_DIR)/final.def flow/gds_merge.py FORCE
	$(call signature,$(BUILD_DIR)/final.def flow/gds_merge.py $(KIT_GDS),$(DESIGN))

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.sig
	@mkdir -p $(LOG_DIR)
	klayout -zz -rd def_file=$(BUILD_DIR)/final.def -rd out_file=$@ -rd lib_name=$(DESIGN) \
	  -rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd "lef_files=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd "gds_files=$(KIT_GDS)" -rd allow_empty=fakeram \
	  -r flow/gds_merge.py > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	@grep gds_merge $(LOG_DIR)/gds.log

# ---------------------------------------------------------------- routed picture
routed_picture: doc/images/routed.png

$(BUILD_DIR)/routed_picture.sig: $(BUILD_DIR)/final.def flow/picture.tcl flow/settings.tcl FORCE
	$(call signature,$(BUILD_DIR)/final.def flow/picture.tcl flow/settings.tcl,)

doc/images/routed.png: $(BUILD_DIR)/routed_picture.sig
	@mkdir -p $(@D) $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE=$(BUILD_DIR)/routed_full.png \
	  openroad -exit -no_splash flow/picture.tcl > $(LOG_DIR)/routed_picture.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/routed_picture.log; exit 1; }
	convert $(BUILD_DIR)/routed_full.png -resize 800x -colors 64 $@

clean:
	rm -rf $(BUILD_DIR)

include tools/equiv.mk
include tools/reset_x.mk
include scripts/checks.mk
include flow/views.mk

# ---------------------------------------------------------------- sign-off
# make signoff rebuilds what is missing or changed up to the GDS and the
# hand-off views, runs the sign-off command and then every own check of
# the project. It fails if either fails. Its recipe calls make, so
# make -n signoff runs it too.
.PHONY: signoff own_checks

SIGNOFF_CORES ?= 4
SIGNOFF_ARGS  ?=

own_checks: check_floorplan check_outline check_rules check_clock check_vt_share \
            scan_shift equiv equiv_routed reset_x bench_access views_check

signoff: final gds views_handoff
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) -k own_checks; own=$$?; \
	  echo "sign-off exit $$status, own checks exit $$own"; \
	  [ $$status -eq 0 ] && [ $$own -eq 0 ]

include tests/bench/bench.mk
include tests/mutants/survivors_a.mk
include tests/mutants/survivors_b.mk
include tests/mutants/survivors_c.mk
