#!/usr/bin/env bash
# sequential equivalence of two RTL trees by Yosys and ABC's property-directed reachability:
# tests/mutants/miter.sh TOP LEFT_LIST RIGHT_LIST WORK_DIR [miter.py options]
# exits 0 when proved, 1 on a difference, 2 without an answer, 3 when a step fails
set -uo pipefail
top=$1
left=$(realpath "$2")
right=$(realpath "$3")
work=$(realpath -m "$4")
shift 4
here=$(dirname "$(realpath "$0")")
root=$(realpath "$here/../..")
cases=$root/tests/cases/mutants
limit=${PROOF_LIMIT:-1200}

# the kit's clock gate is a latch in the phased model and an enable in the other
boxes="$cases/macro_boxes.v $cases/clock_gate_box.v"
gates=
clocking=
unmap=dffunmap
for option in "$@"; do
    if [ "$option" = --phased ]; then
        boxes="$cases/macro_boxes.v"
        gates=$root/sim/ICGx1_ASAP7_75t_R.sv
        clocking=clk2fflogic
        unmap=
    fi
done

rm -rf "$work"
mkdir -p "$work"
cd "$work" || exit 3

side() {
    echo "read_verilog -lib $boxes"
    echo "read_slang --top $top $(tr '\n' ' ' < "$1") $gates"
    echo "hierarchy -top $top"
    echo "proc"
    echo "flatten"
    echo "memory -nomap"
    echo "memory_map"
    echo "opt_clean"
    echo "rename $top $2"
    echo "design -stash $2"
}
{
    side "$left" gold
    side "$right" gate
    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    echo "read_verilog -lib $boxes"
    echo "miter -equiv -flatten -make_outputs gold gate miter"
    echo "hierarchy -top miter"
    echo "$unmap"
    echo "opt_clean"
    echo "write_json miter.json"
} > build.ys
yosys -q -l build.log -s build.ys > /dev/null || exit 3

python3 "$here/miter.py" miter.json model.json harness.v "$@" | tee miter.log
[ "${PIPESTATUS[0]}" -eq 0 ] || exit 3

# undefined values are 0 on both sides
cat > model.ys <<EOF
read_json model.json
read_verilog -formal harness.v
hierarchy -top harness
proc
flatten
opt_clean
$clocking
techmap
setundef -undriven -zero
setundef -zero
opt -fast
dffunmap
setundef -init -zero
aigmap
setundef -undriven -zero
setundef -zero
opt_clean
stat
write_aiger -zinit -map model.aim model.aig
EOF
yosys -q -l model.log -s model.ys > /dev/null 2>&1 || exit 3

timeout $((limit + 600)) yosys-abc -c "read_aiger model.aig; strash; print_stats; &get; &scorr; &put; print_stats; pdr -T $limit; write_cex trace.txt" \
    > prove.log 2>&1 || true
# the search reports no answer on a model that the sweep has left without flip-flops
if grep -q "lat =     0  and =      0" prove.log; then
    yosys-abc -c "read_aiger model.aig; strash; &get; &scorr; &put; sat" >> prove.log 2>&1 || true
    grep -q "UNSATISFIABLE" prove.log && echo "Property proved by the sweep alone." >> prove.log
fi
grep -E "Property proved|was asserted|Property UNDECIDED" prove.log || echo "no answer in prove.log"
if grep -q "Property proved" prove.log; then
    exit 0
elif grep -q "was asserted" prove.log; then
    exit 1
fi
exit 2
