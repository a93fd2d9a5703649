#!/usr/bin/env bash
# eqcheck.sh NETLIST [DESIGN_JSON [WORK]]: proves a layout netlist of motala_iq equal to the RTL that
# the design file names (design.json by default) in functional mode
set -euo pipefail
netlist=$(readlink -f "$1")
design=${2:-design.json}
root=$(pwd)
mkdir -p "${3:-build/motala_iq/eqcheck}"
work=$(readlink -f "${3:-build/motala_iq/eqcheck}")
rm -rf "$work"
mkdir -p "$work/in"
lib_dir=$PLATFORM_DIR/lib/NLDM
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")

# run-time copies of the slow libraries
libs=()
for flavour in LVT SLVT RVT; do
    for group in AO_${flavour}_SS_nldm_211120 INVBUF_${flavour}_SS_nldm_220122 OA_${flavour}_SS_nldm_211120 SIMPLE_${flavour}_SS_nldm_211120; do
        gunzip -c "$lib_dir/asap7sc7p5t_$group.lib.gz" > "$work/in/$group.lib"
        libs+=("in/$group.lib")
    done
    cp "$lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib" "$work/in/SEQ_${flavour}.lib"
    libs+=("in/SEQ_${flavour}.lib")
done
cp "$lib_dir/fakeregfile_32x46.lib" "$work/in/fakeregfile_32x46.lib"
libs+=("in/fakeregfile_32x46.lib")

# reference from the RTL, without the scan outputs that only the layout drives
cd "$work"
gatesyn ref --top motala_iq --blackbox fakeregfile_32x46 --remove-port scan_out \
    --findings in/ref.findings -o in/ref.v $(printf -- "--lib %s " "${libs[@]}") \
    $(for file in $sources; do echo "$root/$file"; done) > ref.log 2>&1

# the netlist without its scan outputs
python3 - "$netlist" in/net.v <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\n\s*output\s*\[7:0\]\s*scan_out\s*;', '\n wire [7:0] scan_out;', text)
text = re.sub(r'(module\s+motala_iq\s*\()([^;]*?)\);', lambda m: m.group(1) + re.sub(r',?\s*scan_out\b', '', m.group(2)) + ');', text, count=1, flags=re.S)
open(sys.argv[2], 'w').write(text)
PYTHON

lib_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'motala_iq'
verilog_design2_top: 'motala_iq'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
threads: 8
budget_wall_s: 1500
report_json: report.json
log_file: eqcheck.log
JOB

eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -n 5 run.log
echo "eqcheck exit $status"
exit $status
