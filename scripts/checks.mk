# Scan shift and reset simulation

include tools/simulate.mk

DFT_BUILD = $(BUILD)/dft
DFT_STAGE ?= $(FINAL)
CELL_MODELS ?= $(KIT)/verilog/stdcell
RESET_SEEDS ?= 1 2 3
DFT_ENV = $(SIMULATION_ENV) CELL_MODELS=$(CELL_MODELS)

.PHONY: scan-shift pipe-scan-shift top-scan-shift scan-shift-fails
.PHONY: reset-sim reset-sim-rtl reset-sim-netlist reset-sim-fails

# Shift through every chain of each level's routed netlist
scan-shift: pipe-scan-shift top-scan-shift

pipe-scan-shift: $(BUILD)/pipe/$(DFT_STAGE).odb
	@$(DFT_ENV) scripts/scan_shift $(DFT_BUILD)/pipe voq_pipe $(BUILD)/pipe/$(DFT_STAGE).v

top-scan-shift: $(BUILD)/top/$(DFT_STAGE).odb $(BUILD)/pipe/$(DFT_STAGE).odb
	@$(DFT_ENV) scripts/scan_shift $(DFT_BUILD)/top voq_engine $(BUILD)/top/$(DFT_STAGE).v $(BUILD)/pipe/$(DFT_STAGE).v

# Two broken copies of the partition netlist: reordered scan inputs must fail
# the trace, and a scan enable traded with a data pin must fail the shift
scan-shift-fails: $(BUILD)/pipe/$(DFT_STAGE).odb
	@mkdir -p $(DFT_BUILD)/fails
	@for mode in order enable; do \
	  tclsh tests/cases/scan_shift_swap.tcl $$mode $(BUILD)/pipe/$(DFT_STAGE).v $(DFT_BUILD)/fails/pipe_$$mode.v || exit 1; \
	  if $(DFT_ENV) scripts/scan_shift $(DFT_BUILD)/fails/pipe_$$mode voq_pipe $(DFT_BUILD)/fails/pipe_$$mode.v \
	      > $(DFT_BUILD)/fails/pipe_$$mode.log 2>&1; then \
	    cat $(DFT_BUILD)/fails/pipe_$$mode.log; echo "the scan shift passed a netlist with swapped connections ($$mode)"; exit 1; \
	  fi; \
	  grep -E "^(FAIL|MISMATCH)" $(DFT_BUILD)/fails/pipe_$$mode.log; \
	done
	@grep -q "^FAIL: scan chains of voq_pipe cannot be traced" $(DFT_BUILD)/fails/pipe_order.log
	@grep -q "^MISMATCH chain" $(DFT_BUILD)/fails/pipe_enable.log
	@echo "the scan shift failed on both broken netlists, as it should"

# Run the top from unknown state through both resets, RTL and routed netlist
reset-sim: reset-sim-rtl reset-sim-netlist

# RESET_REPLACEMENTS names RTL files that stand in for those of the same name
RESET_REPLACEMENTS ?=

reset-sim-rtl:
	@for seed in $(RESET_SEEDS); do \
	  SEED=$$seed $(DFT_ENV) scripts/reset_sim rtl $(DFT_BUILD)/reset_rtl_$$seed $(RESET_REPLACEMENTS) || exit 1; \
	done

reset-sim-netlist: $(BUILD)/top/$(DFT_STAGE).odb $(BUILD)/pipe/$(DFT_STAGE).odb
	@$(DFT_ENV) scripts/reset_sim netlist $(DFT_BUILD)/reset_netlist $(BUILD)/top/$(DFT_STAGE).v $(BUILD)/pipe/$(DFT_STAGE).v

# A result queue whose valid flag has no reset must fail
reset-sim-fails:
	@mkdir -p $(DFT_BUILD)/fails
	@tclsh tests/cases/reset_sim_no_reset.tcl rtl/voq_result_queue.sv $(DFT_BUILD)/fails/voq_result_queue.sv
	@if $(DFT_ENV) scripts/reset_sim rtl $(DFT_BUILD)/fails/reset_rtl $(DFT_BUILD)/fails/voq_result_queue.sv \
	    > $(DFT_BUILD)/fails/reset_rtl.log 2>&1; then \
	  cat $(DFT_BUILD)/fails/reset_rtl.log; echo "the reset simulation passed a valid flag without reset"; exit 1; \
	fi
	@grep -E "^(UNKNOWN|FAIL)" $(DFT_BUILD)/fails/reset_rtl.log
	@grep -q "^UNKNOWN adm_valid" $(DFT_BUILD)/fails/reset_rtl.log
	@echo "the reset simulation failed on the valid flag without reset, as it should"

