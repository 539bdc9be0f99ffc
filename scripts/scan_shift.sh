#!/usr/bin/env bash
# Scan shift simulation of a netlist
#
# Usage: scripts/scan_shift.sh TOP OUTPUT_DIR NETLIST [NETLIST ...]
# The first netlist holds the module TOP, the others the blocks and macros that it instantiates.
# The simulator's command line comes from tools/scan.mk, by way of make scan-check. SCAN_EXPECTED
# names the chain table that the netlist must have, and SPARES_USED, where set, the list of
# TOP's spare cells that a metal-only fix used. SCAN_PART names the part in the messages, where
# it builds TOP under a name of its own.
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
    echo "scan_shift: usage: scripts/scan_shift.sh TOP OUTPUT_DIR NETLIST [NETLIST ...]"
    exit 2
fi
top=$1
part=${SCAN_PART:-$1}
out=$2
shift 2
netlists=("$@")
start=$(date +%s.%N)

# Check the inputs
: "${SCAN_SIMULATOR:?scan_shift: SCAN_SIMULATOR is not set}"
: "${SCAN_CELL_MODELS:?scan_shift: SCAN_CELL_MODELS is not set}"
: "${SCAN_EXPECTED:?scan_shift: SCAN_EXPECTED is not set}"
clocks=${SCAN_CLOCKS:-core_clk}
spares=()
if [ -n "${SPARES_USED:-}" ]; then
    spares=(--spares-used "$SPARES_USED")
fi
for file in "${netlists[@]}" "$SCAN_EXPECTED" ${SPARES_USED:+"$SPARES_USED"}; do
    if [ ! -f "$file" ]; then
        echo "scan_shift: FAIL $file is missing (build it with make first)"
        exit 1
    fi
done
kit_models=("$SCAN_CELL_MODELS"/asap7sc7p5t_*.v)
if [ ! -f "${kit_models[0]}" ] || [ ! -f "$SCAN_CELL_MODELS/empty.v" ]; then
    echo "scan_shift: FAIL no cell models in $SCAN_CELL_MODELS"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out"
if [ "$part" = "$top" ]; then
    echo "scan_shift: $top from ${netlists[*]}"
else
    echo "scan_shift: $part (module $top) from ${netlists[*]}"
fi
echo "scan_shift: chains expected as $SCAN_EXPECTED gives, used spares ${SPARES_USED:-not listed}"

# Copy the cell models for each threshold flavour
# The kit models RVT cells only, and the other flavours have the same functions. Flop outputs
# get 20 ps, because in a run without delays a flop behind more clock buffers or a clock gate
# than its neighbour would take the neighbour's new value.
for suffix in R L SL; do
    cat "${kit_models[@]}" "$SCAN_CELL_MODELS/empty.v" \
        | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" \
              -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #(0.02) (QN, int_fwire_IQN);/' \
              -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.02) (Q, int_fwire_IQ);/' \
        > "$out/cells_$suffix.v"
done
if [ "$(grep -c 'buf #(0.02) (QN' "$out/cells_R.v")" -eq 0 ]; then
    echo "scan_shift: FAIL the flop models in $SCAN_CELL_MODELS no longer have the expected output"
    exit 1
fi
models=("$out"/cells_R.v "$out"/cells_L.v "$out"/cells_SL.v)

# Trace the chains in the netlist
verdict=0
echo "scan_shift: tracing the chains"
if ! python3 scripts/scan_chains.py --top "$top" --chains "$out/chains.txt" --order "$out/order.txt" \
        --expected "$SCAN_EXPECTED" "${spares[@]}" "${netlists[@]}" "${models[@]}" | tee "$out/trace.log"; then
    verdict=1
fi
if [ ! -s "$out/chains.txt" ]; then
    echo "scan_shift: FAIL no chain table, so nothing to simulate"
    exit 1
fi
chains=$(wc -l < "$out/chains.txt")

# Shift through every chain
defines=("+define+SCAN_TOP=$top" "+define+SCAN_CHAINS=$chains")
for clock in $clocks; do
    case $clock in
        core_clk) ;;
        apb_clk) defines+=("+define+SCAN_APB_CLOCK") ;;
        *) echo "scan_shift: FAIL no bench connection for clock $clock"; exit 1 ;;
    esac
done
echo "scan_shift: simulating $chains chains"
# shellcheck disable=SC2086
if ! $SCAN_SIMULATOR --top scan_shift_tb tb/scan/scan_shift_tb.sv "${netlists[@]}" "${models[@]}" \
        "${defines[@]}" "+chains=$out/chains.txt" > "$out/simulation.log" 2>&1; then
    verdict=1
fi
if grep -q "^scan shift:" "$out/simulation.log"; then
    grep -E "^(scan shift|SCAN|ERROR|%Error)" "$out/simulation.log" || true
else
    tail -n 20 "$out/simulation.log"
fi
if ! grep -qx "SCAN PASS" "$out/simulation.log"; then
    verdict=1
fi

seconds=$(echo "$(date +%s.%N) - $start" | bc)
if [ $verdict -ne 0 ]; then
    printf 'scan_shift: %s FAIL after %.1f s (logs in %s)\n' "$part" "$seconds" "$out"
    exit 1
fi
printf 'scan_shift: %s PASS, %d chains of %s flops, in %.1f s\n' "$part" "$chains" \
    "$(awk '{print $2}' "$out/chains.txt" | paste -sd, - | sed 's/,/, /g')" "$seconds"
