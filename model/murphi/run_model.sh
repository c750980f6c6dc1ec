#!/bin/bash
# usage: run_model.sh OUT NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the error message that the run must stop on.
set -u

out=$1
name=$2
model=$3
expect=$4
shift 4
timeout_s=${MODEL_TIMEOUT:-300}

# One thread keeps an expected failure's search breadth-first, so it stops
# on the shortest counterexample, and the same one every time.
threads=4
[ "$expect" = pass ] || threads=1

mkdir -p "$out"
log=$out/$name.log
rm -f "$log" "$out/$name" "$out/$name.c"

fail() {
  echo "$name: FAIL: $*"
  echo "$name $expect FAIL $*" >> "$out/summary.txt"
  exit 1
}

command -v rumur > /dev/null || fail "rumur is not installed (Debian package rumur)"

# VARIANT SOURCE
cp "$model" "$out/$name.m" || fail "cannot read $model"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant: " "$out/$name.m" || fail "$model has no constant $constant"
  sed -i "s/^\(  $constant: \)[^;]*;/\1$value;/" "$out/$name.m"
done

# VERIFIER
rumur --threads "$threads" --pack-state off --deadlock-detection stuttering \
  "$out/$name.m" --output "$out/$name.c" || fail "rumur could not translate the model"
cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || fail "the verifier does not compile"

# RUN
start=$SECONDS
timeout "$timeout_s" "$out/$name" > "$log" 2>&1
status=$?
seconds=$((SECONDS - start))

# VERDICT
if [ "$status" -eq 124 ]; then
  fail "no result within $timeout_s s"
fi
explored=$(sed -n 's/^\s*\([0-9]*\) states, \([0-9]*\) rules fired in .*/\1 states, \2 rules/p' "$log")
[ -n "$explored" ] || fail "no state count in $log (exit $status)"
found=$(grep -A2 '^The following is the error trace for the error:' "$log" | sed -n '3s/^\s*//p')
missed=$(sed -n 's/^\s*cover "\(.*\)" not hit$/\1/p' "$log" | head -1)
[ -z "$missed" ] || found=${found:-"case never reached: $missed"}

if [ "$expect" = pass ]; then
  [ "$status" -eq 0 ] && grep -q '^\s*No error found\.' "$log" || fail "error: ${found:-exit $status} (see $log)"
else
  [ "$status" -eq 1 ] || fail "expected \"$expect\", the run found no error"
  case $found in
    *"$expect"*) ;;
    *) fail "expected \"$expect\", the run found: ${found:-nothing}" ;;
  esac
fi

echo "$name: ok, ${found:-no error}, $explored, $seconds s"
echo "$name $expect ok $explored $seconds s" >> "$out/summary.txt"