# Placed cells by kind, added buffers by cause and power by kind, in OUT/LEVEL where OUT is given
CELL_KINDS_FAILS = $(call cell_kinds_out,pipe)/cell_kinds_fails
CELL_KINDS_STAGES = 2_floorplan 3_power 4_scan_swap 5_global_place 6_scan_stitch 7_detail_place 8_cts 9_global_route \
  10_detail_route 11_finish
cell_kinds_out = $(if $(OUT),$(OUT)/$(1),$(BUILD)/$(1)/reports)
cell_kinds_env = STAGE=$(FINAL) LEFS="$($(1)_LEFS)" LIBS="$($(1)_LIBS)" FAST_LIBS="$($(1)_FAST_LIBS)" SDC=$($(1)_LAYOUT_SDC) \
  ECO_CHANGES=$($(1)_ECO_CHANGES) POWER=$(SIGNOFF_RESULTS)/$($(1)_TOP)/power/instances.tsv LAYOUT_SESSION="$(layout_session)"

.PHONY: cell-kinds pipe-cell-kinds top-cell-kinds cell-kinds-fails
cell-kinds: pipe-cell-kinds top-cell-kinds

pipe-cell-kinds: $(BUILD)/pipe/$(FINAL).odb
	@$(call cell_kinds_env,pipe) scripts/cell_kinds pipe $(BUILD)/pipe $(call cell_kinds_out,pipe)

top-cell-kinds: $(BUILD)/top/$(FINAL).odb $(BUILD)/pipe/views/voq_pipe.lef $(BUILD)/pipe/views/voq_pipe_SS.lib \
    $(BUILD)/pipe/views/voq_pipe_FF.lib
	@$(call cell_kinds_env,top) scripts/cell_kinds top $(BUILD)/top $(call cell_kinds_out,top)

# Seven broken partition inputs must each fail: a database with a stray cell,
# no database, no clock tree stage, a repair buffer that no stage of the flow
# made, a cell that turns SLVT in the finishing stage, which sizes no cells,
# and a power table with a row for a cell that the database lacks or with a
# memory's power doubled
CELL_KINDS_CASES = stray missing stage unmade slvt ghost double
cell_kinds_links = ln -sf $(abspath $(BUILD)/pipe/$(FINAL).spef $(BUILD)/pipe/1_synth.v \
  $(foreach stage,$(filter-out $(2),$(CELL_KINDS_STAGES)),$(BUILD)/pipe/$(stage).odb) \
  $(foreach stage,$(CELL_KINDS_STAGES) $(FINAL),$(BUILD)/pipe/$(stage).log)) $(CELL_KINDS_FAILS)/$(1)
cell_kinds_power = $(CELL_KINDS_FAILS)/$(1)/voq_pipe/power/instances.tsv

