#!/bin/bash
# Lane unit testbench: vectors from the reference model, then the four-state
# simulator ($SIMULATE, set by tools/tools.mk) and Verilator.
# usage: SIMULATE='...' tests/unit/lane/run.sh
set -u
cd "$(dirname "$0")/../../.."

out=build/lane
list=tests/unit/lane/cfr_lane_tb.f
vectors=$out/vectors
mkdir -p $out

if [ -z "${SIMULATE:-}" ]; then
    echo "SIMULATE is not set: it names the four-state simulator (see tools/)"
    exit 1
fi

python3 tests/unit/lane/gen_lane_vectors.py $vectors || exit 1

passed=0
failed=0
misses=""

# run NAME EXPECT COMMAND..: EXPECT is pass or fail
run() {
    local name=$1
    local expect=$2
    shift 2
    if "$@" > $out/$name.log 2>&1; then
        result=pass
    else
        result=fail
    fi
    grep -h "latency\|^frames" $out/$name.log | sed "s/^/$name: /"
    if [ $result = $expect ]; then
        passed=$((passed + 1))
        echo "$name: $result, as expected"
    else
        failed=$((failed + 1))
        misses="$misses $name"
        echo "$name: $result, expected $expect (log in $out/$name.log)"
    fi
}

# register-file wrappers and their models
run simulate_regfile pass $SIMULATE -f tests/unit/lane/cfr_regfile_tb.f --top cfr_regfile_tb

# four-state runs: no gaps, the default gaps and holds, and heavy ones
run simulate_main_1 pass $SIMULATE -f $list --top cfr_lane_tb +vectors=$vectors/main +seed=1 +gaps=0 +holds=0
run simulate_main_2 pass $SIMULATE -f $list --top cfr_lane_tb +vectors=$vectors/main +seed=2
run simulate_main_3 pass $SIMULATE -f $list --top cfr_lane_tb +vectors=$vectors/main +seed=3 +gaps=60 +holds=25

# a reset in mid-frame, then the vectors again from the start
run simulate_restart pass $SIMULATE -f $list --top cfr_lane_tb +vectors=$vectors/main +seed=8 +restart=3000

# one wrong expected residual must fail the bench
run simulate_corrupt fail $SIMULATE -f $list --top cfr_lane_tb +vectors=$vectors/main +seed=4 +corrupt=1000

# full-scale samples of both signs, where a butterfly difference saturates
run simulate_extremes pass $SIMULATE -f $list --top cfr_lane_tb +vectors=$vectors/extremes +seed=5

# two-state runs
verilator --binary --timing -j 3 --timescale 1ns/1ps \
    --top-module cfr_lane_tb -Mdir $out/verilator -o cfr_lane_tb -f $list > $out/verilator.log 2>&1 \
    || { echo "Verilator build failed (log in $out/verilator.log)"; exit 1; }
run verilator_main_1 pass $out/verilator/cfr_lane_tb +vectors=$vectors/main +seed=6 +gaps=0 +holds=0
run verilator_main_2 pass $out/verilator/cfr_lane_tb +vectors=$vectors/main +seed=7 +gaps=40 +holds=15
run verilator_restart pass $out/verilator/cfr_lane_tb +vectors=$vectors/main +seed=9 +restart=700

verilator --binary --timing --timescale 1ns/1ps --top-module cfr_regfile_tb -Mdir $out/verilator_regfile \
    -o cfr_regfile_tb -f tests/unit/lane/cfr_regfile_tb.f > $out/verilator_regfile.log 2>&1 \
    || { echo "Verilator build failed (log in $out/verilator_regfile.log)"; exit 1; }
run verilator_regfile pass $out/verilator_regfile/cfr_regfile_tb

echo "$passed passed, $failed failed"
[ -n "$misses" ] && echo "misses:$misses"
[ $failed -eq 0 ]
