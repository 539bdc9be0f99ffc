#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL

set -euo pipefail

# Work in the real folder, with the inputs one folder below
# eqcheck refuses paths through a symbolic link and inputs in its working folder.
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
root=$(pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
absolute() { for path in "$@"; do realpath "$path"; done; }
sources=$(absolute $EQUIV_SOURCES)
liberty=$(absolute $EQUIV_LIBERTY)

# Write the reference without the removed ports
echo "equiv: reference of $EQUIV_TOP from the RTL"
removed=()
for port in $EQUIV_REMOVED_PORTS; do
    removed+=(--remove-port "$port")
done
liberty_options=()
for file in $liberty; do
    liberty_options+=(--lib "$file")
done
gatesyn ref --top "$EQUIV_TOP" "${liberty_options[@]}" "${removed[@]}" -o "$work/in/ref.v" \
    --findings "$work/in/findings.txt" $sources
grep -v -E '^(wire|memory|module|file) ' "$work/in/findings.txt" || true

# Copy the netlist without the removed ports and the cells without pins
echo "equiv: copy of $EQUIV_NETLIST"
tclsh scripts/equiv_netlist.tcl "$EQUIV_NETLIST" "$work/in/net.v" "$EQUIV_REMOVED_PORTS" "$EQUIV_PINLESS_CELLS"
cp -r "$EQUIV_STAGES" "$work/in/stages"

# Write the job
quoted() { local list=""; for item in "$@"; do list+="${list:+, }'$item'"; done; echo "$list"; }
constants=""
for pair in $EQUIV_CONSTANTS; do
    constants+="${constants:+, }${pair%%=*}: ${pair#*=}"
done
cat > "$work/job.yaml" <<EOF
input_paths: ['in/ref.v', 'in/net.v']
verilog_design1_top: $EQUIV_TOP
verilog_design2_top: $EQUIV_TOP
liberty_files: [$(quoted $liberty)]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(quoted $EQUIV_CLOCKS)]
constants: {$constants}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
EOF

# Let a library clock gate stand for a load enable, where synthesis inferred gates
if [ -n "${EQUIV_GATES_AS_ENABLES:-}" ]; then
    echo "clock_gates: as_enables" >> "$work/job.yaml"
fi

# Prove; only exit 0 is a pass
echo "equiv: proving $EQUIV_NETLIST against the RTL in $work"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|diagnosis' run.log || tail -n 20 run.log
cd "$root"
if [ "$status" -ne 0 ]; then
    echo "equiv: FAIL (eqcheck exit $status, log in $work/run.log)"
    exit 1
fi
echo "equiv: PASS"
