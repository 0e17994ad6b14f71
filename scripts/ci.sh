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

mkdir -p build

# The runs of the extra bench (fullsize, ratiofull and resets) take about
# sixteen minutes of one core. They run on their own beside the other steps,
# and the function checks judge the design's own bench alone, as a release
# does: sign-off refuses --release with --only, so they read a copy of the
# configuration without the extra bench. make signoff and make release run the
# whole configuration.
mkdir -p build/ci
step rtl-change make eco-rtl
make sim-extra > build/ci/extra.log 2>&1 &
extra=$!

step model python3 model/test_model.py
step own-bench-config python3 scripts/own_bench_config.py signoff/gme_eco.toml build/ci/gme.toml
step function signoff run build/ci/gme.toml -j 14 --only lock,design,bench,coverage,mutants --out build/signoff/gme.function
step synthesis make synth
step placement make place
step equivalence make equivalence
step floorplan make check-floorplan
step stages make stage-report
step early make early
step formal make formal

extra_result() {
    wait "$extra"
    local status=$?
    grep -E '^(fullsize|ratiofull|resets) ' build/ci/extra.log || tail -20 build/ci/extra.log
    return $status
}
step extra-bench extra_result

if [ -n "$failures" ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
