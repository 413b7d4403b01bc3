#!/usr/bin/env bash
# equivalence of a mutated copy of the RTL with the original:
# tools/mutant_equiv.sh TOP GOLDEN_LIST MUTANT_LIST WORK_DIR [PARAMETER=VALUE ...]
# exits as eqcheck does on the proof (0 equivalent, 1 not, 2 no answer), 6 if the
# mutant's own netlist check fails, 7 if a reference or the synthesis fails
set -uo pipefail
top=$1
golden_list=$(realpath "$2")
mutant_list=$(realpath "$3")
work=$(realpath -m "$4")
shift 4
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${EQUIV_THREADS:-4}

# macros named in MODELS are built from the sources in the lists, the rest stay boxes
libraries=()
for family in INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz \
        OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib; do
    for vt in RVT LVT SLVT; do
        libraries+=("$lib_dir/asap7sc7p5t_$(printf "$family" "$vt")")
    done
done
for macro in fakeram7_64x28 fakeram7_256x32 fakeregfile_128x64; do
    case " ${MODELS:-} " in
        *" $macro "*) ;;
        *) libraries+=("$lib_dir/$macro.lib") ;;
    esac
done
lib_options=()
for library in "${libraries[@]}"; do
    lib_options+=(--lib "$library")
done

parameters=()
for assignment in "$@"; do
    parameters+=(-G "$assignment")
done

# the checker refuses links and inputs in its own folder: inputs go one folder below
rm -rf "$work"
mkdir -p "$work/in"
gatesyn ref --top "$top" "${lib_options[@]}" "${parameters[@]}" -o "$work/in/golden.v" \
    --findings "$work/in/golden.findings" -f "$golden_list" > "$work/golden_ref.log" 2>&1 || exit 7
gatesyn ref --top "$top" "${lib_options[@]}" "${parameters[@]}" -o "$work/in/mutant.v" \
    --findings "$work/in/mutant.findings" -f "$mutant_list" > "$work/mutant_ref.log" 2>&1 || exit 7

# registers kept one to one, so that the proof pairs most of them at once
gatesyn --top "$top" "${lib_options[@]}" "${parameters[@]}" --period 1005 --registers keep --same-polarity \
    --keep-macros --threads "$threads" --stages "$work/in/stages" -o "$work/in/net.v" \
    -f "$mutant_list" > "$work/synth.log" 2>&1 || exit 7

clocks=${CLOCKS:-clk}
write_job() {
    local reference=$1
    local job=$2
    echo "input_paths:"
    echo "  - ['in/$reference.v', 'in/$reference.v.boxes']"
    echo "  - ['in/net.v', 'in/$reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')"
    echo "mode: replace"
    echo "reset: {${RESET:-rst_n}: 0}"
    echo "reset_cycles: 8"
    echo "golden_x: ${GOLDEN_X:-free}"
    echo "coarse_cells: true"
    echo "clock: [$(printf "'%s', " $clocks | sed 's/, $//')]"
    echo "constants: {${CONSTANTS:-}}"
    if [ "$clocks" != clk ]; then
        echo "control_rule: off"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "report_json: $job/report.json"
    echo "log_file: $job/eqcheck.log"
    echo "budget_wall_s: ${EQUIV_WALL:-900}"
}

cd "$work" || exit 7

# the netlist has to be the mutant before it can stand for it
mkdir -p netlist proof
write_job mutant netlist > netlist/job.yaml
if ! eqcheck --config netlist/job.yaml > netlist/run.log 2>&1; then
    grep "Verdict" netlist/run.log || tail -3 netlist/run.log
    echo "netlist of the mutant differs from its RTL"
    exit 6
fi

write_job golden proof > proof/job.yaml
eqcheck --config proof/job.yaml > proof/run.log 2>&1 && status=0 || status=$?
grep "Verdict" proof/run.log || tail -3 proof/run.log
exit $status