cell-kinds-fails: $(BUILD)/pipe/$(FINAL).odb
	@for case in $(CELL_KINDS_CASES); do mkdir -p $(CELL_KINDS_FAILS)/$$case; done
	@rm -f $(CELL_KINDS_FAILS)/stray/$(FINAL).odb $(CELL_KINDS_FAILS)/unmade/$(FINAL).odb \
	  $(CELL_KINDS_FAILS)/slvt/$(FINAL).odb $(CELL_KINDS_FAILS)/slvt/11_finish.odb \
	  $(call cell_kinds_power,ghost) $(call cell_kinds_power,double)
	@LEFS="$(pipe_LEFS)" IN=$(BUILD)/pipe/$(FINAL).odb OUT=$(CELL_KINDS_FAILS)/stray/$(FINAL).odb \
	  $(layout_session) tests/cases/cell_kinds_stray_cell.tcl > $(CELL_KINDS_FAILS)/stray.log 2>&1
	@test -s $(CELL_KINDS_FAILS)/stray/$(FINAL).odb
	@LEFS="$(pipe_LEFS)" IN=$(BUILD)/pipe/$(FINAL).odb OUT=$(CELL_KINDS_FAILS)/unmade/$(FINAL).odb \
	  $(layout_session) tests/cases/cell_kinds_unmade_repair.tcl > $(CELL_KINDS_FAILS)/unmade.log 2>&1
	@test -s $(CELL_KINDS_FAILS)/unmade/$(FINAL).odb
	@LEFS="$(pipe_LEFS)" IN=$(BUILD)/pipe/11_finish.odb OUT=$(CELL_KINDS_FAILS)/slvt/11_finish.odb \
	  $(layout_session) tests/cases/cell_kinds_unmade_slvt.tcl > $(CELL_KINDS_FAILS)/slvt.log 2>&1
	@LEFS="$(pipe_LEFS)" IN=$(BUILD)/pipe/$(FINAL).odb OUT=$(CELL_KINDS_FAILS)/slvt/$(FINAL).odb \
	  INSTANCE=$$(sed -n 's/^swapped \([^ ]*\) from .*/\1/p' $(CELL_KINDS_FAILS)/slvt.log) \
	  $(layout_session) tests/cases/cell_kinds_unmade_slvt.tcl >> $(CELL_KINDS_FAILS)/slvt.log 2>&1
	@test -s $(CELL_KINDS_FAILS)/slvt/$(FINAL).odb
	@test -s $(CELL_KINDS_FAILS)/slvt/11_finish.odb
	@grep "^swapped" $(CELL_KINDS_FAILS)/slvt.log
	@for case in ghost double; do \
	  tclsh tests/cases/cell_kinds_bad_power.tcl $$case $(SIGNOFF_RESULTS)/voq_pipe/power/instances.tsv \
	    $(CELL_KINDS_FAILS)/$$case/voq_pipe/power/instances.tsv || exit 1; \
	  ln -sf $(abspath $(SIGNOFF_RESULTS)/voq_pipe/report.json) $(CELL_KINDS_FAILS)/$$case/voq_pipe; \
	  ln -sf $(abspath $(BUILD)/pipe/$(FINAL).odb) $(CELL_KINDS_FAILS)/$$case; \
	done
	@$(call cell_kinds_links,stray)
	@$(call cell_kinds_links,stage,8_cts)
	@$(call cell_kinds_links,unmade)
	@$(call cell_kinds_links,slvt,11_finish)
	@$(call cell_kinds_links,ghost)
	@$(call cell_kinds_links,double)
	@ln -sf $(abspath $(BUILD)/pipe/$(FINAL).odb) $(CELL_KINDS_FAILS)/stage
	@for case in $(CELL_KINDS_CASES); do \
	  power=$(SIGNOFF_RESULTS)/voq_pipe/power/instances.tsv; \
	  if [ -e $(CELL_KINDS_FAILS)/$$case/voq_pipe ]; then power=$(CELL_KINDS_FAILS)/$$case/voq_pipe/power/instances.tsv; fi; \
	  if $(call cell_kinds_env,pipe) POWER=$$power scripts/cell_kinds pipe $(CELL_KINDS_FAILS)/$$case $(CELL_KINDS_FAILS)/$$case \
	      > $(CELL_KINDS_FAILS)/$$case/check.log 2>&1; then \
	    cat $(CELL_KINDS_FAILS)/$$case/check.log; echo "the cell count passed a broken input ($$case)"; exit 1; \
	  fi; \
	  grep -E "^(unclassified|unknown repair|unknown threshold|FAIL)" $(CELL_KINDS_FAILS)/$$case/check.log; \
	done
	@grep -q "^unclassified: spare_gate (NAND2xp5_ASAP7_75t_R) meets no rule" $(CELL_KINDS_FAILS)/stray/check.log
	@grep -q "^FAIL .*/missing/$(FINAL).odb is missing" $(CELL_KINDS_FAILS)/missing/check.log
	@grep -q "^FAIL .*/stage/8_cts.odb is missing" $(CELL_KINDS_FAILS)/stage/check.log
	@grep -q "^unknown repair: rebuffer900000 (BUFx2_ASAP7_75t_R) first appears in $(FINAL), where no step repairs" \
	  $(CELL_KINDS_FAILS)/unmade/check.log
	@grep -q "^unknown threshold: _[0-9]*_ ([A-Za-z0-9]*_ASAP7_75t_SL) became SLVT in 11_finish, where no step sizes cells" \
	  $(CELL_KINDS_FAILS)/slvt/check.log
	@grep -q "^FAIL .*/ghost/voq_pipe/power/instances.tsv line [0-9]* names ghost_cell, which .* lacks" \
	  $(CELL_KINDS_FAILS)/ghost/check.log
	@grep -q "^FAIL the power by kind adds up to [0-9.]* mW, the sign-off run in .*/double/voq_pipe reports [0-9.]* mW" \
	  $(CELL_KINDS_FAILS)/double/check.log
	@echo "the cell count failed on all seven broken inputs, as it should"

