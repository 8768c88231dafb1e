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

# Placed cells by kind and hold buffers by cause, in OUT/LEVEL where OUT is given
CELL_KINDS_FAILS = $(call cell_kinds_out,pipe)/cell_kinds_fails
cell_kinds_out = $(if $(OUT),$(OUT)/$(1),$(BUILD)/$(1)/reports)
cell_kinds_env = STAGE=$(FINAL) LEFS="$($(1)_LEFS)" LIBS="$($(1)_LIBS)" FAST_LIBS="$($(1)_FAST_LIBS)" SDC=$($(1)_LAYOUT_SDC) \
  LAYOUT_SESSION="$(layout_session)"

.PHONY: cell-kinds pipe-cell-kinds top-cell-kinds cell-kinds-fails
cell-kinds: pipe-cell-kinds top-cell-kinds

pipe-cell-kinds: $(BUILD)/pipe/$(FINAL).odb
	@$(call cell_kinds_env,pipe) scripts/cell_kinds pipe $(BUILD)/pipe $(call cell_kinds_out,pipe)

top-cell-kinds: $(BUILD)/top/$(FINAL).odb $(BUILD)/pipe/views/voq_pipe.lef $(BUILD)/pipe/views/voq_pipe_SS.lib \
    $(BUILD)/pipe/views/voq_pipe_FF.lib
	@$(call cell_kinds_env,top) scripts/cell_kinds top $(BUILD)/top $(call cell_kinds_out,top)

# A partition database with a stray cell, and a level without a database, must both fail
cell-kinds-fails: $(BUILD)/pipe/$(FINAL).odb
	@mkdir -p $(CELL_KINDS_FAILS)/stray $(CELL_KINDS_FAILS)/missing
	@rm -f $(CELL_KINDS_FAILS)/stray/$(FINAL).odb
	@LEFS="$(pipe_LEFS)" IN=$(BUILD)/pipe/$(FINAL).odb OUT=$(CELL_KINDS_FAILS)/stray/$(FINAL).odb \
	  $(layout_session) tests/cases/cell_kinds_stray_cell.tcl > $(CELL_KINDS_FAILS)/stray.log 2>&1
	@test -s $(CELL_KINDS_FAILS)/stray/$(FINAL).odb
	@ln -sf $(abspath $(BUILD)/pipe/$(FINAL).spef $(BUILD)/pipe/1_synth.v) $(CELL_KINDS_FAILS)/stray
	@for case in stray missing; do \
	  if $(call cell_kinds_env,pipe) scripts/cell_kinds pipe $(CELL_KINDS_FAILS)/$$case $(CELL_KINDS_FAILS)/$$case \
	      > $(CELL_KINDS_FAILS)/$$case/check.log 2>&1; then \
	    cat $(CELL_KINDS_FAILS)/$$case/check.log; echo "the cell count passed a database with a $$case cell or file"; exit 1; \
	  fi; \
	  grep -E "^(unclassified|FAIL)" $(CELL_KINDS_FAILS)/$$case/check.log; \
	done
	@grep -q "^unclassified: spare_gate (NAND2xp5_ASAP7_75t_R) meets no rule" $(CELL_KINDS_FAILS)/stray/check.log
	@grep -q "^FAIL .*/missing/$(FINAL).odb is missing" $(CELL_KINDS_FAILS)/missing/check.log
	@echo "the cell count failed on the stray cell and the missing database, as it should"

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
