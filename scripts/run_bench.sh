#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [-f FILELIST] [RUN ...]" >&2
  echo "RUN is a case name (workload) or a plusargs string (\"+test=workload +max_failures=10\")" >&2
  exit 2
}

file_list=""
while getopts "f:h" option; do
  case $option in
    f) file_list=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))

design=designs/qrd_top.json
build=build/tb
mkdir -p $build/logs

# sources and runs
if [ -n "$file_list" ]; then
  [ -f "$file_list" ] || { echo "BENCH FAIL no file list $file_list"; exit 1; }
  sources=$(grep -v '^[[:space:]]*\(#\|$\)' "$file_list" | tr '\n' ' ')
  sources="$sources tb/qrd_tb.sv"
  options=""
  period=1.25
  listed_runs=""
elif [ -f $design ]; then
  read_design() {
    python3 - "$design" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design.get("bench") or {}
what = sys.argv[2]
if what == "sources":
    print(" ".join(design["files"] + bench.get("files", ["tb/qrd_tb.sv"])))
elif what == "options":
    words = ["-I" + d for d in (design.get("inc") or []) + (bench.get("inc") or [])]
    for define in (design.get("defines") or []) + (bench.get("defines") or []):
        words.append("+define+" + define)
    print(" ".join(words))
elif what == "period":
    print(design["clocks"][0]["period_ns"])
elif what == "runs":
    for plusargs in bench.get("plusargs") or []:
        print(plusargs)
EOF
  }
  sources=$(read_design sources) || exit 1
  options=$(read_design options) || exit 1
  period=$(read_design period) || exit 1
  listed_runs=$(read_design runs) || exit 1
else
  echo "BENCH FAIL neither $design nor -f FILELIST"
  exit 1
fi

# build
echo "building the bench"
rm -rf $build/obj
if ! verilator --binary --timing -Wno-fatal -j 2 --timescale 1ns/1ps \
    --top-module qrd_tb -Mdir $build/obj $options $sources > $build/logs/build.log 2>&1; then
  grep '%Error' $build/logs/build.log | head -20
  echo "BENCH FAIL build, see $build/logs/build.log"
  exit 1
fi

# runs
runs=()
if [ $# -gt 0 ]; then
  runs=("$@")
elif [ -n "$listed_runs" ]; then
  mapfile -t runs <<< "$listed_runs"
else
  for stimulus in tests/cases/*.stim; do
    [ -f "$stimulus" ] && runs+=("$(basename "$stimulus" .stim)")
  done
fi
[ ${#runs[@]} -gt 0 ] || { echo "BENCH FAIL no runs"; exit 1; }

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  case $run in
    +*) plusargs=$run ;;
    test=*) plusargs="+$run" ;;
    *) plusargs="+test=$run" ;;
  esac
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$build/logs/$(echo "$name" | tr '=,/' '_._').log

  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 $build/obj/Vqrd_tb $plusargs +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # verilator adds its own report lines after $finish, each starting with "- "
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
     ! grep -q 'BENCH FAIL\|%Error\|%Fatal\|Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %-40s %6.1f s  %s\n' $verdict "$name" "$seconds" "$log"
  grep '^FIGURE' "$log" | sed 's/^/     /'
  [ $verdict = PASS ] || grep -m 5 'BENCH FAIL\|%Error\|%Fatal\|Assertion' "$log" | sed 's/^/     /'
done
printf 'total %.1f s, %d of %d runs failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" $failed ${#runs[@]}

[ $failed -eq 0 ]
