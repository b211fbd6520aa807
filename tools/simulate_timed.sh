#!/bin/bash
# Netlist simulation with extracted delays
set -euo pipefail

corner=$1
sdf=$2
scope=$3
top=$4
files=$5
include=$6

# Take the longest delays of the slow file and the shortest of the fast one
case $corner in
    slow) selector=max ;;
    fast) selector=min ;;
    *) echo "simulate_timed: unknown corner $corner"; exit 1 ;;
esac

# Run on four cores
# Timing check violations are reported and leave the registers as they are.
log=$(mktemp)
status=0
taskset -c 0-3 poppy sim --threads 4 -f "$files" +incdir+"$include" --top "$top" \
    -sdf "$selector:$scope=$sdf" > "$log" 2>&1 || status=$?
cat "$log"

# Require every cell and wire of the file annotated
if ! grep -q "(0 not found, 0 CELLTYPE mismatch)" "$log" || ! grep -q "0 unresolved" "$log" \
    || ! grep -q "parse errors 0;" "$log"; then
    rm -f "$log"
    echo "simulate_timed: the delays of $sdf were not all applied"
    exit 1
fi
rm -f "$log"
exit $status
