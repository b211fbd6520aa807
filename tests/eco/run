#!/bin/bash
# ECO stage on a wrong start database
# ROUTER names the router's command, from the make include of the tools. The ECO stage must stop,
# and write nothing, when its start database is not release 1.0's, here the ECO's own result.
set -euo pipefail
cd "$(dirname "$0")/../.."
eco=${1:?usage: tests/eco/run ECO_DIR WORK_DIR}
work=${2:?usage: tests/eco/run ECO_DIR WORK_DIR}
: "${ROUTER:?ROUTER must name the router command}"
rm -rf "$work"
mkdir -p "$work"

# Start from the patched layout
if [ ! -s "$eco/11_final.odb" ]; then
    echo "eco test: FAIL, $eco/11_final.odb is missing"
    exit 1
fi
cp "$eco/11_final.odb" "$work/0_start.odb"
echo "eco test: running the ECO stage on the ECO's own result"
status=0
FLOW_BUILD=$work FLOW_SDC=constraints/frltx_func.sdc timeout 600 $ROUTER flow/eco.tcl > "$work/eco.log" 2>&1 || status=$?

# Require the stop on the missing gate
expected="eco: no instance _19506_ in the start database"
if [ "$status" -eq 0 ]; then
    echo "eco test: FAIL, the stage patched an already patched layout"
    exit 1
elif [ "$status" -eq 124 ]; then
    echo "eco test: FAIL, the stage timed out, see $work/eco.log"
    exit 1
elif ! grep -qF "$expected" "$work/eco.log"; then
    echo "eco test: FAIL, the stage stopped without '$expected', see $work/eco.log"
    exit 1
elif [ -e "$work/11_final.odb" ] || [ -e "$work/11_final.def" ]; then
    echo "eco test: FAIL, the stage wrote a layout before it stopped"
    exit 1
fi
echo "eco test: stopped with '$expected' as it should"
echo "eco test: PASS"
