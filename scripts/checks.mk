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

reset-sim-rtl:
	@for seed in $(RESET_SEEDS); do \
	  SEED=$$seed $(DFT_ENV) scripts/reset_sim rtl $(DFT_BUILD)/reset_rtl_$$seed || exit 1; \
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
CELL_KINDS_STAGES = 5_global_place 6_scan_stitch 7_detail_place 8_cts 9_global_route 10_detail_route 11_finish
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

# Six broken partition inputs must each fail: a database with a stray cell,
# no database, no clock tree stage, a repair buffer that no stage of the flow
# made, and a power table with a row for a cell that the database lacks or
# with a memory's power doubled
CELL_KINDS_CASES = stray missing stage unmade ghost double
cell_kinds_links = ln -sf $(abspath $(BUILD)/pipe/$(FINAL).spef $(BUILD)/pipe/1_synth.v \
  $(foreach stage,$(filter-out $(2),$(CELL_KINDS_STAGES)),$(BUILD)/pipe/$(stage).odb)) $(CELL_KINDS_FAILS)/$(1)
cell_kinds_power = $(CELL_KINDS_FAILS)/$(1)/voq_pipe/power/instances.tsv

cell-kinds-fails: $(BUILD)/pipe/$(FINAL).odb
	@for case in $(CELL_KINDS_CASES); do mkdir -p $(CELL_KINDS_FAILS)/$$case; done
	@rm -f $(CELL_KINDS_FAILS)/stray/$(FINAL).odb $(CELL_KINDS_FAILS)/unmade/$(FINAL).odb \
	  $(call cell_kinds_power,ghost) $(call cell_kinds_power,double)
	@LEFS="$(pipe_LEFS)" IN=$(BUILD)/pipe/$(FINAL).odb OUT=$(CELL_KINDS_FAILS)/stray/$(FINAL).odb \
	  $(layout_session) tests/cases/cell_kinds_stray_cell.tcl > $(CELL_KINDS_FAILS)/stray.log 2>&1
	@test -s $(CELL_KINDS_FAILS)/stray/$(FINAL).odb
	@LEFS="$(pipe_LEFS)" IN=$(BUILD)/pipe/$(FINAL).odb OUT=$(CELL_KINDS_FAILS)/unmade/$(FINAL).odb \
	  $(layout_session) tests/cases/cell_kinds_unmade_repair.tcl > $(CELL_KINDS_FAILS)/unmade.log 2>&1
	@test -s $(CELL_KINDS_FAILS)/unmade/$(FINAL).odb
	@for case in ghost double; do \
	  tclsh tests/cases/cell_kinds_bad_power.tcl $$case $(SIGNOFF_RESULTS)/voq_pipe/power/instances.tsv \
	    $(CELL_KINDS_FAILS)/$$case/voq_pipe/power/instances.tsv || exit 1; \
	  ln -sf $(abspath $(SIGNOFF_RESULTS)/voq_pipe/report.json) $(CELL_KINDS_FAILS)/$$case/voq_pipe; \
	  ln -sf $(abspath $(BUILD)/pipe/$(FINAL).odb) $(CELL_KINDS_FAILS)/$$case; \
	done
	@$(call cell_kinds_links,stray)
	@$(call cell_kinds_links,stage,8_cts)
	@$(call cell_kinds_links,unmade)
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
	  grep -E "^(unclassified|unknown repair|FAIL)" $(CELL_KINDS_FAILS)/$$case/check.log; \
	done
	@grep -q "^unclassified: spare_gate (NAND2xp5_ASAP7_75t_R) meets no rule" $(CELL_KINDS_FAILS)/stray/check.log
	@grep -q "^FAIL .*/missing/$(FINAL).odb is missing" $(CELL_KINDS_FAILS)/missing/check.log
	@grep -q "^FAIL .*/stage/8_cts.odb is missing" $(CELL_KINDS_FAILS)/stage/check.log
	@grep -q "^unknown repair: rebuffer900000 (BUFx2_ASAP7_75t_R) first appears in $(FINAL), where no step repairs" \
	  $(CELL_KINDS_FAILS)/unmade/check.log
	@grep -q "^FAIL .*/ghost/voq_pipe/power/instances.tsv line [0-9]* names ghost_cell, which .* lacks" \
	  $(CELL_KINDS_FAILS)/ghost/check.log
	@grep -q "^FAIL the power by kind adds up to [0-9.]* mW, the sign-off run in .*/double/voq_pipe reports [0-9.]* mW" \
	  $(CELL_KINDS_FAILS)/double/check.log
	@echo "the cell count failed on all six broken inputs, as it should"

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
