#!/usr/bin/env bash
# Equivalence of a netlist with the RTL

# Usage: tools/equivalence.sh NETLIST WORK_DIR
# Scan is compared in functional mode: scan_en is held at 0 and scan_out is taken off both designs.
set -euo pipefail
netlist=$(realpath "$1")
work=$(realpath -m "$2")
stages=$(realpath "${BUILD:-build}/synth/stages")
platform=$FLOW_HOME/platforms/asap7/lib/NLDM

# collect the slow-corner libraries, macros last
libraries=()
for flavour in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        libraries+=($(ls $platform/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*))
    done
done
for macro in ${SRAM_MACROS:-fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64}; do
    libraries+=($platform/$macro.lib)
done

# write the reference from the RTL
echo "eqcheck: writing the reference"
rm -rf "$work"
mkdir -p "$work/in" "$work/out"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
lib_arguments=()
for library in "${libraries[@]}"; do
    lib_arguments+=(--lib "$library")
done
gatesyn ref --top celle_alf "${lib_arguments[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" $rtl

# take scan_out off a copy of the netlist
echo "eqcheck: copying the netlist without scan_out"
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\)", ")", text, count=1)
text = re.sub(r"\n\s*output \[16:0\] scan_out;", "", text, count=1)
text = re.sub(r"\n\s*assign scan_out\[\d+\] = [^;]*;", "", text)
# A routed netlist drives scan_out from output buffers: give each buffer a wire that nothing reads.
unread = sorted(set(re.findall(r"\(scan_out\[(\d+)\]\)", text)), key=int)
text = re.sub(r"\(scan_out\[(\d+)\]\)", r"(unread_chain_end_\1)", text)
if unread:
    header_end = text.index(");") + 2
    text = text[:header_end] + "".join(f"\n  wire unread_chain_end_{bit};" for bit in unread) + text[header_end:]
if "scan_out" in text:
    sys.exit("eqcheck: scan_out is still named in the netlist copy")
open(sys.argv[2], "w").write(text)
PYTHON

# write the job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: celle_alf"
    echo "verilog_design2_top: celle_alf"
    echo "liberty_files:"
    printf "  - '%s'\n" "${libraries[@]}"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [clk, pclk]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['$stages']"
    echo "threads: 4"
    echo "budget_wall_s: 1200"
    echo "report_json: out/report.json"
} > "$work/job.yaml"

# prove; only exit 0 passes
echo "eqcheck: proving $1"
cd "$work"
eqcheck --config job.yaml
