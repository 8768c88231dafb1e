# Hawkbit-VOQ build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
BUILD ?= build
KIT ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad

include tools/tools.mk

# Kit views
VTS = R L SL
# cell_libs CORNER: the cell libraries of one corner, all thresholds
cell_libs = $(foreach vt,$(VTS), \
  $(KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
MACRO_LIBS = $(KIT)/lib/NLDM/fakeregfile_128x64.lib $(KIT)/lib/NLDM/fakeregfile_32x46.lib
LIBS_SS = $(call cell_libs,SS) $(MACRO_LIBS)
LIBS_TT = $(call cell_libs,TT) $(MACRO_LIBS)
LIBS_FF = $(call cell_libs,FF) $(MACRO_LIBS)
TECH_LEF = $(KIT)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VTS),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(KIT)/lef/fakeregfile_128x64.lef $(KIT)/lef/fakeregfile_32x46.lef
LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
export LEFS

# Cells kept out of the netlist: scan and gating cells come in by script, the
# 4x flip-flops have no scan twin, and the smallest sizes crowd the pins.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*

# RTL
RTL_PACKAGE = rtl/voq_pkg.sv
RTL_FILES = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
pipe_RTL ?= $(RTL_FILES)
top_RTL ?= $(RTL_FILES)

# Levels
pipe_TOP = voq_pipe
pipe_SDC = flow/pipe/voq_pipe.sdc
pipe_LAYOUT_SDC = flow/pipe/voq_pipe_layout.sdc
pipe_KEEP = sync_2ff reset_sync
pipe_BLACKBOXES =
pipe_LIBS = $(LIBS_SS)
pipe_LEFS = $(LEFS)
pipe_VIEWS =
top_TOP = voq_engine
top_SDC = flow/top/voq_engine.sdc
top_LAYOUT_SDC = flow/top/voq_engine_layout.sdc
top_KEEP = sync_2ff reset_sync
top_BLACKBOXES = voq_pipe
top_LIBS = $(LIBS_SS) $(BUILD)/pipe/views/voq_pipe_SS.lib
top_LEFS = $(LEFS) $(BUILD)/pipe/views/voq_pipe.lef
top_VIEWS = $(foreach corner,SS TT FF,$(BUILD)/pipe/views/voq_pipe_$(corner).lib) $(BUILD)/pipe/views/voq_pipe.lef
pipe_FAST_LIBS = $(LIBS_FF)
top_FAST_LIBS = $(LIBS_FF) $(BUILD)/pipe/views/voq_pipe_FF.lib

STAGES = floorplan power scan_swap global_place scan_stitch detail_place cts global_route detail_route finish
floorplan_NUMBER = 2
power_NUMBER = 3
scan_swap_NUMBER = 4
global_place_NUMBER = 5
scan_stitch_NUMBER = 6
detail_place_NUMBER = 7
cts_NUMBER = 8
global_route_NUMBER = 9
detail_route_NUMBER = 10
finish_NUMBER = 11
floorplan_AFTER = 1_synth
power_AFTER = 2_floorplan
scan_swap_AFTER = 3_power
global_place_AFTER = 4_scan_swap
scan_stitch_AFTER = 5_global_place
detail_place_AFTER = 6_scan_stitch
cts_AFTER = 7_detail_place
global_route_AFTER = 8_cts
detail_route_AFTER = 9_global_route
finish_AFTER = 10_detail_route
floorplan_ALIAS = floorplan
power_ALIAS = power
scan_swap_ALIAS = scan
global_place_ALIAS = gplace
scan_stitch_ALIAS = stitch
detail_place_ALIAS = place
cts_ALIAS = cts
global_route_ALIAS = groute
detail_route_ALIAS = route
finish_ALIAS = final

# The layout that the views, the GDS and every check take: the finished
# layout after the change list under eco/
FINAL = 12_eco

# Stages timed at the slow and fast corners, and those behind the clock tree
CORNER_STAGES = cts global_route detail_route finish
TREE_STAGES = global_route detail_route finish

# Files that the flow writes back into the tree
GENERATED = flow/top/bumps.toml

# stamp FILES, WORDS: the content hash of the inputs; rewritten only when it changes
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.sha=) changed"; fi
endef

.PHONY: FORCE
FORCE:

# synthesis_rules LEVEL
define synthesis_rules
$(BUILD)/$(1)/1_synth.sha: $$($(1)_VIEWS) FORCE
	$$(call stamp,$$($(1)_RTL) $$($(1)_SDC) $$($(1)_VIEWS) tools/synth.tcl tools/tools.mk,$$($(1)_LIBS) $$(DONT_USE) $$($(1)_KEEP) $$($(1)_BLACKBOXES))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sha
	@echo "synthesis of $$($(1)_TOP)"
	@TOP=$$($(1)_TOP) RTL="$$($(1)_RTL)" SDC=$$($(1)_SDC) OUT=$(BUILD)/$(1) THREADS=$(THREADS) \
	  LIBS="$$($(1)_LIBS)" TECH_LEF=$$(TECH_LEF) CELL_LEFS="$$(filter-out $$(TECH_LEF),$$($(1)_LEFS))" DONT_USE="$$(DONT_USE)" \
	  KEEP_MODULES="$$($(1)_KEEP)" BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  $$(run_synthesis) > $(BUILD)/$(1)/1_synth.log 2>&1
	@head -5 $(BUILD)/$(1)/synth_report.txt

.PHONY: $(1)-synth
$(1)-synth: $(BUILD)/$(1)/1_synth.v
endef

# Scripts that every stage may source, and those that one stage sources
SHARED_FLOW = flow/open.tcl flow/checks.tcl flow/reports.tcl flow/ports.tcl flow/memory_grid.tcl
scan_stitch_SOURCES = flow/spare_cells.tcl flow/spare_mix.tcl
detail_place_SOURCES = flow/scan_enable_tree.tcl
cts_SOURCES = flow/scan_order.tcl

