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
# A session that stops on pins without access points ends with status 3 and names, in
# next_session.txt, the nets to route again and the session number; the next session starts here.
run_round() {
  local round=$1 log=$out/round_$1.log status nets attempt
  rm -f "$out/next_session.txt"
  unset TRUNK_ACCESS_NETS TRUNK_ATTEMPT
  while :; do
    TRUNK_ROUND=$round openroad -exit -no_init -threads 7 flow/par/trunk_fix.tcl > "$log" 2>&1
    status=$?
    if [ "$status" -ne 3 ] || [ ! -s "$out/next_session.txt" ]; then
      unset TRUNK_ACCESS_NETS TRUNK_ATTEMPT
      [ "$status" -eq 0 ] || tail -20 "$log"
      return "$status"
    fi
    read -r nets attempt < "$out/next_session.txt"
    rm -f "$out/next_session.txt"
    tail -1 "$log"
    export TRUNK_ACCESS_NETS=$nets TRUNK_ATTEMPT=$attempt
    log=$out/round_${round}_session_$attempt.log
  done
}
for round in 1 2 3; do
  rm -f "$out/round.txt"
  run_round "$round" || { rm -f "$out/par.odb"; exit 1; }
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
