#!/usr/bin/env bash
# equivalence of a placed netlist with the RTL, scan held off:
# tools/equiv.sh TOP FILE_LIST NETLIST WORK_DIR [PARAMETER=VALUE ...]
set -euo pipefail
top=$1
file_list=$2
netlist=$3
work=$(realpath -m "$4")
shift 4
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# the checker refuses links and inputs in its own folder: inputs go one folder below
rm -rf "$work"
mkdir -p "$work/in"
libraries=()
for family in INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz \
        OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib; do
    for vt in RVT LVT SLVT; do
        libraries+=("$lib_dir/asap7sc7p5t_$(printf "$family" "$vt")")
    done
done
libraries+=("$lib_dir/fakeram7_64x28.lib" "$lib_dir/fakeram7_256x32.lib" "$lib_dir/fakeregfile_128x64.lib")
for view in ${EXTRA_LIBS:-}; do
    libraries+=("$view")
done

parameters=()
for assignment in "$@"; do
    parameters+=(-G "$assignment")
done
blackboxes=()
for module in ${BLACKBOXES:-}; do
    blackboxes+=(--blackbox "$module")
done
gatesyn ref --top "$top" $(printf -- "--lib %s " "${libraries[@]}") "${parameters[@]}" "${blackboxes[@]}" \
    --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/findings.txt" -f "$file_list" > "$work/ref.log" 2>&1

# the scan outputs leave the netlist's port list too; scan_en is held at 0 below
python3 - "$netlist" "$work/in/net.v" "$top" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:4]
text = open(source).read()
start = text.index(f"module {top} ")
header_end = text.index(");", start)
header = re.sub(r"\s*scan_out,?", "", text[start:header_end]).rstrip().rstrip(",")
text = text[:start] + header + text[header_end:]
text = re.sub(r"^(\s*)output(\s*\[\d+:0\]\s*scan_out;)", r"\1wire\2", text, flags=re.M)
open(target, "w").write(text)
PYTHON

clocks=${CLOCKS:-clk}
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')"
    echo "mode: replace"
    echo "reset: {${RESET:-rst_n}: 0}"
    echo "reset_cycles: 8"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: [$(printf "'%s', " $clocks | sed 's/, $//')]"
    echo "constants: {scan_en: 0}"
    if [ -n "${HINTS:-}" ]; then
        cp -r "$HINTS" "$work/in/stages"
        echo "hints: ['in/stages']"
    fi
    if [ "$clocks" != clk ]; then
        echo "control_rule: off"
    fi
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    echo "budget_wall_s: ${EQUIV_WALL:-1200}"
} > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
exit $status