# stage_rules LEVEL STAGE
define stage_rules
$(BUILD)/$(1)/$($(2)_NUMBER)_$(2).sha: $(BUILD)/$(1)/$($(2)_AFTER).sha FORCE
	$$(call stamp,flow/$(2).tcl $$($(2)_SOURCES) $$(SHARED_FLOW) $$(LAYOUT_HOOKS) tools/tools.mk $$(filter-out $$(GENERATED),$$(wildcard flow/$(1)/*)) $(BUILD)/$(1)/$($(2)_AFTER).sha,$$($(1)_LIBS) $$($(1)_FAST_LIBS) $$(DONT_USE))

$(BUILD)/$(1)/$($(2)_NUMBER)_$(2).odb: $(BUILD)/$(1)/$($(2)_NUMBER)_$(2).sha | $(BUILD)/$(1)/$(if $(filter floorplan,$(2)),1_synth.v,$($(2)_AFTER).odb)
	@echo "$(2) of $$($(1)_TOP)"
	@mkdir -p $(BUILD)/$(1)/reports
	@LEVEL=$(1) TOP=$$($(1)_TOP) SDC=$$($(1)_LAYOUT_SDC) BUILD_DIR=$(BUILD)/$(1) \
	  IN=$(BUILD)/$(1)/$(if $(filter floorplan,$(2)),1_synth.v,$($(2)_AFTER).odb) OUT=$$@ \
	  LIBS="$$($(1)_LIBS)" LEFS="$$($(1)_LEFS)" DONT_USE="$$(DONT_USE)" KIT=$$(KIT) \
	  $(if $(filter $(2),$(CORNER_STAGES)),FAST_LIBS="$$($(1)_FAST_LIBS)") $(if $(filter $(2),$(TREE_STAGES)),TREE_BUILT=1) \
	  $$(call run_layout,flow/$(2).tcl,$(BUILD)/$(1)/$($(2)_NUMBER)_$(2).log)

.PHONY: $(1)-$($(2)_ALIAS)
$(1)-$($(2)_ALIAS): $(BUILD)/$(1)/$($(2)_NUMBER)_$(2).odb
endef

$(foreach level,pipe top,$(eval $(call synthesis_rules,$(level))))
$(foreach level,pipe top,$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# Engineering changes on the finished layout, from a list under eco/. The
# list is in the stage's stamp, so that a new list runs this stage alone.
pipe_ECO_CHANGES = $(or $(ECO_CHANGES),eco/voq_pipe.changes)
top_ECO_CHANGES = $(or $(ECO_CHANGES),eco/voq_engine.changes)

# eco_rules LEVEL
define eco_rules
$(BUILD)/$(1)/12_eco.sha: $(BUILD)/$(1)/11_finish.sha FORCE
	$$(call stamp,flow/eco.tcl $$(SHARED_FLOW) $$(LAYOUT_HOOKS) tools/tools.mk $$(filter-out $$(GENERATED),$$(wildcard flow/$(1)/*)) $$($(1)_ECO_CHANGES) $(BUILD)/$(1)/11_finish.sha,$$($(1)_ECO_CHANGES) $$($(1)_LIBS) $$($(1)_FAST_LIBS) $$(DONT_USE))

$(BUILD)/$(1)/12_eco.odb: $(BUILD)/$(1)/12_eco.sha | $(BUILD)/$(1)/11_finish.odb
	@echo "eco of $$($(1)_TOP) from $$($(1)_ECO_CHANGES)"
	@mkdir -p $(BUILD)/$(1)/reports
	@LEVEL=$(1) TOP=$$($(1)_TOP) SDC=$$($(1)_LAYOUT_SDC) BUILD_DIR=$(BUILD)/$(1) ECO_CHANGES=$$($(1)_ECO_CHANGES) \
	  IN=$(BUILD)/$(1)/11_finish.odb OUT=$$@ \
	  LIBS="$$($(1)_LIBS)" LEFS="$$($(1)_LEFS)" DONT_USE="$$(DONT_USE)" KIT=$$(KIT) \
	  FAST_LIBS="$$($(1)_FAST_LIBS)" TREE_BUILT=1 \
	  $$(call run_layout,flow/eco.tcl,$(BUILD)/$(1)/12_eco.log)
	@cat $(BUILD)/$(1)/reports/eco_timing.txt

.PHONY: $(1)-eco
$(1)-eco: $(BUILD)/$(1)/12_eco.odb
endef

$(foreach level,pipe top,$(eval $(call eco_rules,$(level))))

# The ECO stage on two buffers in the worst setup path, on a line that names
# a missing cell and on a change after the threshold swaps: each must stop
# it, and leave no database.
# ECO_FAILS_LAYOUT names the finished layout of voq_pipe to start from.
ECO_FAILS_LAYOUT ?= $(BUILD)/pipe/11_finish.odb
ECO_FAILS_DIR ?= $(dir $(ECO_FAILS_LAYOUT))eco_fails
eco_fails_env = LEVEL=pipe TOP=$(pipe_TOP) SDC=$(pipe_LAYOUT_SDC) BUILD_DIR=$(ECO_FAILS_DIR) \
  IN=$(ECO_FAILS_LAYOUT) LIBS="$(pipe_LIBS)" LEFS="$(pipe_LEFS)" DONT_USE="$(DONT_USE)" \
  KIT=$(KIT) FAST_LIBS="$(pipe_FAST_LIBS)" TREE_BUILT=1 LAYOUT_HOOKS=$(LAYOUT_HOOKS)
eco_fails_run = $(eco_fails_env) ECO_CHANGES=$(1) OUT=$(ECO_FAILS_DIR)/12_eco.odb \
  $(layout_session) -log $(ECO_FAILS_DIR)/$(2).log flow/eco.tcl > /dev/null 2>&1

.PHONY: eco-fails
eco-fails: $(ECO_FAILS_LAYOUT)
	@mkdir -p $(ECO_FAILS_DIR)/reports
	@rm -f $(ECO_FAILS_DIR)/12_eco.* $(ECO_FAILS_DIR)/worse_slack.changes
	@$(eco_fails_env) OUT=$(ECO_FAILS_DIR)/worse_slack.changes \
	  $(layout_session) tests/cases/eco_worse_slack.tcl > $(ECO_FAILS_DIR)/worse_slack_list.log 2>&1
	@grep "^wrote" $(ECO_FAILS_DIR)/worse_slack_list.log
	@echo "ECO stage on two buffers in the worst setup path"
	@if $(call eco_fails_run,$(ECO_FAILS_DIR)/worse_slack.changes,eco_worse_slack); then \
	  echo "the stage passed a change that costs setup slack"; exit 1; fi
	@cat $(ECO_FAILS_DIR)/reports/eco_timing.txt
	@grep "^fault: " $(ECO_FAILS_DIR)/eco_worse_slack.log
	@grep -q "^fault: slow setup worst slack fell" $(ECO_FAILS_DIR)/eco_worse_slack.log
	@test ! -e $(ECO_FAILS_DIR)/12_eco.odb
	@echo "ECO stage on a line that names a missing buffer"
	@if $(call eco_fails_run,tests/cases/eco_bad_line.changes,eco_bad_line); then echo "the stage passed a missing buffer"; exit 1; fi
	@grep "^Error: " $(ECO_FAILS_DIR)/eco_bad_line.log
	@grep -q "eco_bad_line.changes line 2: no instance no_such_buffer" $(ECO_FAILS_DIR)/eco_bad_line.log
	@test ! -e $(ECO_FAILS_DIR)/12_eco.odb
	@echo "ECO stage on a change after the threshold swaps"
	@if $(call eco_fails_run,tests/cases/eco_threshold_not_last.changes,eco_threshold_not_last); then \
	  echo "the stage passed a change after the threshold swaps"; exit 1; fi
	@grep "^Error: " $(ECO_FAILS_DIR)/eco_threshold_not_last.log
	@grep -q "eco_threshold_not_last.changes line 3: no change may follow recover_threshold" $(ECO_FAILS_DIR)/eco_threshold_not_last.log
	@test ! -e $(ECO_FAILS_DIR)/12_eco.odb
	@echo "the stage stopped on all three and left no database, as it should"

# Partition views: abstract and one timing model per corner, each in a session of its own
PIPE_VIEWS = $(BUILD)/pipe/views/voq_pipe.lef $(foreach corner,SS TT FF,$(BUILD)/pipe/views/voq_pipe_$(corner).lib)

$(BUILD)/pipe/views/voq_pipe_%.lib: $(BUILD)/pipe/$(FINAL).odb flow/views.tcl flow/pin_wires.tcl flow/pipe/voq_pipe_views.sdc $(LAYOUT_HOOKS)
	@mkdir -p $(@D)
	@echo "timing view of voq_pipe at $*"
	@LEVEL=pipe TOP=voq_pipe SDC=flow/pipe/voq_pipe_views.sdc BUILD_DIR=$(BUILD)/pipe CORNER=$* TREE_BUILT=1 \
	  IN=$(BUILD)/pipe/$(FINAL).odb OUT=$@ $(if $(filter SS,$*),LEF=$(BUILD)/pipe/views/voq_pipe.lef) \
	  LIBS="$(LIBS_$*)" LEFS="$(LEFS)" DONT_USE="$(DONT_USE)" KIT=$(KIT) \
	  $(call run_layout,flow/views.tcl,$(BUILD)/pipe/views/voq_pipe_$*.log)

$(BUILD)/pipe/views/voq_pipe.lef: $(BUILD)/pipe/views/voq_pipe_SS.lib

.PHONY: pipe-views
pipe-views: $(PIPE_VIEWS)

# Final layout: the DEF of the last stage, and a GDS with every cell's own layout
KLAYOUT ?= klayout
CELL_GDS = $(foreach vt,$(VTS),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
pipe_GDS = $(CELL_GDS)
top_GDS = $(CELL_GDS) $(BUILD)/pipe/final.gds
EMPTY_CELLS = fakeregfile_.*

.PRECIOUS: $(BUILD)/%/final.def
$(BUILD)/%/final.def: $(BUILD)/%/$(FINAL).odb
	@cp $(BUILD)/$*/$(FINAL).def $@

$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/gds_merge.py
	@echo "GDS of $*"
	@$(KLAYOUT) -zz -r flow/gds_merge.py -rd tech=$(KIT)/KLayout/asap7.lyt -rd def_file=$< -rd out=$@ \
	  -rd lefs="$(abspath $(filter %.lef,$($*_LEFS)))" -rd gds="$($*_GDS)" -rd allow_empty='$(EMPTY_CELLS)' \
	  > $(BUILD)/$*/gds.log 2>&1 || { tail -5 $(BUILD)/$*/gds.log; exit 1; }
	@tail -1 $(BUILD)/$*/gds.log

$(BUILD)/top/final.gds: $(BUILD)/pipe/final.gds

# Picture of the routed layout without signal routing and supply straps
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
top_PICTURE_OPTIONS = --partition-def $(BUILD)/pipe/final.def
$(BUILD)/top/layout.png: $(BUILD)/pipe/final.def

$(BUILD)/%/layout.png: $(BUILD)/%/final.def $(BUILD)/%/1_synth.v $(RTL_FILES) flow/picture.py
	@echo "picture of $($*_TOP)"
	@$(PICTURE_PYTHON) flow/picture.py block --def $< --lefs $($*_LEFS) $($*_PICTURE_OPTIONS) \
	  --synthesized $(BUILD)/$*/1_synth.v --rtl $($*_RTL) --width 1000 --out $@

# Supply drop of both rails over the straps, from the last sign-off IR run
SIGNOFF_RESULTS ?= build/signoff

# Virus activity tables of the report, from the last sign-off run of each
# level beside an earlier run's (VIRUS_BEFORE, such as the results of the
# release before); VIRUS_RUN and VIRUS_BEFORE_RUN name the two runs
VIRUS_RUN ?= latest
VIRUS_BEFORE ?= $(SIGNOFF_RESULTS)
VIRUS_BEFORE_RUN ?= $(VIRUS_RUN)
VIRUS_FAILS = $(BUILD)/virus_activity_fails

.PHONY: virus-activity virus-activity-fails
virus-activity:
	@scripts/virus_activity signoff/voq_pipe.toml $(SIGNOFF_RESULTS)/voq_pipe --run $(VIRUS_RUN) \
	  --before $(VIRUS_BEFORE)/voq_pipe --before-run $(VIRUS_BEFORE_RUN) --rst doc/virus_activity_pipe.inc
	@scripts/virus_activity signoff/voq_engine.toml $(SIGNOFF_RESULTS)/voq_engine --run $(VIRUS_RUN) \
	  --before $(VIRUS_BEFORE)/voq_engine --before-run $(VIRUS_BEFORE_RUN) --rst doc/virus_activity_top.inc

# Six broken copies of the partition's results: each must stop the report
virus-activity-fails:
	@mkdir -p $(VIRUS_FAILS)
	@for mode in garbled stray empty memory port reads; do \
	  tclsh tests/cases/virus_activity_bad_results.tcl $$mode $(SIGNOFF_RESULTS)/voq_pipe $(VIRUS_FAILS)/$$mode || exit 1; \
	  if scripts/virus_activity signoff/voq_pipe.toml $(VIRUS_FAILS)/$$mode > $(VIRUS_FAILS)/$$mode.log 2>&1; then \
	    tail -3 $(VIRUS_FAILS)/$$mode.log; echo "the activity report passed broken results ($$mode)"; exit 1; \
	  fi; \
	  grep "^FAIL" $(VIRUS_FAILS)/$$mode.log; \
	done
	@echo "the activity report failed on all six broken results, as it should"

# ir_picture_rule LEVEL
define ir_picture_rule
$(BUILD)/$(1)/ir_drop.png: $(SIGNOFF_RESULTS)/$($(1)_TOP)/layout/final.def flow/picture.py \
  $(foreach rail,VDD VSS,$(SIGNOFF_RESULTS)/$($(1)_TOP)/ir/$(rail).voltage.csv $(SIGNOFF_RESULTS)/$($(1)_TOP)/ir/$(rail).log)
	@mkdir -p $$(@D)
	@echo "supply drop picture of $($(1)_TOP)"
	@$$(PICTURE_PYTHON) flow/picture.py supply --def $$< --lefs $$($(1)_LEFS) \
	  --voltages $(SIGNOFF_RESULTS)/$($(1)_TOP)/ir --width 1600 --out $$@
endef
$(foreach level,pipe top,$(eval $(call ir_picture_rule,$(level))))

# Longest nets and worst setup paths over the layout picture, timed on the
# finished layout. PATHS_RUN names the run or release in the title.
LONGEST_NETS ?= 20
WORST_PATHS ?= 10
PATHS_RUN ?= commit $(shell git rev-parse --short HEAD)

# paths_picture_rule LEVEL
define paths_picture_rule
$(BUILD)/$(1)/net_paths.tsv: $(BUILD)/$(1)/$(FINAL).odb $($(1)_LAYOUT_SDC) flow/net_paths.tcl $(filter $(BUILD)/%,$($(1)_LEFS) $($(1)_LIBS))
	@echo "longest nets and worst setup paths of $($(1)_TOP)"
	@DB=$(BUILD)/$(1)/$(FINAL).odb SPEF=$(BUILD)/$(1)/$(FINAL).spef SDC=$($(1)_LAYOUT_SDC) OUT=$$@ \
	  LEFS="$($(1)_LEFS)" LIBS="$($(1)_LIBS)" NET_COUNT=$(LONGEST_NETS) PATH_COUNT=$(WORST_PATHS) \
	  $$(layout_session) -log $(BUILD)/$(1)/net_paths.log flow/net_paths.tcl | grep --line-buffered -E "^(net_paths|FAIL|Error|\[ERROR)"

$(BUILD)/$(1)/paths.png: $(BUILD)/$(1)/net_paths.tsv $(BUILD)/$(1)/final.def $(BUILD)/$(1)/1_synth.v $(RTL_FILES) flow/picture.py
	@echo "paths picture of $($(1)_TOP)"
	@$$(PICTURE_PYTHON) flow/picture.py paths --def $(BUILD)/$(1)/final.def --lefs $$($(1)_LEFS) $$($(1)_PICTURE_OPTIONS) \
	  --synthesized $(BUILD)/$(1)/1_synth.v --rtl $$($(1)_RTL) --paths $$< --layout $(BUILD)/$(1)/$(FINAL).odb \
	  --run "$$(PATHS_RUN)" --width 1600 --out $$@
endef
$(foreach level,pipe top,$(eval $(call paths_picture_rule,$(level))))
$(BUILD)/top/paths.png: $(BUILD)/pipe/final.def

.PHONY: pipe-gds top-gds pipe-picture top-picture pipe-ir-picture top-ir-picture pipe-paths-picture top-paths-picture
pipe-gds: $(BUILD)/pipe/final.gds
top-gds: $(BUILD)/top/final.gds
pipe-picture: $(BUILD)/pipe/layout.png
top-picture: $(BUILD)/top/layout.png
pipe-ir-picture: $(BUILD)/pipe/ir_drop.png
top-ir-picture: $(BUILD)/top/ir_drop.png
pipe-paths-picture: $(BUILD)/pipe/paths.png
top-paths-picture: $(BUILD)/top/paths.png

# Equivalence of the placed netlist with the RTL
.PHONY: pipe-equivalence
pipe-equivalence: $(BUILD)/pipe/7_detail_place.odb
	@$(call run_equivalence,voq_pipe,$(BUILD)/pipe/7_detail_place.v,$(BUILD)/pipe/stages,$(BUILD)/pipe/equivalence,$(pipe_RTL))

# Equivalence of the routed netlist, hold buffers and repairs included
.PHONY: pipe-equivalence-final
pipe-equivalence-final: $(BUILD)/pipe/$(FINAL).odb
	@$(call run_equivalence,voq_pipe,$(BUILD)/pipe/$(FINAL).v,$(BUILD)/pipe/stages,$(BUILD)/pipe/equivalence_final,$(pipe_RTL))

# Floorplan and scan check, and its failure on a turned memory. The chains
# are ordered again behind the clock tree, so the check takes the finished
# layout, and CI, which stops at placement, the placed one.
CHECK_STAGE ?= $(FINAL)
.PHONY: pipe-check-floorplan check-floorplan-fails
pipe-check-floorplan: $(BUILD)/pipe/$(CHECK_STAGE).odb
	scripts/check_floorplan pipe $(BUILD)/pipe/2_floorplan.def $(BUILD)/pipe/$(CHECK_STAGE).def

check-floorplan-fails: $(BUILD)/pipe/7_detail_place.odb
	@mkdir -p $(BUILD)/pipe/check_fails
	@rm -f $(BUILD)/pipe/check_fails/turned_macro.def
	@DEF=$(BUILD)/pipe/7_detail_place.def OUT=$(BUILD)/pipe/check_fails/turned_macro.def \
	  $(OPENROAD) -no_splash -exit tests/cases/floorplan_turned_macro.tcl > $(BUILD)/pipe/check_fails/turned_macro.log 2>&1
	@test -s $(BUILD)/pipe/check_fails/turned_macro.def
	@if scripts/check_floorplan pipe $(BUILD)/pipe/2_floorplan.def $(BUILD)/pipe/check_fails/turned_macro.def \
	    > $(BUILD)/pipe/check_fails/check.log; then \
	  cat $(BUILD)/pipe/check_fails/check.log; echo "the check passed a turned memory and a stray pin"; exit 1; \
	fi
	@cat $(BUILD)/pipe/check_fails/check.log
	@grep -q "is turned R90" $(BUILD)/pipe/check_fails/check.log
	@grep -q "enq_valid is on the top edge" $(BUILD)/pipe/check_fails/check.log
	@echo "the check failed on the turned memory and the stray pin, as it should"

.PHONY: top-check-floorplan
top-check-floorplan: $(BUILD)/top/$(CHECK_STAGE).odb
	LEFS="$(top_LEFS)" scripts/check_floorplan top $(BUILD)/top/2_floorplan.def $(BUILD)/top/$(CHECK_STAGE).def

# Flat timing across both levels in both modes, with insertion and skew
FLAT_VIEWS = TOP_NETLIST=$(BUILD)/top/$(FINAL).v TOP_SPEF=$(BUILD)/top/$(FINAL).spef \
  PIPE_NETLIST=$(BUILD)/pipe/$(FINAL).v PIPE_SPEF=$(BUILD)/pipe/$(FINAL).spef
FLAT_DIR ?= $(BUILD)/top

.PHONY: flat-timing flat-timing-fails flat-timing-fails-parasitics
flat-timing: $(BUILD)/top/$(FINAL).odb $(BUILD)/pipe/$(FINAL).odb
	@LEFS="$(LEFS)" LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" LAYOUT_SESSION="$(layout_session)" $(FLAT_VIEWS) \
	  scripts/flat_timing $(FLAT_DIR)/flat_timing

# The same on a top netlist whose last partition gets its core clock late
flat-timing-fails: $(BUILD)/top/$(FINAL).odb $(BUILD)/pipe/$(FINAL).odb $(BUILD)/pipe/views/voq_pipe_SS.lib
	@mkdir -p $(FLAT_DIR)/flat_timing_fails
	@rm -f $(FLAT_DIR)/flat_timing_fails/late_clock.v
	@LEFS="$(top_LEFS)" LIBS="$(top_LIBS)" TOP_NETLIST=$(BUILD)/top/$(FINAL).v OUT=$(FLAT_DIR)/flat_timing_fails/late_clock.v \
	  $(layout_session) tests/cases/flat_timing_late_clock.tcl > $(FLAT_DIR)/flat_timing_fails/late_clock.log 2>&1
	@test -s $(FLAT_DIR)/flat_timing_fails/late_clock.v
	@if LEFS="$(LEFS)" LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" LAYOUT_SESSION="$(layout_session)" $(FLAT_VIEWS) \
	    TOP_NETLIST=$(FLAT_DIR)/flat_timing_fails/late_clock.v scripts/flat_timing $(FLAT_DIR)/flat_timing_fails \
	    | tee $(FLAT_DIR)/flat_timing_fails/check.log; then \
	  echo "the check passed a late clock branch"; exit 1; \
	fi
	@grep -q "fail: core_clk insertion" $(FLAT_DIR)/flat_timing_fails/check.log
	@grep -q "fail: core_clk skew" $(FLAT_DIR)/flat_timing_fails/check.log
	@echo "the check failed on the late clock branch, as it should"

# The same with one loaded net of the top left out of its parasitics
FLAT_DROPPED_NET = u_core_reset/_02_
flat-timing-fails-parasitics: $(BUILD)/top/$(FINAL).odb $(BUILD)/pipe/$(FINAL).odb
	@mkdir -p $(FLAT_DIR)/flat_timing_fails_parasitics
	@rm -f $(FLAT_DIR)/flat_timing_fails_parasitics/dropped_net.spef
	@tclsh tests/cases/spef_drop_net.tcl $(BUILD)/top/$(FINAL).spef $(FLAT_DIR)/flat_timing_fails_parasitics/dropped_net.spef \
	  '$(FLAT_DROPPED_NET)'
	@if LEFS="$(LEFS)" LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" LAYOUT_SESSION="$(layout_session)" $(FLAT_VIEWS) \
	    TOP_SPEF=$(FLAT_DIR)/flat_timing_fails_parasitics/dropped_net.spef scripts/flat_timing $(FLAT_DIR)/flat_timing_fails_parasitics \
	    | tee $(FLAT_DIR)/flat_timing_fails_parasitics/check.log; then \
	  echo "the check passed a net without parasitics"; exit 1; \
	fi
	@grep -qF "fail: no parasitics on loaded net $(FLAT_DROPPED_NET)," $(FLAT_DIR)/flat_timing_fails_parasitics/check.log
	@echo "the check failed on $(FLAT_DROPPED_NET) without parasitics, as it should"

# SLVT share of each level and of the block, and its failure on a partition swapped to SLVT
.PHONY: slvt-share slvt-share-fails
slvt-share: $(BUILD)/pipe/final.def $(BUILD)/top/final.def
	@LEFS="$(top_LEFS)" LAYOUT_SESSION="$(layout_session)" scripts/slvt_share $(BUILD)/pipe/final.def $(BUILD)/top/final.def

slvt-share-fails: $(BUILD)/pipe/final.def $(BUILD)/top/final.def
	@mkdir -p $(BUILD)/pipe/slvt_fails
	@rm -f $(BUILD)/pipe/slvt_fails/swapped.def
	@LEFS="$(LEFS)" DEF=$(BUILD)/pipe/final.def OUT=$(BUILD)/pipe/slvt_fails/swapped.def \
	  $(layout_session) tests/cases/slvt_swapped.tcl > $(BUILD)/pipe/slvt_fails/swapped.log 2>&1
	@test -s $(BUILD)/pipe/slvt_fails/swapped.def
	@if LEFS="$(top_LEFS)" LAYOUT_SESSION="$(layout_session)" scripts/slvt_share $(BUILD)/pipe/slvt_fails/swapped.def \
	    $(BUILD)/top/final.def | tee $(BUILD)/pipe/slvt_fails/check.log; then \
	  echo "the check passed a partition swapped to SLVT"; exit 1; \
	fi
	@grep -q "FAIL voq_pipe: SLVT share" $(BUILD)/pipe/slvt_fails/check.log
	@echo "the check failed on the swapped partition, as it should"

# Spare cells of each level: groups, free cells and the distance to them
.PHONY: spare-cells spare-cells-fails
spare_cells_run = LEFS="$($(1)_LEFS)" LAYOUT_SESSION="$(layout_session)" scripts/spare_cells $(1) $(2) $(3) $(4)

spare_cells_level = $(call spare_cells_run,$(1),$(BUILD)/$(1)/final.def,$(BUILD)/$(1)/reports/spare_groups.txt, \
  $(BUILD)/$(1)/reports/spare_cells.txt)

spare-cells: $(BUILD)/pipe/final.def $(BUILD)/top/final.def
	@status=0; \
	$(call spare_cells_level,pipe) || status=1; \
	$(call spare_cells_level,top) || status=1; \
	exit $$status

# The report on broken copies of the partition must fail: a group removed,
# every group removed, a spare input without a net, a spare resized, a
# missing layout, and a group list with a line cut short or left out. A spare
# gate that a change took must pass as used.
SPARE_FAILS = $(BUILD)/pipe/spare_fails
SPARE_GROUPS = $(BUILD)/pipe/reports/spare_groups.txt

# spare_case CASE,SCRIPT,SETTINGS: a broken copy of the partition
spare_case = LEFS="$(pipe_LEFS)" DEF=$(BUILD)/pipe/final.def OUT=$(SPARE_FAILS)/$(1).def $(3) \
  $(layout_session) tests/cases/spare_$(2).tcl > $(SPARE_FAILS)/$(1)_made.log 2>&1 && test -s $(SPARE_FAILS)/$(1).def

# spare_fails_check CASE,WHAT,FAILURE,DEF,GROUPS: the report on the case's
# copy, or on DEF and GROUPS where given, must fail and print FAILURE
define spare_fails_check
	@echo "spare cells of voq_pipe with $(2)"
	@if $(call spare_cells_run,pipe,$(or $(4),$(SPARE_FAILS)/$(1).def),$(or $(5),$(SPARE_GROUPS)),$(SPARE_FAILS)/$(1)_report.txt) \
	    > $(SPARE_FAILS)/$(1).log; then \
	  cat $(SPARE_FAILS)/$(1).log; echo "the report passed $(2)"; exit 1; \
	fi
	@grep -m 1 "^FAIL $(3)" $(SPARE_FAILS)/$(1).log || { \
	  grep "^FAIL" $(SPARE_FAILS)/$(1).log; echo "the report failed $(2) but not with FAIL $(3)"; exit 1; }
endef

spare-cells-fails: $(BUILD)/pipe/final.def
	@mkdir -p $(SPARE_FAILS)
	@rm -f $(SPARE_FAILS)/*.def $(SPARE_FAILS)/*.txt
	@$(call spare_case,removed_group,removed_group,GROUP=spare_04)
	$(call spare_fails_check,removed_group,group spare_04 removed,BUFx4_ASAP7_75t_R largest distance [0-9.]* um is over 30 um)
	@$(call spare_case,removed_all,removed_group,GROUP=spare_*)
	$(call spare_fails_check,removed_all,every group removed,no spare cell in)
	@$(call spare_case,open_input,open_input,CELL=spare_02_nand2x1_0 PIN=A)
	$(call spare_fails_check,open_input,an open spare input,spare_02_nand2x1_0 input A has no net)
	@$(call spare_case,resized,resized,CELL=spare_03_invx2_0 MASTER=INVx3_ASAP7_75t_R)
	$(call spare_fails_check,resized,a resized spare,group spare_03 lacks INVx2_ASAP7_75t_R: spare_03_invx2_0 is INVx3_ASAP7_75t_R)
	$(call spare_fails_check,missing,a missing layout,$(SPARE_FAILS)/missing.def can't be read)
	@tclsh tests/cases/spare_bad_groups.tcl cut $(SPARE_GROUPS) $(SPARE_FAILS)/cut_groups.txt 4
	$(call spare_fails_check,cut_groups,a group list cut short,$(SPARE_FAILS)/cut_groups.txt line 4 can't be parsed,$(BUILD)/pipe/final.def,$(SPARE_FAILS)/cut_groups.txt)
	@tclsh tests/cases/spare_bad_groups.tcl drop $(SPARE_GROUPS) $(SPARE_FAILS)/dropped_groups.txt 4
	$(call spare_fails_check,dropped_groups,a group left out of the list,spare_02_[a-z0-9_]* belongs to no group,$(BUILD)/pipe/final.def,$(SPARE_FAILS)/dropped_groups.txt)
	@$(call spare_case,used,used,CELL=spare_00_nand2x1_0 NET=cfg_wen)
	@echo "spare cells of voq_pipe with a spare gate taken by a change"
	@$(call spare_cells_run,pipe,$(SPARE_FAILS)/used.def,$(SPARE_GROUPS),$(SPARE_FAILS)/used_report.txt) > $(SPARE_FAILS)/used.log \
	  || { cat $(SPARE_FAILS)/used.log; echo "the report failed a spare that a change took"; exit 1; }
	@grep -E "^  spare_00_nand2x1_0 .* used$$" $(SPARE_FAILS)/used_report.txt
	@echo "the report failed on each broken partition and counted the taken spare used, as it should"

# Continuous integration
.PHONY: ci-pipe-place ci-equivalence ci-floorplan-check
ci-pipe-place: $(BUILD)/pipe/7_detail_place.odb
ci-equivalence: pipe-equivalence
ci-floorplan-check: $(BUILD)/pipe/7_detail_place.odb check-floorplan-fails
	scripts/check_floorplan pipe $(BUILD)/pipe/2_floorplan.def $(BUILD)/pipe/7_detail_place.def

# Bump sources: the committed file follows the grid and says so when it changes
.PHONY: top-bumps
top-bumps: $(BUILD)/top/3_power.odb flow/bump_sources.tcl
	@echo "bump sources of voq_engine"
	@LEFS="$(top_LEFS)" IN=$(BUILD)/top/3_power.odb OUT=$(BUILD)/top/bumps.toml \
	  $(call run_layout,flow/bump_sources.tcl,$(BUILD)/top/bumps.log)
	@grep -E "source points" $(BUILD)/top/bumps.log
	@if ! cmp -s $(BUILD)/top/bumps.toml flow/top/bumps.toml; then \
	  cp $(BUILD)/top/bumps.toml flow/top/bumps.toml; echo "flow/top/bumps.toml changed"; fi

# Static IR drop at the stated activity, memories at the specification's figures.
# PARTITION_MW sets each partition's power at the top, such as the virus run's
# figure from the partition's sign-off; the flow's own estimate is the default.
# IR_SCALE multiplies every instance's power, 1.25 for the IR limit's case.
# The partition's run repeats only when its layout or scripts change, so
# remove its ir_power.txt before you run it at another scale.
IR_STAGE ?= $(FINAL)
IR_SCALE ?= 1
pipe_IR_LIBS = $(LIBS_TT)
top_IR_LIBS = $(LIBS_TT) $(BUILD)/pipe/views/voq_pipe_TT.lib

.PHONY: pipe-ir top-ir
pipe-ir: $(BUILD)/pipe/reports/ir_power.txt

$(BUILD)/pipe/reports/ir_power.txt: $(BUILD)/pipe/$(IR_STAGE).odb flow/ir.tcl flow/pipe/settings.tcl $(LAYOUT_HOOKS)
	@echo "IR drop of voq_pipe"
	@mkdir -p $(@D)
	@LEVEL=pipe TOP=voq_pipe SDC=$(pipe_LAYOUT_SDC) BUILD_DIR=$(BUILD)/pipe IN=$< TREE_BUILT=1 IR_SCALE=$(IR_SCALE) \
	  LIBS="$(pipe_IR_LIBS)" LEFS="$(pipe_LEFS)" DONT_USE="$(DONT_USE)" KIT=$(KIT) \
	  $(call run_layout,flow/ir.tcl,$(BUILD)/pipe/ir.log)
	@grep -E "^power at" $(BUILD)/pipe/ir.log; cat $(BUILD)/pipe/reports/ir_hot_spots.txt

top-ir: top-bumps $(BUILD)/pipe/reports/ir_power.txt $(BUILD)/top/$(IR_STAGE).odb $(BUILD)/pipe/views/voq_pipe_TT.lib
	@echo "IR drop of voq_engine"
	@LEVEL=top TOP=voq_engine SDC=$(top_LAYOUT_SDC) BUILD_DIR=$(BUILD)/top IN=$(BUILD)/top/$(IR_STAGE).odb TREE_BUILT=1 \
	  SOURCES=$(BUILD)/top/bumps.toml PARTITION_POWER=$(BUILD)/pipe/reports/ir_power.txt PARTITION_MW=$(PARTITION_MW) IR_SCALE=$(IR_SCALE) \
	  LIBS="$(top_IR_LIBS)" LEFS="$(top_LEFS)" DONT_USE="$(DONT_USE)" KIT=$(KIT) \
	  $(call run_layout,flow/ir.tcl,$(BUILD)/top/ir.log)
	@grep -E "^power at" $(BUILD)/top/ir.log; cat $(BUILD)/top/reports/ir_hot_spots.txt

# Scan shift and reset simulations
include scripts/checks.mk
include scripts/pool_sizes.mk

# Synthesized cells by unit
include tools/unit_cells.mk

# Whole sign-off: both levels rebuilt to GDS, the sign-off command on the
# partition and then on the top, and the project's own checks. Every step runs,
# and the target fails at the end if any of them failed. SIGNOFF_FLAGS passes
# options such as --release to the sign-off command.
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
OWN_CHECKS = flat-timing scan-enable-timing slvt-share scan-shift reset-sim pipe-check-floorplan top-check-floorplan cell-kinds spare-cells

.PHONY: signoff signoff-layout
signoff-layout: pipe-gds pipe-views pipe-picture top-gds top-bumps top-picture

signoff: signoff-layout
	@failed=""; \
	$(SIGNOFF) run signoff/voq_pipe.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed voq_pipe"; \
	$(SIGNOFF) run signoff/voq_engine.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed voq_engine"; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every level and every own check ran without a failure"

# Hand-off to chip integration: each level's GDS, abstract, timing views,
# routed netlists, parasitics and constraints, the virus activity and the
# sign-off report, with a manifest of them all. HANDOFF_DOCS names documents
# that go along. The hand-off builds any layout that is
# missing or out of date first; to hand off the layouts as they stand, add
# the -o options that make -s handoff-keep prints.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)_work
HANDOFF_DOCS ?=
HANDOFF_INPUTS = $(foreach level,pipe top,$(BUILD)/$(level)/$(FINAL).odb $(BUILD)/$(level)/final.def \
  $(BUILD)/$(level)/final.gds) $(PIPE_VIEWS)
HANDOFF_STAGE = $(FINAL) stage (flow/$(if $(filter 12_eco,$(FINAL)),eco,finish).tcl)
HANDOFF_EXTRACTION = $(KIT)/rcx_patterns.rules

# handoff_record GENERATOR,FROM: the manifest's record of the target
handoff_record = mkdir -p $(dir $(HANDOFF_WORK)/sources/$(patsubst $(HANDOFF_DIR)/%,%,$@)) \
  && printf '%s\t%s\n' '$(1)' '$(2)' > $(HANDOFF_WORK)/sources/$(patsubst $(HANDOFF_DIR)/%,%,$@).source

# handoff_copy SOURCE,GENERATOR,FROM
define handoff_copy
@mkdir -p $(@D)
@cp $(1) $@
@$(call handoff_record,$(2),$(3))
endef

# handoff_level_rules LEVEL,CELL
define handoff_level_rules
$(HANDOFF_DIR)/$(2)/$(2).gds: $(BUILD)/$(1)/final.gds
	$$(call handoff_copy,$$<,make $(1)-gds (flow/gds_merge.py),$(BUILD)/$(1)/final.def of the $(FINAL) stage with the cell GDS files)

$(HANDOFF_DIR)/$(2)/$(2).v: $(BUILD)/$(1)/$(FINAL).odb
	$$(call handoff_copy,$(BUILD)/$(1)/$(FINAL).v,$(HANDOFF_STAGE),$(BUILD)/$(1)/$(FINAL).v with fill and taps)

$(HANDOFF_DIR)/$(2)/$(2)_logic.v: $(BUILD)/$(1)/$(FINAL).odb
	$$(call handoff_copy,$(BUILD)/$(1)/$(FINAL)_logic.v,$(HANDOFF_STAGE),$(BUILD)/$(1)/$(FINAL)_logic.v without fill and taps)

$(HANDOFF_DIR)/$(2)/$(2).spef: $(BUILD)/$(1)/$(FINAL).odb
	$$(call handoff_copy,$(BUILD)/$(1)/$(FINAL).spef,$(HANDOFF_STAGE),$(BUILD)/$(1)/$(FINAL).spef from rcx_patterns.rules)

# Write each mode's constraints on the final netlist, then read them back
# in a fresh session: they must stand alone, with no file sourced.
$(HANDOFF_DIR)/$(2)/$(2)_%.sdc: flow/$(1)/$(2)_%.sdc $(BUILD)/$(1)/$(FINAL).odb flow/handoff_sdc.tcl $$($(1)_VIEWS)
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@echo "hand-off constraints of $(2) in $$* mode"
	@LEFS="$$($(1)_LEFS)" LIBS="$$($(1)_LIBS)" TOP=$(2) NETLIST=$(BUILD)/$(1)/$(FINAL).v SPEF=$(BUILD)/$(1)/$(FINAL).spef \
	  SDC=$$< OUT=$$@ $$(call run_layout,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/$(2)_$$*_sdc.log)
	@if grep -nE '^\s*source\s|signoff/sdc\.tcl' $$@; then echo "$$@ sources another file"; rm $$@; exit 1; fi
	@LEFS="$$($(1)_LEFS)" LIBS="$$($(1)_LIBS)" TOP=$(2) NETLIST=$(BUILD)/$(1)/$(FINAL).v SPEF=$(BUILD)/$(1)/$(FINAL).spef \
	  SDC=$$@ $$(call run_layout,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/$(2)_$$*_sdc_read.log)
	@echo "$$@ stands alone"
	@$$(call handoff_record,make handoff (flow/handoff_sdc.tcl),$$< on $(BUILD)/$(1)/$(FINAL).v and .spef at SS)

# The sign-off run writes the virus activity and the report. Copy them each
# time, so that a file that the last run left out is never handed on.
$(HANDOFF_DIR)/$(2)/$(2)_activity.tcl: handoff-start
	@if [ ! -f $(SIGNOFF_RESULTS)/$(2)/activity/activity.tcl ]; then \
	  echo "no virus activity of $(2): $(SIGNOFF_RESULTS)/$(2)/activity/activity.tcl is missing until a sign-off run (make signoff)"; \
	  rm -f $$@; exit 1; fi
	$$(call handoff_copy,$(SIGNOFF_RESULTS)/$(2)/activity/activity.tcl,sign-off run (make signoff),$(SIGNOFF_RESULTS)/$(2)/activity/activity.tcl of the virus run)

$(HANDOFF_DIR)/$(2)/$(2)_signoff.json: handoff-start
	@if [ ! -f $(SIGNOFF_RESULTS)/$(2)/report.json ]; then \
	  echo "no sign-off report of $(2): $(SIGNOFF_RESULTS)/$(2)/report.json is missing until a sign-off run (make signoff)"; \
	  rm -f $$@; exit 1; fi
	$$(call handoff_copy,$(SIGNOFF_RESULTS)/$(2)/report.json,sign-off run (make signoff),$(SIGNOFF_RESULTS)/$(2)/report.json)
endef
$(foreach level,pipe top,$(eval $(call handoff_level_rules,$(level),$($(level)_TOP))))

# Partition views as the top takes them
$(HANDOFF_DIR)/voq_pipe/voq_pipe.lef: $(BUILD)/pipe/views/voq_pipe.lef
	$(call handoff_copy,$<,make pipe-views (flow/views.tcl and flow/pin_wires.tcl),$(BUILD)/pipe/$(FINAL).odb)

$(HANDOFF_DIR)/voq_pipe/voq_pipe_%.lib: $(BUILD)/pipe/views/voq_pipe_%.lib
	$(call handoff_copy,$<,make pipe-views (flow/views.tcl),$(BUILD)/pipe/$(FINAL).odb and .spef with flow/pipe/voq_pipe_views.sdc at $*)

# Block abstract: the pins on the die edges and the supply on the top layer's straps
$(HANDOFF_DIR)/voq_engine/voq_engine.lef: $(BUILD)/top/$(FINAL).odb flow/block_abstract.tcl flow/pin_wires.tcl $(LAYOUT_HOOKS) \
  $(BUILD)/pipe/views/voq_pipe.lef
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "abstract of voq_engine"
	@LEFS="$(top_LEFS)" IN=$< OUT=$@ $(call run_layout,flow/block_abstract.tcl,$(HANDOFF_WORK)/voq_engine_lef.log)
	@grep -E "^block abstract" $(HANDOFF_WORK)/voq_engine_lef.log
	@$(call handoff_record,make handoff (flow/block_abstract.tcl),$< with the M9 straps as supply pins)

# Block timing views, flat on both levels' netlists and parasitics, one
# corner in each session
$(HANDOFF_DIR)/voq_engine/voq_engine_%.lib: $(BUILD)/top/$(FINAL).odb $(BUILD)/pipe/$(FINAL).odb flow/block_views.tcl \
  flow/top/voq_engine_views.sdc flow/top/voq_engine.sdc
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "timing view of voq_engine at $*"
	@CORNER=$* LIBS="$(LIBS_$*)" LEFS="$(LEFS)" $(FLAT_VIEWS) SDC=flow/top/voq_engine_views.sdc OUT=$@ \
	  $(call run_layout,flow/block_views.tcl,$(HANDOFF_WORK)/voq_engine_$*_lib.log)
	@$(call handoff_record,make handoff (flow/block_views.tcl),the $(FINAL).v and .spef of both levels flat with flow/top/voq_engine_views.sdc at $*)

# Block view check: each port's worst setup and hold slack through the views
# in a wrapper against the flat layout, at SS and FF. The bound is 5 ps
# either way. A view has one arc per pin pair, a table over slew and load
# that takes the worst of the real paths between the two pins at each table
# point. Once the flat run leaves out the clock reconvergence credit that a
# view can't give, the two differ only where the port's slew or load falls
# between table points, by 2 ps at most on the layouts checked so far, while
# a view of another layout was off by tens of ps.
HANDOFF_VIEW_BOUND = 5
HANDOFF_CHECK = $(HANDOFF_DIR)/voq_engine/voq_engine_view_check.txt
HANDOFF_VIEWS = $(HANDOFF_DIR)/voq_engine/voq_engine.lef $(foreach corner,SS FF,$(HANDOFF_DIR)/voq_engine/voq_engine_$(corner).lib)
handoff_check_run = LAYOUT_SESSION="$(layout_session)" LEFS="$(LEFS)" TECH_LEF=$(TECH_LEF) LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" \
  $(FLAT_VIEWS) SDC=$(HANDOFF_DIR)/voq_engine/voq_engine_func.sdc BOUND=$(HANDOFF_VIEW_BOUND) scripts/handoff_check $(1) $(2)

$(HANDOFF_CHECK): $(HANDOFF_VIEWS) $(HANDOFF_DIR)/voq_engine/voq_engine_func.sdc $(BUILD)/top/$(FINAL).odb $(BUILD)/pipe/$(FINAL).odb \
  scripts/handoff_check scripts/handoff_check.tcl
	@mkdir -p $(HANDOFF_WORK)/view_check
	@$(call handoff_check_run,$(HANDOFF_WORK)/view_check,$(HANDOFF_VIEWS)) | tee $(HANDOFF_WORK)/view_check/check.txt
	@cp $(HANDOFF_WORK)/view_check/check.txt $@
	@$(call handoff_record,make handoff-check (scripts/handoff_check),the views against the flat $(FINAL) layout with voq_engine_func.sdc)

# Documents, and the tables that the activity report includes
define handoff_doc_rule
$(HANDOFF_DIR)/docs/$(notdir $(1)): $(1)
	$$(call handoff_copy,$$<,$(if $(filter %.inc,$(1)),make virus-activity (scripts/virus_activity),written by hand),$(1))
endef
$(foreach document,$(HANDOFF_DOCS),$(eval $(call handoff_doc_rule,$(document))))

# The sign-off files come last, so that a missing one stops the hand-off
# after every view is built and checked.
HANDOFF_FILES = $(foreach cell,voq_pipe voq_engine,$(addprefix $(HANDOFF_DIR)/$(cell)/$(cell), \
  .gds .lef _SS.lib _TT.lib _FF.lib .v _logic.v .spef _func.sdc _shift.sdc)) \
  $(HANDOFF_CHECK) $(foreach document,$(HANDOFF_DOCS),$(HANDOFF_DIR)/docs/$(notdir $(document))) \
  $(foreach cell,voq_pipe voq_engine,$(addprefix $(HANDOFF_DIR)/$(cell)/$(cell),_activity.tcl _signoff.json))

# Manifest: every file with its checksum and generator, and the commit. A
# file left from an earlier hand-off is removed first.
$(HANDOFF_DIR)/manifest.tsv: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	@for file in $$(cd $(HANDOFF_DIR) && find . -type f ! -name manifest.tsv | sed 's|^\./||'); do \
	  case " $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)) " in *" $$file "*) ;; \
	  *) echo "removed $$file, which this hand-off does not hold"; rm $(HANDOFF_DIR)/$$file;; esac; done
	@find $(HANDOFF_DIR) -mindepth 1 -type d -empty -delete
	@python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --sources $(HANDOFF_WORK)/sources \
	  --levels pipe=voq_pipe top=voq_engine --extraction $(notdir $(HANDOFF_EXTRACTION)) --build $(BUILD)

# Start without the last manifest and sign-off copies, so that a hand-off
# that stops early leaves no folder that looks complete
.PHONY: handoff handoff-start handoff-check handoff-check-fails handoff-keep
handoff-start:
	@rm -f $(HANDOFF_DIR)/manifest.tsv $(foreach cell,voq_pipe voq_engine,$(addprefix $(HANDOFF_DIR)/$(cell)/$(cell),_activity.tcl _signoff.json))

handoff: handoff-start $(HANDOFF_DIR)/manifest.tsv
	@echo "hand-off of both levels in $(HANDOFF_DIR)"

handoff-check: $(HANDOFF_CHECK)

handoff-keep:
	@echo $(addprefix -o ,$(HANDOFF_INPUTS))

# The check on views that don't stand for the flat layout, which must fail:
# views written from the layout that HANDOFF_STALE_TOP and HANDOFF_STALE_PIPE
# name without extension, such as an earlier routed layout, its top opened
# with HANDOFF_STALE_LEFS; or, where none is named, the hand-off's own views
# of the other corner, the fast one checked at SS and the slow one at FF.
HANDOFF_STALE_TOP ?=
HANDOFF_STALE_PIPE ?=
HANDOFF_STALE_LEFS ?= $(top_LEFS)
HANDOFF_STALE = $(HANDOFF_WORK)/stale
HANDOFF_STALE_VIEWS = $(if $(HANDOFF_STALE_TOP),$(HANDOFF_STALE)/voq_engine.lef $(foreach corner,SS FF,$(HANDOFF_STALE)/voq_engine_$(corner).lib), \
  $(HANDOFF_DIR)/voq_engine/voq_engine.lef $(HANDOFF_DIR)/voq_engine/voq_engine_FF.lib $(HANDOFF_DIR)/voq_engine/voq_engine_SS.lib)

handoff-check-fails: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/voq_engine/voq_engine_func.sdc $(BUILD)/top/$(FINAL).odb $(BUILD)/pipe/$(FINAL).odb
	@mkdir -p $(HANDOFF_STALE)
	@rm -f $(HANDOFF_STALE)/voq_engine* $(HANDOFF_STALE)/check.txt
ifneq ($(HANDOFF_STALE_TOP),)
	@for file in $(foreach extension,odb v spef,$(HANDOFF_STALE_TOP).$(extension) $(HANDOFF_STALE_PIPE).$(extension)); do \
	  if [ ! -f $$file ]; then echo "no stale layout: $$file is missing"; exit 1; fi; done
	@echo "views of voq_engine from $(HANDOFF_STALE_TOP)"
	@LEFS="$(HANDOFF_STALE_LEFS)" IN=$(HANDOFF_STALE_TOP).odb OUT=$(HANDOFF_STALE)/voq_engine.lef \
	  $(call run_layout,flow/block_abstract.tcl,$(HANDOFF_STALE)/voq_engine_lef.log)
	@$(foreach corner,SS FF,CORNER=$(corner) LIBS="$(LIBS_$(corner))" LEFS="$(LEFS)" SDC=flow/top/voq_engine_views.sdc \
	  OUT=$(HANDOFF_STALE)/voq_engine_$(corner).lib TOP_NETLIST=$(HANDOFF_STALE_TOP).v TOP_SPEF=$(HANDOFF_STALE_TOP).spef \
	  PIPE_NETLIST=$(HANDOFF_STALE_PIPE).v PIPE_SPEF=$(HANDOFF_STALE_PIPE).spef \
	  $(call run_layout,flow/block_views.tcl,$(HANDOFF_STALE)/voq_engine_$(corner).log) &&) true
else
	@echo "views of voq_engine at the other corner"
endif
	@if $(call handoff_check_run,$(HANDOFF_STALE)/check,$(HANDOFF_STALE_VIEWS)) | tee $(HANDOFF_STALE)/check.txt; then \
	  echo "the check passed views that don't stand for the flat layout"; exit 1; \
	fi
	@grep -q "^fail: .* differs by" $(HANDOFF_STALE)/check.txt
	@echo "the check failed on $(or $(HANDOFF_STALE_TOP),the views of the other corner), as it should"
