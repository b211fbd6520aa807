#!/bin/bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

netlist=$1
stages=$2
work=$3
shift 3
sources=("$@")
platform=$FLOW_HOME/platforms/asap7

# Work in the real folder
# The checker refuses paths through symbolic links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# Gather the slow libraries
libraries=()
for flavour in RVT LVT SLVT; do
    for group in SEQ_${flavour}_SS_nldm_220123.lib INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                 SIMPLE_${flavour}_SS_nldm_211120.lib.gz AO_${flavour}_SS_nldm_211120.lib.gz \
                 OA_${flavour}_SS_nldm_211120.lib.gz; do
        libraries+=("$platform/lib/NLDM/asap7sc7p5t_$group")
    done
done
libraries+=("$platform/lib/NLDM/fakeregfile_128x64.lib" "$platform/lib/NLDM/fakeregfile_64x64.lib")

# Unpack the libraries
echo "equivalence: unpacking ${#libraries[@]} libraries"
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

# Copy the synthesis stages as hints
cp -r "$stages" "$work/in/stages"

# Write the reference without scan outputs
echo "equivalence: writing the reference"
lib_flags=()
for library in "${libraries[@]}"; do
    lib_flags+=(--lib "$library")
done
gatesyn ref --top frltx "${lib_flags[@]}" --remove-port scan_out -o "$work/in/reference.v" \
    --findings "$work/in/findings.txt" "${sources[@]}"

# Copy the netlist without scan outputs
# The chains' outputs exist only in the netlist, so the port becomes a wire there too.
sed -e 's/^\(\s*\)output \(\[15:0\]\) scan_out;/\1wire \2 scan_out;/' \
    -e 's/\bscan_out,\s*//' -e 's/,\s*scan_out)/)/' "$netlist" > "$work/in/netlist.v"
if grep -q "output.*scan_out" "$work/in/netlist.v"; then
    echo "equivalence: scan_out is still a port of the netlist copy"
    exit 1
fi

# Write the job
# Registers are free, as in mode settled, because synthesis merges equal registers and the ASAP7
# flops store the complement of their data, so a pairing one to one fails. The test inputs are
# held at their functional values, which shuts the scan side of both clock controllers.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'frltx'
verilog_design2_top: 'frltx'
liberty_files: [$(IFS=,; echo "${listed[*]}")]
mode: settled
coarse_cells: true
clock: [frl_clk, pix_clk, apb_clk, scan_clk]
control_rule: off
hints: ['in/stages']
constants: {scan_en: 0, test_mode: 0, test_capture_frl: 0, test_capture_pix: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 600
threads: 8
JOB

# Prove
echo "equivalence: proving $(basename "$netlist") against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ $status -ne 0 ]; then
    echo "equivalence: FAIL (exit $status)"
    exit 1
fi
echo "equivalence: pass"
