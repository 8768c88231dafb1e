# Scan shift and reset simulation

include tools/simulate.mk

DFT_BUILD = $(BUILD)/dft
DFT_STAGE ?= 11_finish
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
