#!/bin/sh
# Equivalence of a layout netlist with the RTL
set -eu

# The checker refuses a path through a link and inputs in its own folder,
# so it runs in the real folder with its inputs one level down.
work=$(realpath -m "$EQ_DIR")
rm -rf "$work"
mkdir -p "$work/in"
echo "equivalence: $CANDIDATE against the RTL of $DESIGN_TOP in $work"

# Write the reference
options="--top $DESIGN_TOP"
for lib in $LIB_FILES; do options="$options --lib $lib"; done
for port in $SCAN_OUTPUTS; do options="$options --remove-port $port"; done
for parameter in $PARAMETERS; do options="$options -G $parameter"; done
for include in $RTL_INCLUDES; do options="$options -I $include"; done
gatesyn ref $options -o "$work/in/ref.v" --findings "$work/in/ref.findings" $RTL_FILES
echo "equivalence: reference findings by kind"
awk '{print $1}' "$work/in/ref.findings" | sort | uniq -c
grep -E '^(x|z|undriven|full_case|parallel_case|warning) ' "$work/in/ref.findings" || true

# Take the scan outputs off a copy of the netlist
tclsh scripts/drop_ports.tcl "$CANDIDATE" "$work/in/net.v" $SCAN_OUTPUTS
cp -r "$STAGES_DIR" "$work/in/stages"

# Write the job
libs=""
for lib in $LIB_FILES; do libs="$libs${libs:+, }'$lib'"; done
clocks=""
for clock in $CLOCKS; do clocks="$clocks${clocks:+, }'$clock'"; done
constants=""
for port in $SCAN_ENABLE; do constants="$constants${constants:+, }$port: 0"; done
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
constants: {$constants}
hints: ['in/stages']
budget_wall_s: $BUDGET_SECONDS
threads: $THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equivalence: PASS ($DESIGN_TOP)" ;;
  1) echo "equivalence: FAIL, the netlist differs from the RTL (see $work/eqcheck.log)" ;;
  *) echo "equivalence: FAIL, no answer (exit $status, see $work/eqcheck.log)" ;;
esac
exit $status
