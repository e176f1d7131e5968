#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

[ $# -eq 1 ] || { echo "usage: $0 ECO_BUILD" >&2; exit 2; }
eco=$1
[ -d "$eco/rtl" ] || { echo "LINT FAIL no patched RTL in $eco/rtl"; exit 1; }
mkdir -p $eco/lint

lane_files() {
  ls $1/rtl/lane/*.v $1/rtl/common/*.v $1/rtl/models/*.v
}

# warnings by kind and file, without line numbers, so that moved lines compare equal
lint() {
  verilator --lint-only -Wall -Wno-fatal --top-module qrd_lane $(lane_files $1) 2>&1 |
    grep -E '^%(Warning|Error)' | sed -E "s#^(%[A-Za-z-]+): $1/#\1: #; s#:[0-9]+:[0-9]+:#:#" | sort -u
}

failed=0
lint . > $eco/lint/base.txt
lint $eco > $eco/lint/eco.txt
if grep -q '^%Error' $eco/lint/eco.txt; then
  grep '^%Error' $eco/lint/eco.txt | head -20
  echo "LINT FAIL errors in the patched lane"
  failed=1
elif ! diff $eco/lint/base.txt $eco/lint/eco.txt > $eco/lint/new.txt; then
  grep '^>' $eco/lint/new.txt | head -20
  echo "LINT FAIL the patched lane has warnings that the base lane has not"
  failed=1
else
  echo "lint: patched lane has no error and no warning beyond the base lane's $(wc -l < $eco/lint/base.txt)"
fi

# elaboration as synthesis reads it, and the flop bits of both lanes
flops() {
  yosys -l $2 -p "read_slang --top qrd_lane --ignore-assertions $(lane_files $1 | tr '\n' ' '); \
      hierarchy -check -top qrd_lane; proc; flatten; opt_clean; stat -width" > /dev/null 2>&1 || return 1
  grep -E '^ +[0-9]+ +\$dff_[0-9]+$' $2 | awk '{ split($2, kind, "_"); bits += $1 * kind[2] } END { print bits + 0 }'
}

if base_flops=$(flops . $eco/lint/yosys_base.log) && eco_flops=$(flops $eco $eco/lint/yosys_eco.log); then
  echo "yosys: patched lane elaborates, $eco_flops bits in flop cells against $base_flops in the base lane"
else
  tail -5 $eco/lint/yosys_eco.log
  echo "LINT FAIL yosys could not read a lane"
  failed=1
fi

[ $failed -eq 0 ]
