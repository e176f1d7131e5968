#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

levels="qrd_lane qrd_staging qrd_top"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "-- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "-- $name FAILED in $((SECONDS - start)) s"
    fi
}

mkdir -p build

# correctly rounded layers in the model
step "model quotients" python3 tests/unit/model/check_quotients.py

# the DEF filter ahead of the GDS stream
step "short wire ends" python3 tests/unit/stream/check_short_ends.py

step "power table, truncated input" make power-table-bad

# no unknown control output after reset, four-state
step "four-state simulation" tests/fourstate/run.sh

# design and bench of every level, mutants over the whole RTL
for level in $levels; do
    step "signoff $level lock,design,bench" signoff run signoff/$level.toml --only lock,design,bench --out build/signoff/ci_$level
done
step "signoff qrd_top coverage" signoff run signoff/qrd_top.toml --only coverage --out build/signoff/ci_coverage
step "signoff qrd_top mutants" signoff run signoff/qrd_top.toml --only mutants --out build/signoff/ci_mutants

# lane through scan stitching, then the floorplan and scan check
step "lane to global placement" make ci-place
step "floorplan and scan check" make ci-floorplan-check

# constraints of every level
for level in $levels; do
    step "signoff $level early" make early-$level
done

# flavour share of the synthesized levels
for level in $levels; do
    step "SLVT share $level" python3 scripts/slvt_share.py build/$level/synth/$level.v --max 28
done

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
