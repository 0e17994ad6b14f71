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

step model python3 model/test_model.py
# the full-size run takes about five minutes of one core for each mutant that
# reaches it, so the function checks get most of the machine
step function signoff run signoff/gme.toml -j 14 --only lock,design,bench,coverage,mutants --out build/signoff/gme.function
step synthesis make synth
step placement make place
step equivalence make equivalence
step floorplan make check-floorplan
step stages make stage-report
step early make early
step formal make formal

if [ -n "$failures" ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
