# Simulator invocation for the scan and reset checks

SIM_TOOL ?= poppy
SIM_THREADS ?= 4

# Environment of a script that simulates: it runs
# $SIMULATE FILE_LIST TOP SEED LOG [netlist] [+PLUSARG...], which exits 0 only on a clean run
SIMULATION_ENV = SIMULATE=tools/simulate.sh SIM_TOOL=$(SIM_TOOL) SIM_THREADS=$(SIM_THREADS)
