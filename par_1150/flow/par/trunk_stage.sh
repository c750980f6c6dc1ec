#!/bin/bash
# Trunk stage: trunk wire that the detailed router took off M6 and M7 is routed again before the timing
# ECO reads the clock's arrivals, each round in an OpenROAD session of its own on seven threads
# (flow/par/trunk_fix.tcl says why). Rounds run while the trunk has jogs, three at most, and a last
# session takes the obstructions out and writes reports/trunk_fix.rpt. Jogs left after three rounds
# stand in the report, and the rule figures of the final database fail on them.
#
# Usage: flow/par/trunk_stage.sh <build folder>
set -u
build=$1
out=$build/trunk
start=$(date +%s)
export PAR_BUILD=$build
mkdir -p "$out/reports"
rm -f "$out/par.odb" "$out/round.txt" "$out"/round_*.log
cp "$build/drt/par.odb" "$out/par.odb.tmp" && mv "$out/par.odb.tmp" "$out/par.odb" || exit 1
rounds=0
for round in 1 2 3; do
  rm -f "$out/round.txt"
  TRUNK_ROUND=$round openroad -exit -no_init -threads 7 flow/par/trunk_fix.tcl > "$out/round_$round.log" 2>&1 \
    || { tail -20 "$out/round_$round.log"; rm -f "$out/par.odb"; exit 1; }
  state=$(cat "$out/round.txt" 2>/dev/null)
  case "$state" in
    clear) break ;;
    routed) rounds=$round ;;
    *) echo "trunk: round $round wrote no state"; rm -f "$out/par.odb"; exit 1 ;;
  esac
done
TRUNK_ROUND=clean openroad -exit -no_init -threads 1 flow/par/trunk_fix.tcl > "$out/round_clean.log" 2>&1 \
  || { tail -20 "$out/round_clean.log"; rm -f "$out/par.odb"; exit 1; }
cat "$out/reports/trunk_fix.rpt"
echo "trunk: $rounds rounds routed, $(( $(date +%s) - start )) s at 7 threads" | tee "$out/runtime.txt"
