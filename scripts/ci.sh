#!/usr/bin/env bash
# the checks of every landing; each step is a make target or a sign-off run
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# steps of one part in order, logged to build/ci/NAME.log, each result a line
# of build/ci/NAME.results
chain() {
    local name=$1
    shift
    : > "build/ci/$name.results"
    local target
    for target in "$@"; do
        local start=$SECONDS
        echo "=== $name $target" >> "build/ci/$name.log"
        if make PART="$name" "$target" >> "build/ci/$name.log" 2>&1; then
            echo "pass $target $((SECONDS - start))" >> "build/ci/$name.results"
        else
            echo "FAIL $target $((SECONDS - start))" >> "build/ci/$name.results"
        fi
    done
}

chain_steps() {
    local name=$1
    local result target seconds
    while read -r result target seconds; do
        if [ "$result" = pass ]; then
            passed=$((passed + 1))
            echo "=== $target ($name) passed in $seconds s"
        else
            failed=$((failed + 1))
            failures="$failures $target($name)"
            echo "=== $target ($name) FAILED in $seconds s"
        fi
    done < "build/ci/$name.results"
    if [ "$(wc -l < "build/ci/$name.results")" -ne "$(wc -w <<< "$flow_steps")" ]; then
        failed=$((failed + 1))
        failures="$failures flow($name)"
        echo "=== flow ($name) FAILED: not every step ran"
    fi
}

mkdir -p build/ci
rm -f build/ci/*.log build/ci/*.results

# The runs of the extra bench take about twenty minutes of one core, so they
# run on their own beside the other steps. Both parts have the same RTL, so
# one simulator build runs the extra bench of each.
step rtl-change make eco-rtl
step grade-rtl make PART=1g33 grade-rtl
make sim-extra EXTRA_RUNS="fullsize ratiofull resets resetaxi" > build/ci/extra.log 2>&1 &
extra=$!
# the 1.33 GHz grade has RTL of its own, so its extra bench has its own build
{ make PART=1g33 sim-extra && make PART=1g33 sim-stress; } > build/ci/extra_1g33.log 2>&1 &
extra_1g33=$!
# the stress bench on the revision's RTL
make sim-stress > build/ci/stress.log 2>&1 &
stress=$!

step model python3 model/test_model.py

# Sign-off refuses --release together with --only, so the function checks read
# copies of the configurations without their extra bench, and judge the
# design's own bench alone, as a release does. The mutant draw runs on the
# 1.2 GHz grade's configuration; the 1.1 GHz part's bench, coverage and lock
# run on its own, and the square slot's and the 128-bit RAM part's lock and
# bench on their own.
step own-bench-config python3 scripts/own_bench_config.py signoff/gme_eco.toml build/ci/gme.toml
step own-bench-config-1g2 python3 scripts/own_bench_config.py signoff/gme_1g2.toml build/ci/gme_1g2.toml
step own-bench-config-square python3 scripts/own_bench_config.py signoff/gme_square.toml build/ci/gme_square.toml
step own-bench-config-ram128 python3 scripts/own_bench_config.py signoff/gme_ram128.toml build/ci/gme_ram128.toml
step own-bench-config-1g33 python3 scripts/own_bench_config.py signoff/gme_1g33.toml build/ci/gme_1g33.toml
step function-1g2 signoff run build/ci/gme_1g2.toml -j 14 --only lock,design,bench,coverage,mutants \
    --out build/signoff/gme_1g2.function
step function-1g1 signoff run build/ci/gme.toml -j 14 --only lock,design,bench,coverage \
    --out build/signoff/gme.function
step function-square signoff run build/ci/gme_square.toml -j 14 --only lock,design,bench \
    --out build/signoff/gme_square.function
step function-ram128 signoff run build/ci/gme_ram128.toml -j 14 --only lock,design,bench \
    --out build/signoff/gme_ram128.function
step function-1g33 signoff run build/ci/gme_1g33.toml -j 14 --only lock,design,bench,coverage,mutants \
    --out build/signoff/gme_1g33.function

# each part's flow through placement, side by side
flow_steps="synth place equivalence check-floorplan stage-report early"
chain 1g1 $flow_steps &
flow_1g1=$!
chain 1g2 $flow_steps &
flow_1g2=$!
chain square $flow_steps &
flow_square=$!
chain ram128 $flow_steps &
flow_ram128=$!
chain 1g33 $flow_steps &
flow_1g33=$!
wait "$flow_1g1" "$flow_1g2" "$flow_square" "$flow_ram128" "$flow_1g33"
chain_steps 1g1
chain_steps 1g2
chain_steps square
chain_steps ram128
chain_steps 1g33
grep -E '^(PASS|FAIL|floorplan check|stage|floor|SIGNOFF)' build/ci/1g1.log build/ci/1g2.log build/ci/square.log build/ci/ram128.log build/ci/1g33.log

step formal make formal

extra_result() {
    wait "$extra"
    local status=$?
    grep -E '^(fullsize|ratiofull|resets|resetaxi) ' build/ci/extra.log || tail -20 build/ci/extra.log
    return $status
}
step extra-bench extra_result

extra_result_1g33() {
    wait "$extra_1g33"
    local status=$?
    grep -E '^(fullsize|ratiofull|resetaxi|chain|treadywalk|arreadywalk|rgaps|resetread|resetmatch|shortzero|shortratio|nearlanes) ' \
        build/ci/extra_1g33.log || tail -20 build/ci/extra_1g33.log
    return $status
}
step extra-bench-1g33 extra_result_1g33

stress_result() {
    wait "$stress"
    local status=$?
    grep -E '^(chain|treadywalk|arreadywalk|rgaps|resetread|resetmatch|shortzero|shortratio|nearlanes) ' build/ci/stress.log \
        || tail -20 build/ci/stress.log
    return $status
}
step stress-bench stress_result

if [ -n "$failures" ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
