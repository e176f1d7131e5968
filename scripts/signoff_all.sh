#!/usr/bin/env bash
# every level from its sources to GDS, then signoff and the project's own checks;
# a failing step is listed and the rest still run
set -u
cd "$(dirname "$0")/.."

threads=${PNR_THREADS:-8}
levels="qrd_lane qrd_staging qrd_top"
failures=()

step() {
    local name=$1
    shift
    echo "== $(date +%T) $name"
    if "$@"; then
        echo "-- $(date +%T) $name passed"
    else
        echo "-- $(date +%T) $name FAILED"
        failures+=("$name")
    fi
}

# layouts
step "synthesis" make synth
step "lane to GDS" make final-lane abstract-lane PNR_THREADS=$threads
step "staging to GDS" make final-staging abstract-staging PNR_THREADS=$threads
step "top to GDS" make final-top PNR_THREADS=$threads
step "layout pictures" make pnr-images

# sign-off, partitions first since the top reads their reports
for level in $levels; do
    step "signoff $level" signoff run signoff/$level.toml
done

# own checks
step "four-state simulation" tests/fourstate/run.sh
step "scan shift simulation" make scan-sim
step "flat timing" make flat-timing
step "clock tree report" make clock-report
step "routed cells and SLVT share" make report-routed

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "make signoff: ${#failures[@]} steps failed"
[ ${#failures[@]} -eq 0 ]
