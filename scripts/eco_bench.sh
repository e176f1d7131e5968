#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [-c CASES] ECO_BUILD [RUN ...]" >&2
  echo "runs the testbench on the patched RTL in ECO_BUILD/rtl against the traces in CASES" >&2
  echo "(ECO_BUILD/cases by default); RUN is a case name, all cases by default" >&2
  exit 2
}

cases=""
while getopts "c:h" option; do
  case $option in
    c) cases=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 1 ] || usage
eco=$1
shift
cases=$(realpath -m "${cases:-$eco/cases}")
[ -d "$eco/rtl" ] || { echo "BENCH FAIL no patched RTL in $eco/rtl"; exit 1; }
[ -d "$cases" ] || { echo "BENCH FAIL no cases in $cases"; exit 1; }

# the base bench's file list, with every RTL file taken from the patched copy
sources=$(python3 - designs/qrd_top.json "$eco" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
files = design["files"] + design["bench"]["files"]
print(" ".join(sys.argv[2] + "/" + f if f.startswith("rtl/") else f for f in files))
EOF
) || exit 1

build=$eco/tb
mkdir -p $build/logs
echo "building the bench on $eco/rtl"
rm -rf $build/obj
if ! verilator --binary --timing -Wno-fatal -j 2 --timescale 1ns/1ps \
    --top-module qrd_tb -Mdir $build/obj $sources > $build/logs/build.log 2>&1; then
  grep '%Error' $build/logs/build.log | head -20
  echo "BENCH FAIL build, see $build/logs/build.log"
  exit 1
fi

# the bench opens tests/cases/NAME.*, so each run starts in a folder that points there
work=$build/run
mkdir -p $work/tests
ln -sfn "$cases" $work/tests/cases
binary=$(realpath $build/obj/Vqrd_tb)

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  for stimulus in "$cases"/*.stim; do
    [ -f "$stimulus" ] && runs+=("$(basename "$stimulus" .stim)")
  done
fi
[ ${#runs[@]} -gt 0 ] || { echo "BENCH FAIL no runs"; exit 1; }

failed=0
for run in "${runs[@]}"; do
  log=$(realpath $build/logs)/$run.log
  start=$(date +%s.%N)
  (cd $work && timeout 600 "$binary" +test=$run +period_ns=1.25 > "$log" 2>&1)
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
     ! grep -q 'BENCH FAIL\|%Error\|%Fatal\|Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %-22s %6.1f s  %s\n' $verdict "$run" "$seconds" "$log"
  [ $verdict = PASS ] || grep -m 5 'BENCH FAIL\|%Error\|%Fatal\|Assertion\|mismatch' "$log" | sed 's/^/     /'
done
echo "eco bench against $cases: $((${#runs[@]} - failed)) passed, $failed failed"

[ $failed -eq 0 ]
