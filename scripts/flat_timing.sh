#!/bin/bash
set -u

out=${FLAT_OUT:-build/flat}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-ss tt ff}
jobs=${FLAT_JOBS:-4}
unannotated_max=${FLAT_UNANNOTATED_MAX:-10}
setup_corners=${FLAT_SETUP_CORNERS:-ss tt}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLAT_TOP FLAT_NETLISTS FLAT_TOP_SPEF FLAT_BLOCK_SPEFS

mkdir -p "$out"
summary=$out/summary.txt
rm -f "$summary"

run() {
  local mode=$1 corner=$2
  local name=$out/${mode}_$corner
  local start=$SECONDS
  rm -f "$name.rpt" "$name.log" "$name.rc" "$name.time"
  # {mode} in FLAT_SDC stands for the mode
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORT=$name.rpt FLAT_SDC=${FLAT_SDC//\{mode\}/$mode} \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$name.log" 2>&1
  echo $? > "$name.rc"
  echo $((SECONDS - start)) > "$name.time"
}

# one session a mode and corner, at most $jobs at once
for mode in $modes; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run "$mode" "$corner" &
  done
done
wait

number='-?[0-9]+(\.[0-9]+)?'
pattern="^SUMMARY ([a-z]+) ([a-z]+) setup_wns ($number) setup_tns ($number) setup_violations ([0-9]+) setup_crossing ($number|n/a) hold_wns ($number) hold_tns ($number) hold_violations ([0-9]+) hold_crossing ($number|n/a) unannotated ([0-9]+)$"

failed=0
for mode in $modes; do
  for corner in $corners; do
    name=$out/${mode}_$corner
    rc=$(cat "$name.rc" 2>/dev/null || echo none)
    seconds=$(cat "$name.time" 2>/dev/null || echo 0)
    reasons=()
    line=$(grep '^SUMMARY' "$name.log" 2>/dev/null)
    if [ "$rc" != 0 ]; then
      reason=$(grep -m1 -E '^(FAIL|Error)' "$name.log" 2>/dev/null | sed -E "s/^FAIL $mode $corner //")
      reasons+=("${reason:-sta exited with status $rc}")
    elif grep -q '^Error' "$name.log"; then
      reasons+=("tool error: $(grep -m1 '^Error' "$name.log")")
    elif [ "$(grep -c '^SUMMARY' "$name.log")" != 1 ] || [[ ! $line =~ $pattern ]]; then
      reasons+=("cannot parse the summary line")
    else
      # BASH_REMATCH holds each figure and, after it, its fraction
      setup_wns=${BASH_REMATCH[3]}
      setup_crossing=${BASH_REMATCH[8]}
      hold_wns=${BASH_REMATCH[10]}
      hold_crossing=${BASH_REMATCH[15]}
      unannotated=${BASH_REMATCH[17]}
      if [[ " $setup_corners " == *" $corner "* ]]; then
        [[ $setup_wns == -* ]] && reasons+=("setup slack $setup_wns ps")
        [[ $setup_crossing == -* ]] && reasons+=("setup slack across a boundary $setup_crossing ps")
      fi
      [[ $hold_wns == -* ]] && reasons+=("hold slack $hold_wns ps")
      [[ $hold_crossing == -* ]] && reasons+=("hold slack across a boundary $hold_crossing ps")
      [ "$unannotated" -gt "$unannotated_max" ] && reasons+=("$unannotated unannotated nets, more than $unannotated_max")
    fi

    figures=${line#SUMMARY $mode $corner}
    if [ ${#reasons[@]} -eq 0 ]; then
      verdict=PASS
    else
      verdict="FAIL $(IFS=';'; echo "${reasons[*]}" | sed 's/;/; /g')"
      failed=$((failed + 1))
    fi
    echo "$mode $corner${figures:+$figures} time ${seconds}s $verdict" >> "$summary"
  done
done

cat "$summary"
if [ $failed -gt 0 ]; then
  echo "FAIL flat timing: $failed of the mode and corner runs failed, see $summary"
  exit 1
fi
echo "PASS flat timing"
