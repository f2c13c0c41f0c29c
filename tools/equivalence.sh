#!/bin/bash
# Equivalence of a laid-out netlist with the RTL
# Usage: eqcheck.sh NETLIST FOLDER, with SYNTH, EQCHECK, TOP, RTL_FILES, SRAM_LIB, STAGES and THREADS set
set -euo pipefail

netlist=$1
work=$2
cells=$(tclsh <<< 'source flow/settings.tcl; puts $cell_lib_dir/[dict get $corners ss]')

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with
# every input copied one level below.
rm -rf "$work"
mkdir -p "$work/in"
real=$(realpath "$work")
echo "eqcheck: preparing $real"
cp "$cells" "$real/in/cells.lib"
cp "$SRAM_LIB" "$real/in/sram.lib"
cp -r "$STAGES" "$real/in/stages"

# Reference from the RTL, without the scan outputs, which the RTL ties low
echo "eqcheck: writing the reference"
if ! $SYNTH ref --top "$TOP" --lib "$real/in/cells.lib" --lib "$real/in/sram.lib" --remove-port scan_out \
    --findings "$real/in/ref.findings" -o "$real/in/ref.v" $RTL_FILES > "$real/ref.log" 2>&1; then
    tail -5 "$real/ref.log" >&2
    echo "eqcheck: the reference could not be written" >&2
    exit 3
fi

# Candidate: the netlist with scan_out turned into an inner wire
echo "eqcheck: taking scan_out off $netlist"
sed -e 's/^\(\s*\)output \(\[[0-9]*:[0-9]*\] \)\?scan_out;/\1wire \2scan_out;/' \
    -e '/^module /,/);/s/\bscan_out\b,\?\s*//' "$netlist" > "$real/in/net.v"
if grep -q "output.*scan_out" "$real/in/net.v"; then
    echo "eqcheck: scan_out is still a port of the candidate" >&2
    exit 1
fi

# Job: both clocks, the scan enable held low, and no pulse rule, which can't judge two asynchronous clocks
dont_care=""
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$real/in/ref.findings"; then
    dont_care="golden_x: dont_care"
fi
cat > "$real/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: ['in/cells.lib', 'in/sram.lib']
mode: replace
${dont_care:-golden_x: free}
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB

echo "eqcheck: proving $netlist against the RTL"
cd "$real"
set +e
$EQCHECK --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
case $status in
    0) echo "eqcheck: equivalent" ;;
    1) echo "eqcheck: NOT equivalent, see $real/run.log" ;;
    2) echo "eqcheck: no answer, which counts as a failure" ;;
    *) echo "eqcheck: could not run (exit $status)" ;;
esac
exit $status
