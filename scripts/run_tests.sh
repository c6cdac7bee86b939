#!/usr/bin/env bash
# The project's test command (make test): every check that CI runs, with a count at the end.
set -u
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
passed=0
failed=0
failures=""

run_check() {
    local name="$1"
    shift
    echo "=== $name: $*"
    if "$@"; then
        echo "=== $name: passed"
        passed=$((passed + 1))
    else
        echo "=== $name: FAILED"
        failed=$((failed + 1))
        failures="$failures $name"
    fi
}

# A signoff run passes here when its verdict line is PASS, OPEN or PARTIAL
signoff_check() {
    local log="$1"
    shift
    signoff "$@" 2>&1 | tee "$log"
    tail -1 "$log" | grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

mkdir -p build/test

run_check model bash -c "cd model && python3 -m unittest -q test_model"

run_check documents bash -c 'for file in doc/*.rst runs/*.rst; do python3 -m docutils --report=2 --halt=2 "$file" /dev/null || exit 1; done'

run_check reset_xcheck bash scripts/reset_xcheck.sh

run_check function signoff_check build/test/function.log \
    run signoff/bobbinet.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci_function

run_check flow make ci-flow THREADS="$threads"

run_check early signoff_check build/test/early.log \
    run signoff/bobbinet.toml --early build/bobbinet/5_1_scan_stitch.odb -j "$threads" --out build/signoff/ci_early

echo "failed checks:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