# Scan enable timing of each level at each corner in shift mode, in OUT/LEVEL
# where OUT is given. The top takes the partition's timing view of each corner.
scan_enable_out = $(if $(OUT),$(OUT)/$(1),$(BUILD)/$(1)/reports)
scan_enable_env = STAGE=$(FINAL) SDC=$(or $(2),flow/$(1)/$($(1)_TOP)_shift.sdc) LEFS="$($(1)_LEFS)" \
  $(foreach corner,SS TT FF,LIBS_$(corner)="$(strip $(LIBS_$(corner)) $(if $(filter top,$(1)),$(BUILD)/pipe/views/voq_pipe_$(corner).lib))") \
  LAYOUT_SESSION="$(layout_session)"
SCAN_ENABLE_FAILS = $(call scan_enable_out,pipe)/scan_enable_fails

.PHONY: scan-enable-timing pipe-scan-enable-timing top-scan-enable-timing scan-enable-timing-fails
scan-enable-timing: pipe-scan-enable-timing top-scan-enable-timing

pipe-scan-enable-timing: $(BUILD)/pipe/$(FINAL).odb
	@$(call scan_enable_env,pipe) scripts/scan_enable pipe $(BUILD)/pipe $(call scan_enable_out,pipe)

top-scan-enable-timing: $(BUILD)/top/$(FINAL).odb $(top_VIEWS)
	@$(call scan_enable_env,top) scripts/scan_enable top $(BUILD)/top $(call scan_enable_out,top)

# The partition with its scan enable held at 0 has no path from it and must fail
scan-enable-timing-fails: $(BUILD)/pipe/$(FINAL).odb
	@mkdir -p $(SCAN_ENABLE_FAILS)
	@if $(call scan_enable_env,pipe,tests/cases/scan_enable_held.sdc) scripts/scan_enable pipe $(BUILD)/pipe \
	    $(SCAN_ENABLE_FAILS) > $(SCAN_ENABLE_FAILS)/check.log 2>&1; then \
	  cat $(SCAN_ENABLE_FAILS)/check.log; echo "the check passed a scan enable held at 0"; exit 1; \
	fi
	@grep -E "^(fail|FAIL)" $(SCAN_ENABLE_FAILS)/check.log
	@for corner in SS TT FF; do \
	  grep -q "^fail: no setup path from scan_en in voq_pipe at $$corner" $(SCAN_ENABLE_FAILS)/check.log || exit 1; \
	done
	@test ! -e $(SCAN_ENABLE_FAILS)/scan_enable.txt
	@echo "the check failed on the held scan enable at every corner, as it should"

# Hold margin

# The flow's hold slack of each level's finished layout against the sign-off's
# at the same endpoints, in OUT/LEVEL where OUT is given. The nets that the
# change list touched must be those of the layout that the sign-off timed.
HOLD_MARGIN_STAGE ?= 11_finish
HOLD_MARGIN_FAILS = $(call hold_margin_out,pipe)/hold_margin_fails
hold_margin_out = $(if $(OUT),$(OUT)/$(1),$(BUILD)/$(1)/reports)
hold_margin_env = TOP=$($(1)_TOP) SDC=$($(1)_LAYOUT_SDC) LEFS="$($(1)_LEFS)" LIBS="$($(1)_LIBS)" \
  FAST_LIBS="$($(1)_FAST_LIBS)" DONT_USE="$(DONT_USE)" KIT=$(KIT) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  ECO_NETS=$(BUILD)/$(1)/reports/eco_nets.txt LAYOUT_SESSION="$(layout_session)"

