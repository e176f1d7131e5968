#!/usr/bin/env bash
# four-state simulation of qrd_top from unknown flops: every control output
# must be known once reset has acted. FOURSTATE_RTL names another RTL tree
# (the ECO revision's patched copy), FOURSTATE_OUT another build folder.
set -u
cd "$(dirname "$0")/../.."
rtl=${FOURSTATE_RTL:-rtl}
out=${FOURSTATE_OUT:-build/fourstate}
mkdir -p $out
files=$(ls $rtl/common/*.v $rtl/lane/*.v $rtl/staging/*.v $rtl/top/*.v rtl/models/*.v)
iverilog -g2012 -gno-assertions -o $out/sim -s fourstate_tb tests/fourstate/fourstate_tb.v $files \
    > $out/build.log 2>&1 || { cat $out/build.log; echo "0 passed, 1 failed: build"; exit 1; }
vvp -n $out/sim > $out/sim.log 2>&1
status=$?
cat $out/sim.log | tail -8
grep -q "^1 passed, 0 failed" $out/sim.log && [ $status -eq 0 ]
