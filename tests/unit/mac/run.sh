#!/bin/bash
# User-error datapath unit testbenches: vectors from the reference model,
# then the four-state simulator ($SIMULATE, set by tools/tools.mk) and
# Verilator.
# usage: SIMULATE='...' tests/unit/mac/run.sh
set -u
cd "$(dirname "$0")/../../.."

out=build/mac/run
mkdir -p $out

if [ -z "${SIMULATE:-}" ]; then
    echo "SIMULATE is not set: it names the four-state simulator (see tools/)"
    exit 1
fi

python3 tests/unit/mac/gen_vectors.py > $out/vectors.log 2>&1 || { cat $out/vectors.log; exit 1; }
cat $out/vectors.log

passed=0
failed=0
misses=""

# run NAME COMMAND..: passes on exit 0 with BENCH PASS as the last bench line
run() {
    local name=$1
    shift
    if "$@" > $out/$name.log 2>&1 && grep -q "^BENCH PASS" $out/$name.log && ! grep -q "BENCH FAIL" $out/$name.log; then
        passed=$((passed + 1))
        echo "$name: pass"
    else
        failed=$((failed + 1))
        misses="$misses $name"
        echo "$name: fail (log in $out/$name.log)"
    fi
}

# four-state runs
run simulate_path_1 $SIMULATE -f tests/unit/mac/path.f --top tb_path --seed 1 +hold=0
run simulate_path_2 $SIMULATE -f tests/unit/mac/path.f --top tb_path --seed 2 +hold=25
run simulate_path_3 $SIMULATE -f tests/unit/mac/path.f --top tb_path --seed 3 +hold=50
run simulate_path_all_tones $SIMULATE -f tests/unit/mac/path.f --top tb_path --seed 5 +hold=20 +all_tones
run simulate_path_one_lane $SIMULATE -f tests/unit/mac/path.f --top tb_path -G LANES=1 --seed 4 +hold=30
run simulate_budget_1 $SIMULATE -f tests/unit/mac/budget.f --top tb_budget --seed 1 +hold=0
run simulate_budget_2 $SIMULATE -f tests/unit/mac/budget.f --top tb_budget --seed 2 +hold=40
run simulate_coef_1 $SIMULATE -f tests/unit/mac/coef.f --top tb_coef --seed 1
run simulate_coef_2 $SIMULATE -f tests/unit/mac/coef.f --top tb_coef --seed 2

# two-state runs
for bench in path budget coef; do
    verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_$bench \
        -Mdir $out/verilator_$bench -o tb_$bench -f tests/unit/mac/$bench.f > $out/verilator_$bench.log 2>&1 \
        || { echo "Verilator build of tb_$bench failed (log in $out/verilator_$bench.log)"; exit 1; }
done
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_path -GLANES=1 \
    -Mdir $out/verilator_path_one_lane -o tb_path -f tests/unit/mac/path.f > $out/verilator_path_one_lane.log 2>&1 \
    || { echo "Verilator build of tb_path with one lane failed (log in $out/verilator_path_one_lane.log)"; exit 1; }
run verilator_path_1 $out/verilator_path/tb_path +hold=30
run verilator_path_one_lane $out/verilator_path_one_lane/tb_path +hold=20
run verilator_budget_1 $out/verilator_budget/tb_budget +hold=30
run verilator_coef_1 $out/verilator_coef/tb_coef

echo "$passed passed, $failed failed"
[ -n "$misses" ] && echo "misses:$misses"
[ $failed -eq 0 ]