.PHONY: hold-margin pipe-hold-margin top-hold-margin hold-margin-fails
hold-margin: pipe-hold-margin top-hold-margin

pipe-hold-margin: $(BUILD)/pipe/$(HOLD_MARGIN_STAGE).odb
	@$(call hold_margin_env,pipe) scripts/hold_margin pipe $< $(SIGNOFF_RESULTS)/$(pipe_TOP) $(call hold_margin_out,pipe)

top-hold-margin: $(BUILD)/top/$(HOLD_MARGIN_STAGE).odb $(top_VIEWS)
	@$(call hold_margin_env,top) scripts/hold_margin top $< $(SIGNOFF_RESULTS)/$(top_TOP) $(call hold_margin_out,top)

# Three broken copies of the partition's sign-off results must each fail: a
# missing file, a slack row cut short, and endpoints renamed
hold-margin-fails: $(BUILD)/pipe/$(HOLD_MARGIN_STAGE).odb
	@mkdir -p $(HOLD_MARGIN_FAILS)
	@for mode in missing garbled renamed; do \
	  tclsh tests/cases/hold_margin_bad_results.tcl $$mode $(SIGNOFF_RESULTS)/$(pipe_TOP) $(HOLD_MARGIN_FAILS)/$$mode || exit 1; \
	  if $(call hold_margin_env,pipe) scripts/hold_margin pipe $< $(HOLD_MARGIN_FAILS)/$$mode $(HOLD_MARGIN_FAILS)/$$mode \
	      > $(HOLD_MARGIN_FAILS)/$$mode/check.log 2>&1; then \
	    cat $(HOLD_MARGIN_FAILS)/$$mode/check.log; echo "the hold margin passed broken results ($$mode)"; exit 1; \
	  fi; \
	  grep "^FAIL" $(HOLD_MARGIN_FAILS)/$$mode/check.log; \
	done
	@grep -q "^FAIL .*/missing/timing/shift/SS/sta.tsv is missing" $(HOLD_MARGIN_FAILS)/missing/check.log
	@grep -q "^FAIL .*/garbled/timing/func/FF/sta.tsv line [0-9]* is unparsed" $(HOLD_MARGIN_FAILS)/garbled/check.log
	@grep -q "^FAIL func FF: [0-9]* of [0-9]* sign-off endpoints matched" $(HOLD_MARGIN_FAILS)/renamed/check.log
	@for mode in missing garbled renamed; do test ! -e $(HOLD_MARGIN_FAILS)/$$mode/hold_margin.txt || exit 1; done
	@echo "the hold margin failed on all three broken results, as it should"

# The change stage on a list that takes the hold buffers off a path that
# needs them must stop below the hold margin, and leave no database
.PHONY: eco-hold-fails
eco-hold-fails: $(ECO_FAILS_LAYOUT)
	@mkdir -p $(ECO_FAILS_DIR)/reports
	@rm -f $(ECO_FAILS_DIR)/12_eco.* $(ECO_FAILS_DIR)/hold_below_margin.changes
	@$(eco_fails_env) OUT=$(ECO_FAILS_DIR)/hold_below_margin.changes \
	  $(layout_session) tests/cases/eco_hold_below_margin.tcl > $(ECO_FAILS_DIR)/hold_below_margin_list.log 2>&1
	@grep "^wrote" $(ECO_FAILS_DIR)/hold_below_margin_list.log
	@if $(call eco_fails_run,$(ECO_FAILS_DIR)/hold_below_margin.changes,eco_hold_below_margin); then \
	  echo "the stage passed a change that takes hold below the margin"; exit 1; fi
	@grep "^fault: " $(ECO_FAILS_DIR)/eco_hold_below_margin.log
	@grep -q "^fault: fast hold worst slack fell" $(ECO_FAILS_DIR)/eco_hold_below_margin.log
	@test ! -e $(ECO_FAILS_DIR)/12_eco.odb
	@echo "the stage stopped below the hold margin and left no database, as it should"
