#!/bin/bash
set -u

out=${CLOCK_OUT:-build/clock}
levels=${CLOCK_LEVELS:-qrd_lane qrd_staging qrd_top}
corners=${CLOCK_CORNERS:-ss tt ff}
jobs=${CLOCK_JOBS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

mkdir -p "$out"
summary=$out/summary.txt
rm -f "$summary"

run() {
  local level=$1 corner=$2
  local name=$out/${level}_$corner
  # each level has its own inputs, and {view} in the block libraries stands for the corner's view
  local db=CLOCK_DB_$level spef=CLOCK_SPEF_$level sdc=CLOCK_SDC_$level libs=CLOCK_BLOCK_LIBS_$level
  local view
  case $corner in
    ss) view=slow ;;
    tt) view=typical ;;
    ff) view=fast ;;
    *) view=none ;;
  esac
  local start=$SECONDS
  rm -f "$name.rpt" "$name.log" "$name.rc" "$name.time"
  CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_REPORT=$name.rpt CLOCK_DB=${!db:-} CLOCK_SPEF=${!spef:-} \
    CLOCK_SDC=${!sdc:-} CLOCK_BLOCK_LIBS="$(echo ${!libs:-} | sed "s/{view}/$view/g")" \
    openroad -no_init -no_splash -exit scripts/clock_tree.tcl > "$name.log" 2>&1
  echo $? > "$name.rc"
  echo $((SECONDS - start)) > "$name.time"
}

for level in $levels; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run "$level" "$corner" &
  done
done
wait

failed=0
for level in $levels; do
  rm -f "$out/$level.rpt"
  for corner in $corners; do
    name=$out/${level}_$corner
    rc=$(cat "$name.rc" 2>/dev/null || echo none)
    lines=$(grep -c '^CLOCK ' "$name.log" 2>/dev/null)
    [ -f "$name.rpt" ] && cat "$name.rpt" >> "$out/$level.rpt"
    grep '^CLOCK ' "$name.log" | sed "s/^CLOCK //; s/\$/ time $(cat "$name.time")s/" >> "$summary"
    if [ "$rc" != 0 ] || [ "$lines" != 2 ] || grep -q '^Error' "$name.log"; then
      reason=$(grep -m1 -E '^(FAIL|Error)' "$name.log" 2>/dev/null | sed -E "s/^FAIL $level $corner //")
      echo "$level $corner FAIL ${reason:-openroad exited with status $rc}" >> "$summary"
      failed=$((failed + 1))
    fi
  done
done

cat "$summary"
if [ $failed -gt 0 ]; then
  echo "FAIL clock tree report: $failed of the level and corner runs failed, see $summary"
  exit 1
fi
echo "PASS clock tree report"
