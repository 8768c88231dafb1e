# Tool invocations

SYNTH_TOOL  ?= gatesyn
LAYOUT_TOOL ?= laypnr
EQUIV_TOOL  ?= eqcheck

# run_synthesis: env TOP, RTL, SDC, LIBS, TECH_LEF, CELL_LEFS, DONT_USE, KEEP_MODULES, BLACKBOXES, OUT
run_synthesis = TMPDIR=/tmp $(SYNTH_TOOL) tools/synth.tcl

# run_layout SCRIPT LOG: one stage in a fresh session, the log's end shown on failure
LAYOUT_HOOKS = tools/layout_hooks.tcl
run_layout = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null \
  || { tail -20 $(2); exit 1; }

# layout_session: a fresh session for a script that reports as it goes
layout_session = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit

# run_equivalence TOP NETLIST STAGES WORK RTL: a layout netlist against the RTL
run_equivalence = SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) LIBS="$(LIBS_SS)" CLOCKS="core_clk fabric_clk" \
  THREADS=$(THREADS) tools/equivalence.sh $(1) $(2) $(3) $(4) $(5)
