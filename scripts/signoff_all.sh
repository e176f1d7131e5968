#!/usr/bin/env bash
# every level from its sources to GDS, then signoff and the project's own checks;
# a failing step is listed and the rest still run.
#
# The partitions are built side by side once the lane's floorplan, which the
# staging pins read, is there; each level's sign-off starts as soon as its
# layout is done. The ECO revision of the lane is laid onto the base lane as
# soon as that is routed, beside staging and the top's build. The own checks
# of both revisions run before the two tops' sign-off runs, which run side by
# side at the end, followed by the hand-off views of both revisions.
set -u
cd "$(dirname "$0")/.."

threads=${PNR_THREADS:-8}
part_threads=${PART_THREADS:-7}
cores=${SIGNOFF_CORES:-4}
top_cores=${SIGNOFF_TOP_CORES:-7}
# SIGNOFF_RECORD=1 writes each run's figures to runs/signoff.csv in place of
# comparing them, for the first run after a change that moves them
record=${SIGNOFF_RECORD:+--record}
# a configuration with no figures in runs/signoff.csv yet is recorded by its
# first run, since there is nothing to compare it against
record_for() {
    if [ -n "$record" ] || ! grep -q "^$1," runs/signoff.csv; then
        echo --record
    fi
}
logs=build/signoff-steps
mkdir -p $logs
rm -f $logs/*.status

# a step in the foreground, its status kept in a file
step() {
    local name=$1
    shift
    local file=$logs/${name// /_}
    echo "== $(date +%T) $name"
    if "$@" > $file.log 2>&1; then
        echo "-- $(date +%T) $name passed"
        echo passed > $file.status
    else
        echo "-- $(date +%T) $name FAILED (log $file.log)"
        tail -15 $file.log | sed 's/^/   /'
        echo FAILED > $file.status
    fi
}

# a step in the background; wait_for waits for it
declare -A pids
background() {
    local name=$1
    step "$@" &
    pids[$name]=$!
}
wait_for() {
    local name
    for name in "$@"; do
        wait ${pids[$name]}
    done
}
passed() {
    [ "$(cat $logs/${1// /_}.status 2>/dev/null)" = passed ]
}

# a partition to GDS, then its views, one corner a session, side by side
layout() {
    make final-$1 PNR_THREADS=$part_threads && make -j 3 abstract-$1
}

# layouts of the partitions, side by side
step "synthesis" make synth
step "lane floorplan" make floorplan-lane PNR_THREADS=$part_threads
background "lane to GDS" layout lane
# two makes rewrite a stage's checksum file when they walk to it, so the second
# starts once the first has passed the lane's floorplan
sleep 60
background "staging to GDS" layout staging

wait_for "lane to GDS"
background "signoff qrd_lane" signoff run $(record_for qrd_lane) -j $cores signoff/qrd_lane.toml
# the ECO revision of the lane, on the routed base lane
if passed "lane to GDS"; then
    background "ECO lane to GDS" make eco-layout-lane eco-synth-lane eco-designs PNR_THREADS=$part_threads
else
    echo "ECO lane to GDS not run: the base lane has no layout" > $logs/ECO_lane_to_GDS.log
    echo FAILED > $logs/ECO_lane_to_GDS.status
fi
wait_for "staging to GDS"
background "signoff qrd_staging" signoff run $(record_for qrd_staging) -j $cores signoff/qrd_staging.toml

# the top, beside the ECO lane's layout
background "top to GDS" make final-top PNR_THREADS=$threads
wait_for "top to GDS"
step "layout pictures" make pnr-images
background "four-state simulation" tests/fourstate/run.sh
background "scan shift simulation" make scan-sim
background "flat timing" make flat-timing

# the ECO lane's sign-off and the ECO top
[ -n "${pids[ECO lane to GDS]:-}" ] && wait_for "ECO lane to GDS"
if passed "ECO lane to GDS"; then
    background "signoff qrd_lane_eco" signoff run $(record_for qrd_lane_eco) -j $cores signoff/qrd_lane_eco.toml
    step "ECO top views and GDS" make -j 3 eco-abstract-lane eco-top
else
    echo FAILED > $logs/signoff_qrd_lane_eco.status
    echo "-- signoff qrd_lane_eco not run: the ECO lane has no layout"
fi

# the own checks of both revisions ahead of the tops' sign-off runs, since
# flat timing's sessions beside both of them ran the machine out of memory
wait_for "four-state simulation" "scan shift simulation" "flat timing"
step "clock tree report" make clock-report
step "routed cells and SLVT share" make report-routed
step "utilization and channels" make report-floor
step "rotation loop slack" make loop-slack
step "four-state simulation, ECO" make fourstate-eco
if passed "ECO lane to GDS"; then
    step "scan shift simulation, ECO" make scan-sim-eco
    step "flat timing, ECO" make flat-timing-eco
    step "rotation loop slack, ECO" make loop-slack-eco
else
    echo FAILED > $logs/scan_shift_simulation,_ECO.status
    echo FAILED > $logs/flat_timing,_ECO.status
    echo FAILED > $logs/rotation_loop_slack,_ECO.status
fi

# both tops side by side, once the partitions' runs have ended
wait_for "signoff qrd_lane" "signoff qrd_staging"
[ -n "${pids[signoff qrd_lane_eco]:-}" ] && wait_for "signoff qrd_lane_eco"
background "signoff qrd_top" signoff run $(record_for qrd_top) -j $top_cores signoff/qrd_top.toml
if passed "ECO top views and GDS"; then
    background "signoff qrd_top_eco" signoff run $(record_for qrd_top_eco) -j $top_cores signoff/qrd_top_eco.toml
else
    echo FAILED > $logs/signoff_qrd_top_eco.status
    echo "-- signoff qrd_top_eco not run: the ECO top has no GDS"
fi
wait_for "signoff qrd_top"
[ -n "${pids[signoff qrd_top_eco]:-}" ] && wait_for "signoff qrd_top_eco"
step "worst paths" make worst-paths
step "hand-off views" make -j 3 handoff
if passed "hand-off views"; then
    step "hand-off views against the layout" make check-views VIEWS_JOBS=3
    step "hand-off views against the layout, ECO" make check-views-eco VIEWS_JOBS=3
else
    echo FAILED > "$logs/hand-off_views_against_the_layout.status"
    echo FAILED > "$logs/hand-off_views_against_the_layout,_ECO.status"
fi

echo
failures=0
for file in $logs/*.status; do
    if [ "$(cat $file)" != passed ]; then
        name=$(basename $file .status)
        echo "failed: ${name//_/ }"
        failures=$((failures + 1))
    fi
done
echo "make signoff: $failures steps failed"
[ $failures -eq 0 ]
