#!/usr/bin/env bash
# Bench runs at other tile counts
#
# Usage: scripts/sim_tiles.sh [TILES ...]   (default: 6 7)
set -euo pipefail
cd "$(dirname "$0")/.."

counts=("$@")
if [ ${#counts[@]} -eq 0 ]; then
    counts=(6 7)
fi
runs=("+test=workload" "+test=random +seed=1" "+test=early" "+test=lengths" "+test=short"
      "+test=enable")
status=0

for tiles in "${counts[@]}"; do
    build=build/bench/tiles_$tiles
    rm -rf "$build"
    mkdir -p "$build/rtl"

    # Copy the RTL with the tile count as its default, because the bench may not override parameters.
    cp rtl/*.sv "$build/rtl/"
    sed -i -E "s/(parameter +int +NUM_TILES += *)[0-9]+/\1$tiles/" "$build/rtl/haro_rast.sv"
    if ! grep -Eq "parameter +int +NUM_TILES += *$tiles\b" "$build/rtl/haro_rast.sv"; then
        echo "sim_tiles: could not set NUM_TILES to $tiles in the copy of haro_rast.sv"
        exit 1
    fi

    # build the bench
    echo "sim_tiles: building the bench at $tiles tiles in $build"
    sources=($(ls "$build"/rtl/*_pkg.sv) $(ls "$build"/rtl/*.sv | grep -v '_pkg\.sv$')
             sim/fakeram_256x128.v sim/ICGx1_ASAP7_75t_R.sv tb/haro_rast_tb.sv)
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
            --top-module haro_rast_tb --Mdir "$build/obj" -o haro_rast_tb "${sources[@]}" \
            > "$build/build.log" 2>&1; then
        tail -n 20 "$build/build.log"
        echo "sim_tiles: build at $tiles tiles failed"
        exit 1
    fi

    # judge the rate only where the specification says it can be met
    floor=970
    if [ "$tiles" -lt 8 ]; then
        floor=0
    fi

    # run the bit-exact runs
    for run in "${runs[@]}"; do
        name=$(echo "$run" | tr -d '+' | tr ' ' ',')
        log="$build/$name.log"
        start=$(date +%s.%N)
        # shellcheck disable=SC2086
        "$build/obj/haro_rast_tb" $run +num_tiles=$tiles +rate_floor=$floor +period_ns=0.833 > "$log" 2>&1 || true
        seconds=$(echo "$(date +%s.%N) - $start" | bc)
        verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
        if grep -q "BENCH FAIL" "$log" || ! grep -qx "BENCH PASS" "$log"; then
            verdict="BENCH FAIL"
            status=1
            grep "BENCH FAIL" "$log" | head -n 5 || true
        fi
        printf 'sim_tiles: %d tiles, %-22s %-10s %5.1f s\n' "$tiles" "$name" "$verdict" "$seconds"
        grep "^FIGURE" "$log" | sed "s/^/sim_tiles: $tiles tiles, /" || true
    done
done

exit $status
