#!/bin/bash
# Equivalence of a layout netlist against the RTL
#   tools/equivalence.sh TOP NETLIST STAGES WORK RTL...
# LIBS names the Liberty files, CLOCKS the clock ports, THREADS the threads,
# SYNTH_TOOL and EQUIV_TOOL the programs.

set -eu
top=$1
netlist=$2
stages=$3
work=$4
shift 4

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# Reference without the scan outputs, which the RTL ties low
echo "equivalence: reference of $top"
TMPDIR=/tmp ${SYNTH_TOOL:-gatesyn} ref --top "$top" $(printf -- '--lib %s ' $LIBS) \
  --remove-port scan_out -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# Netlist with the scan outputs made inner wires
perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/\bscan_out\s*,\s*//; s/^ *output (\[\d+:0\] )?scan_out;/ wire $1scan_out;/m' "$netlist" > "$work/in/net.v"

# The RTL leaves some values open (x in the reference, listed by its
# findings), so an x of the reference may stand for any value.
clocks=$(printf "'%s', " $CLOCKS)
libraries=$(printf "'%s', " $LIBS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [${clocks%, }]
control_rule: off
constants: {scan_en: 0}
reset: {core_rst_n: 0, fabric_rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
report_json: 'report.json'
budget_wall_s: 1800
threads: $THREADS
JOB

echo "equivalence: $netlist against the RTL"
cd "$work"
status=0
${EQUIV_TOOL:-eqcheck} --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
if [ $status -eq 0 ]; then
  echo "equivalence: $top passed"
else
  echo "equivalence: $top FAILED with exit $status (0 proves equal, 1 differs, 2 no answer)"
fi
exit $status
