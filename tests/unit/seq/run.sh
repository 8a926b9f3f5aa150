#!/bin/bash
# Sequencer unit testbench with stand-ins for the lanes, the MAC array and
# the budget unit: the four-state simulator ($SIMULATE, see tools/) and
# Verilator, with two lanes and with one.
# usage: SIMULATE='...' tests/unit/seq/run.sh
set -u
cd "$(dirname "$0")/../../.."

out=build/seq/run
list=tests/unit/seq/files.f
mkdir -p $out

if [ -z "${SIMULATE:-}" ]; then
    echo "SIMULATE is not set: it names the four-state simulator (see tools/)"
    exit 1
fi

passed=0
failed=0
misses=""

# run NAME EXPECT COMMAND..: EXPECT is pass or fail; a pass needs BENCH PASS
run() {
    local name=$1
    local expect=$2
    shift 2
    if "$@" > $out/$name.log 2>&1 && grep -q "^BENCH PASS" $out/$name.log && ! grep -q "BENCH FAIL" $out/$name.log; then
        result=pass
    else
        result=fail
    fi
    grep -h "^symbol cycles\|^lane 0 frames\|^read issue\|^hold cycles" $out/$name.log | sed "s/^/$name: /"
    if [ $result = $expect ]; then
        passed=$((passed + 1))
        echo "$name: $result, as expected"
    else
        failed=$((failed + 1))
        misses="$misses $name"
        echo "$name: $result, expected $expect (log in $out/$name.log)"
    fi
}

# four-state runs
for lanes in 2 1; do
    sim="$SIMULATE -f $list --top seq_tb -G LANES=$lanes"
    run simulate_${lanes}_basic pass $sim --seed 1 +test=basic
    run simulate_${lanes}_stress pass $sim --seed 2 +test=stress +bubble=30 +stall=50
    run simulate_${lanes}_deep pass $sim --seed 3 +test=stress +bubble=10 +stall=20 +engine_delay=24 +clip_delay=24
    run simulate_${lanes}_framing pass $sim --seed 4 +test=framing +bubble=10
    run simulate_${lanes}_ecc pass $sim --seed 5 +test=ecc +stall=20
done

# checks that must fail: a wrong expected beat, a lane deeper than the
# schedule allows, and lane 1 so late that both lanes give distortion at once
sim="$SIMULATE -f $list --top seq_tb"
run simulate_corrupt fail $sim --seed 6 +test=basic +corrupt=1000
run simulate_too_deep fail $sim --seed 7 +test=basic +engine_delay=30 +clip_delay=30
run simulate_collide fail $sim --seed 8 +test=basic +engine_delay=45 +clip_delay=1 +engine_delay1=1

# two-state runs
for lanes in 2 1; do
    verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-WIDTH -GLANES=$lanes \
        --top-module seq_tb -Mdir $out/verilator_$lanes -o seq_tb -f $list > $out/verilator_$lanes.log 2>&1 \
        || { echo "Verilator build failed (log in $out/verilator_$lanes.log)"; exit 1; }
    bin=$out/verilator_$lanes/seq_tb
    run verilator_${lanes}_basic pass $bin +verilator+seed+11 +test=basic
    run verilator_${lanes}_stress pass $bin +verilator+seed+12 +test=stress +bubble=20 +stall=70
    run verilator_${lanes}_framing pass $bin +verilator+seed+13 +test=framing
    run verilator_${lanes}_ecc pass $bin +verilator+seed+14 +test=ecc
done

echo "$passed passed, $failed failed"
[ -n "$misses" ] && echo "misses:$misses"
[ $failed -eq 0 ]
