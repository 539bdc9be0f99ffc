#!/bin/bash
# Contribution gating checks on one bench

set -uo pipefail

if [ $# -lt 5 ]; then
    echo "usage: $0 DESIGN RTL_DIR WORK CHECKERS RUNS [FAILURE]"
    echo "  runs each bench run of DESIGN that matches the expression RUNS, with the checks bound in;"
    echo "  with FAILURE the RTL is a bad case, and some run's checks must fail and print that text"
    exit 1
fi

design=$1
rtl_dir=$2
work=$3
instances=$4
select=$5
expected=${6:-}
name=$(basename "$work")
check=tb/checks/tile_gating_check.sv
threads=${GATING_THREADS:-4}
run_seconds=${GATING_RUN_SECONDS:-600}

fail() {
    echo "gating-check $name: FAIL, $1"
    exit 1
}

# Read the design's files, bench and runs
[ -f "$design" ] || fail "$design is missing"
[ -f "$check" ] || fail "$check is missing"
settings=$(python3 - "$design" "$rtl_dir" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
files = [sys.argv[2] + f[3:] if f.startswith("rtl/") else f for f in design["files"]]
print("files=" + " ".join(files))
print("top=" + design["bench"]["top"])
print("bench=" + " ".join(design["bench"]["files"]))
print("period=" + str(design["clocks"][0]["period_ns"]))
for entry in design["bench"]["plusargs"]:
    print("run=" + entry)
EOF
) || fail "cannot read $design"
files=$(sed -n 's/^files=//p' <<< "$settings")
top=$(sed -n 's/^top=//p' <<< "$settings")
bench=$(sed -n 's/^bench=//p' <<< "$settings")
period=$(sed -n 's/^period=//p' <<< "$settings")
mapfile -t runs < <(sed -n 's/^run=//p' <<< "$settings" | grep -E -- "$select")
[ ${#runs[@]} -gt 0 ] || fail "no run of $design matches '$select'"

# Add the models of the clock gate cell and the SRAM
models="sim/ICGx1_ASAP7_75t_R.sv"
grep -q sram_256x128 <<< "$files" && models="sim/fakeram_256x128.v $models"
for file in $files $models $check $bench; do
    [ -f "$file" ] || fail "$file is missing"
done

# Build the bench with the checks bound into every tile
rm -rf "$work"
mkdir -p "$work"
echo "gating-check $name: building $top on $rtl_dir"
start=$(date +%s)
verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module "$top" --Mdir "$work/obj" -o "$top" $files $models $check $bench > "$work/build.log" 2>&1 \
    || { tail -n 20 "$work/build.log"; fail "the build failed, log in $work/build.log"; }
echo "gating-check $name: built in $(( $(date +%s) - start )) s"

# Run each selected entry
# Errors do not stop a run, so that its counts show every failed assertion.
found=0
failed=0
for entry in "${runs[@]}"; do
    log="$work/$(tr ' +=' '_' <<< "$entry" | sed 's/^_*//').log"
    start=$(date +%s)
    code=0
    timeout "$run_seconds" "$work/obj/$top" $entry +period_ns=$period +verilator+error+limit+1000000 \
        > "$log" 2>&1 || code=$?
    seconds=$(( $(date +%s) - start ))
    passes=$(grep -c "^GATING CHECK PASS " "$log")
    counts=$(awk '/^gating check .*: starts / {
            gsub(/[(),]/, "");
            for (i = 1; i < NF; i++) {
                if ($i == "starts") starts += $(i + 1);
                if ($i == "dead") dead += $(i + 1);
                if ($i == "updates") updates += $(i + 1);
                if ($i == "composites") composites += $(i + 1);
                if ($i == "accumulations") accumulations += $(i + 1);
                if ($i == "held") held += $(i + 2);
                if ($i == "failures") failures += $(i + 1);
            }
            checkers++;
        }
        END { printf "%d checkers, starts %d (dead %d), T updates %d, composites %d, accumulations %d, held groups %d, failed assertions %d",
            checkers, starts, dead, updates, composites, accumulations, held, failures }' "$log")
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
    if [ -n "$expected" ]; then
        if grep -q -- "$expected" "$log" && grep -q "^GATING CHECK FAIL " "$log"; then
            found=$((found + 1))
            echo "gating-check $name: $entry: failed as expected ($expected), $counts; bench: ${verdict:-no verdict} ($seconds s)"
            grep -m 1 -- "$expected" "$log" | sed 's/.*gating check /  first: /'
            grep "^gating check .*: starts " "$log" | sed 's/.*failures /  failed assertions by name: /'
        else
            echo "gating-check $name: $entry: did not fail as expected ($expected), $counts; bench: ${verdict:-no verdict} ($seconds s)"
        fi
        continue
    fi
    reason=""
    [ $code -eq 0 ] || reason="exit $code"
    [ -z "$reason" ] && grep -q "^BENCH FAIL" "$log" && reason="the bench failed"
    [ -z "$reason" ] && [ "$verdict" != "BENCH PASS" ] && reason="no BENCH PASS"
    [ -z "$reason" ] && grep -q "%Error" "$log" && reason="an error was printed"
    [ -z "$reason" ] && grep -q "^GATING CHECK FAIL" "$log" && reason="a checker failed"
    [ -z "$reason" ] && [ "$passes" -ne "$instances" ] && reason="$passes of $instances checkers passed"
    if [ -n "$reason" ]; then
        failed=$((failed + 1))
        echo "gating-check $name: $entry: FAIL, $reason, $counts, log in $log ($seconds s)"
        grep -E "^GATING CHECK FAIL|%Error" "$log" | head -n 5 | cut -c 1-240
    else
        echo "gating-check $name: $entry: PASS, $counts ($seconds s)"
    fi
done

# Give the verdict
if [ -n "$expected" ]; then
    [ $found -gt 0 ] || fail "the checks passed a bad design, '$expected' was never printed"
    echo "gating-check $name: PASS, the checks failed on the bad design ($expected)"
else
    [ $failed -eq 0 ] || fail "$failed of ${#runs[@]} runs failed"
    echo "gating-check $name: PASS, ${#runs[@]} runs"
fi
