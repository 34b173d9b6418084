#!/bin/bash
# Build and run the twelve-tile test of vdiv_array
set -eo pipefail
cd "$(dirname "$0")/../.."
OUT=${OUT:-build/array12}
JOBS=${JOBS:-4}
mkdir -p "$OUT"

# Take the RTL list from the array's design description
RTL=$(python3 -c 'import json; print(" ".join(json.load(open("designs/vdiv_array.json"))["files"]))')

# Build the bench with NUM_TILES at 12
echo "== build $OUT/vdiv_array12"
# Split the C++ so that no one file holds the bench's inlined tasks
verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
    --output-groups "$JOBS" --output-split-cfuncs 1000 \
    --top-module vdiv_array12_tb -Itb --Mdir "$OUT/obj" -o vdiv_array12 \
    tests/tile/icg_model.v $RTL tests/array12/vdiv_array12_tb.sv >"$OUT/build.log" 2>&1 ||
    { tail -20 "$OUT/build.log"; exit 1; }

# Run each test, or those named in TESTS; a run passes when its last line is BENCH PASS
TESTS=${TESTS:-stream hold vectors pass resets}
declare -A SEEDS=([stream]=21 [hold]=22 [vectors]=23 [pass]=24 [resets]=25)
failed=0
for name in $TESTS; do
    test="$name +seed=${SEEDS[$name]:-1}"
    echo "== run $name"
    "$OUT/obj/vdiv_array12" +test=$test +period_ns=1.111 >"$OUT/$name.log" 2>&1 || true
    grep -E '^(FIGURE|ERROR|BENCH)' "$OUT/$name.log" | head -30
    # Verilator's own report lines start with "- "
    if [ "$(grep -v '^- ' "$OUT/$name.log" | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$OUT/$name.log"; then
        failed=1
    fi
done
if [ $failed -ne 0 ]; then
    echo "array12: FAIL"
    exit 1
fi
echo "array12: PASS"
