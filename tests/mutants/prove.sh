#!/usr/bin/env bash
# proofs of the mutant survivors; exits non-zero unless every row ends as its second field says
# tests/mutants/prove.sh [ROW ...]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${BUILD:-$root/build}")/mutants
cases=$root/tests/cases/mutants
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=${TMPDIR:-/tmp}

# shadow_gate_clock goes in two steps through a model of ctx_array whose rising-edge readers
# see the shadow as the early load leaves it (shadow_gate_clock.view): the mutant against that
# model on both clock edges, then the model against the original in the partition
shadow_cuts="--cut u_rate_estimator.g_lane*.u_lane.sum --cut u_rate_estimator.g_lane*.u_lane.result_data"
shadow_cuts+=" --cut u_snapshot_unit.u_outgoing.u_macro.memory*"
shadow_free=""
for wire in take_req take_ctu send_req send_row ctx_wr_en ctx_wr_idx ctx_wr_state init_start init_qp init_type load_req load_tag; do
    shadow_free+=" --free $wire"
done

# snapshot_in_enable holds only behind a sender that keeps the credit rule and with no
# load request in test mode; each .free row drops one of the two and must differ
snapshot_files="snapshot_credit_sender.sv fakeram7_64x28.sv"

# row | expected | engine | top | left tree | right tree | added files | options
rows=$(cat <<EOF
byte_packer_run_after_first | proved | checker | byte_packer | rtl | byte_packer_run_after_first | |
rate_lane_s1_first | proved | checker | rate_lane | rtl | rate_lane_s1_first | |
sequencer_run_position | proved | checker | binarizer_sequencer | rtl | sequencer_run_position | |
control_byte_packer_bit1 | differs | checker | byte_packer | rtl | control_byte_packer_bit1 | |
packer_pending_closed | differs | checker | binarizer_packer | rtl | packer_pending_closed | |
decode_new_rows | proved | search | decode_legal_split | rtl | decode_new_rows | decode_legal_split.sv |
decode_new_rows.module | differs | search | binarizer_decode | rtl | decode_new_rows | |
shadow_gate_clock.view | proved | search | ctx_array | shadow_gate_clock | shadow_gate_clock.view | | --phased --constant scan_en=0
shadow_gate_clock.original | differs | search | ctx_array | shadow_gate_clock | rtl | | --phased --constant scan_en=0
shadow_gate_clock | proved | search | cabac_partition | rtl | shadow_gate_clock.view | fakeram7_64x28.sv | --constant scan_en=0 $shadow_cuts $shadow_free
snapshot_in_enable | proved | search | snapshot_credit_sender | rtl | snapshot_in_enable | $snapshot_files |
snapshot_in_enable.free_sender | differs | search | snapshot_credit_sender | rtl | snapshot_in_enable | $snapshot_files | --free sent
snapshot_in_enable.free_load | differs | search | snapshot_credit_sender | rtl | snapshot_in_enable | $snapshot_files | --free load_wanted
control_snapshot_load_read | differs | search | snapshot_credit_sender | rtl | control_snapshot_load_read | $snapshot_files |
EOF
)

# a patched copy of rtl/, or the original
tree() {
    local patch=$1
    if [ "$patch" = rtl ]; then
        echo "$root"
        return
    fi
    if [ ! -d "$build/$patch/rtl" ]; then
        mkdir -p "$build/$patch"
        cp -r "$root/rtl" "$build/$patch/rtl"
        patch -s -p1 -d "$build/$patch" < "$cases/$patch.patch" || return 1
    fi
    echo "$build/$patch"
}

file_list() {
    local base=$1 target=$2
    shift 2
    sed "s|^|$base/|" "$root/rtl/cabac_partition.f" > "$target"
    for file in "$@"; do
        echo "$cases/$file" >> "$target"
    done
}

mkdir -p "$build/proof"
for patch in "$cases"/*.patch; do
    rm -rf "$build/$(basename "$patch" .patch)"
done

passed=0
failed=0
while IFS='|' read -r name expected engine top left right files options; do
    name=$(echo $name)
    if [ $# -gt 0 ] && [[ ! " $* " == *" $name "* ]]; then
        continue
    fi
    expected=$(echo $expected)
    engine=$(echo $engine)
    top=$(echo $top)
    work=$build/proof/$name
    rm -rf "$work"
    mkdir -p "$work"
    if ! left_tree=$(tree $(echo $left)) || ! right_tree=$(tree $(echo $right)); then
        echo "mutants: $name: a patch does not apply"
        failed=$((failed + 1))
        continue
    fi
    file_list "$left_tree" "$work/left.f" $files
    file_list "$right_tree" "$work/right.f" $files

    # the options hold wildcards for the prover, not for the shell
    set -f
    case $engine in
        checker)
            timeout 3600 "$root/tools/mutant_equiv.sh" "$top" "$work/left.f" "$work/right.f" "$work/run" \
                > "$work/result.log" 2>&1
            status=$?
            ;;
        search)
            timeout 7200 "$root/tests/mutants/miter.sh" "$top" "$work/left.f" "$work/right.f" "$work/run" $options \
                > "$work/result.log" 2>&1
            status=$?
            ;;
        *)
            echo "mutants: $name: engine $engine unknown"
            status=9
            ;;
    esac
    set +f

    case $status in
        0) outcome=proved ;;
        1) outcome=differs ;;
        *) outcome="no answer ($status)" ;;
    esac
    if [ "$outcome" = "$expected" ]; then
        passed=$((passed + 1))
        echo "mutants: $name $outcome, as expected"
    else
        failed=$((failed + 1))
        echo "mutants: $name $outcome, expected $expected"
        tail -5 "$work/result.log"
    fi
    grep -h -E "Verdict|Property proved|was asserted|UNDECIDED" "$work/result.log" | cut -c1-240 | sed 's/^/  /'
done <<< "$rows"

echo "mutants: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
