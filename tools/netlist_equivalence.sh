#!/bin/bash
# Equivalence of two layout netlists
set -euo pipefail

golden=$1
candidate=$2
work=$3
platform=$FLOW_HOME/platforms/asap7

# Work in the real folder
# The checker refuses paths through symbolic links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
for netlist in "$golden" "$candidate"; do
    if [ ! -s "$netlist" ]; then
        echo "netlist equivalence: FAIL, $netlist is missing or empty"
        exit 1
    fi
done
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

# Unpack the slow libraries
libraries=()
for flavour in RVT LVT SLVT; do
    for group in SEQ_${flavour}_SS_nldm_220123.lib INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                 SIMPLE_${flavour}_SS_nldm_211120.lib.gz AO_${flavour}_SS_nldm_211120.lib.gz \
                 OA_${flavour}_SS_nldm_211120.lib.gz; do
        libraries+=("$platform/lib/NLDM/asap7sc7p5t_$group")
    done
done
libraries+=("$platform/lib/NLDM/fakeregfile_128x64.lib" "$platform/lib/NLDM/fakeregfile_64x64.lib")
echo "netlist equivalence: unpacking ${#libraries[@]} libraries"
listed=()
for library in "${libraries[@]}"; do
    name=$(basename "$library" .gz)
    if [[ $library == *.gz ]]; then
        gunzip -c "$library" > "$work/in/$name"
    else
        cp "$library" "$work/in/$name"
    fi
    listed+=("'in/$name'")
done

# Write the job
# Both netlists come from one layout, so every register and macro must have its partner of the
# same name, and no input is held. The register files are boxes, compared at their pins.
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'frltx'
verilog_design2_top: 'frltx'
liberty_files: [$(IFS=,; echo "${listed[*]}")]
registers: paired
mode: strict
clock: [frl_clk, pix_clk, apb_clk, scan_clk]
no_guess: true
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 900
threads: 4
JOB

# Prove
echo "netlist equivalence: proving $(basename "$candidate") against $(basename "$golden")"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "netlist equivalence: equivalent" ;;
    1) echo "netlist equivalence: FAIL, not equivalent" ;;
    2) echo "netlist equivalence: FAIL, no answer within the budget" ;;
    *) echo "netlist equivalence: FAIL, the checker refused the job or could not run (exit $status)" ;;
esac
exit $status
