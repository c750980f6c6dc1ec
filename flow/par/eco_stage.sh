#!/bin/bash
# Timing ECO stage on the routed database: flow/par/eco.tcl in rounds, on eight threads.
#
# Round 1 reads the trunk stage's routed database and repairs hold to 7 ps above the 5 ps target, with 20
# router iterations for the new buffers. If the router leaves violations, round 1 runs again with
# violations alone repaired, and its first attempt is kept in eco/target. While hold reads under the
# round goal in either mode after a round (eco/hold.txt, which the round writes), the next round starts
# from that round's database, kept in eco_rounds/<n>, three rounds at most. A later round whose
# router fails gives way to the previous round's database, which sign-off then judges.
#
# Usage: flow/par/eco_stage.sh <build folder>
set -u
build=$1
out=$build/eco
rounds=$build/eco_rounds
# The round goal lies 1.5 ps above the 5 ps target: the first build with rounds read 5.60 ps here
# and 4.53 ps in sign-off's extraction (u_xbar.g_output[0].upper[3]_reg/D).
target=${ECO_ROUND_GOAL:-6.5}
export ECO_ROUND_GOAL=$target
max_rounds=3
start=$(date +%s)

# A session that stops on pins without access points ends with status 3 and names, in
# next_session.txt, the nets to reroute and the session number; the next session then starts here.
run_eco() {
  local log=$out/eco.log status nets attempt
  rm -f "$out/next_session.txt"
  while :; do
    openroad -exit -no_init -threads 8 flow/par/eco.tcl > "$log" 2>&1
    status=$?
    if [ "$status" -ne 3 ] || [ ! -s "$out/next_session.txt" ]; then
      unset ECO_ACCESS_NETS ECO_ATTEMPT
      return "$status"
    fi
    read -r nets attempt < "$out/next_session.txt"
    rm -f "$out/next_session.txt"
    tail -1 "$log"
    export ECO_ACCESS_NETS=$nets ECO_ATTEMPT=$attempt
    log=$out/eco_session_$attempt.log
  done
}

# Moves a round's results out of the stage folder, leaving its input stamp.
keep_round() {
  mkdir -p "$1"
  find "$out" -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec mv -t "$1" {} +
}

hold_of() {
  local value
  value=$(awk -v mode="$2" '$1 == mode && NF == 2 && $2 ~ /^-?[0-9]+\.[0-9]+$/ {print $2}' "$1/hold.txt" 2>/dev/null)
  if [ -z "$value" ]; then
    echo "eco: no $2 hold figure in $1/hold.txt" >&2
    return 1
  fi
  echo "$value"
}

rm -rf "$out/target" "$rounds"
if ECO_ROUTE_ITERATIONS=20 ECO_INPUT=trunk ECO_ROUND=1 run_eco; then
  echo "eco: round 1 routed"
else
  tail -5 "$out/eco.log"
  mkdir -p "$out/target"
  mv "$out/eco.log" "$out/reports" "$out"/route_*.log "$out/target/" 2>/dev/null
  echo "eco: the hold target's buffers did not route, repairing violations alone"
  ECO_HOLD_TARGET=0 ECO_HOLD_MARGIN=2 ECO_INPUT=trunk ECO_ROUND=1 run_eco || { tail -30 "$out/eco.log"; exit 1; }
fi

round=1
while :; do
  func=$(hold_of "$out" func) || exit 1
  shift_hold=$(hold_of "$out" shift) || exit 1
  echo "eco: round $round, hold at FF func $func ps, shift $shift_hold ps"
  if awk -v a="$func" -v b="$shift_hold" -v t="$target" 'BEGIN {exit !(a >= t && b >= t)}'; then
    break
  fi
  if [ "$round" -ge "$max_rounds" ]; then
    echo "eco: hold under $target ps after $max_rounds rounds, left to sign-off's slack check"
    break
  fi
  keep_round "$rounds/$round"
  next=$((round + 1))
  if ECO_ROUTE_ITERATIONS=20 ECO_INPUT="eco_rounds/$round" ECO_ROUND=$next run_eco; then
    round=$next
  else
    tail -5 "$out/eco.log"
    mkdir -p "$rounds/failed_$next"
    keep_round "$rounds/failed_$next"
    find "$rounds/$round" -mindepth 1 -maxdepth 1 -exec cp -a -t "$out" {} +
    echo "eco: round $next did not route, round $round's database stands"
    break
  fi
done
echo "eco: $round rounds, $(( $(date +%s) - start )) s at 8 threads" | tee "$out/runtime.txt"
grep -h "^\[WARNING\|^\[ERROR" "$out/eco.log" | sed 's/ at .*//; s/ (.*//' | cut -c1-160 | sort | uniq -c | sort -rn | head -15
test -s "$out/par.odb" || { echo "eco: no database written"; exit 1; }
