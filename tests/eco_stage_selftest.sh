#!/bin/bash
# Self-test of the ECO stage's rounds (flow/par/eco_stage.sh) with a stand-in for openroad
# (tests/cases/eco_stage/openroad): a second round that closes hold ends the stage; a second round
# that does not route leaves the first round's database; hold that never closes stops after three
# rounds; a session that stops on pins without access points is followed by the session that it
# names; and an unparsed hold figure fails the stage.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0
expect() {  # case, expected exit status, expected database line
  rm -rf "$work/build"
  mkdir -p "$work/build/eco"
  touch "$work/build/eco/inputs.sha"
  FAKE_MODE=$1 FAKE_BUILD=$work/build PATH=$(pwd)/tests/cases/eco_stage:$PATH \
    ${ECO_STAGE:-flow/par/eco_stage.sh} "$work/build" > "$work/$1.log" 2>&1
  local rc=$? db
  db=$(cat "$work/build/eco/par.odb" 2>/dev/null)
  if [ "$rc" -eq "$2" ] && [ "$db" = "$3" ]; then
    echo "eco-stage-selftest $1: exit $rc, '$db' as expected"
  else
    echo "eco-stage-selftest $1: exit $rc, '$db', expected exit $2, '$3'"
    cat "$work/$1.log"
    status=1
  fi
}
expect closes 0 "round 2 from eco_rounds/1"
expect unrouted 0 "round 1 from trunk"
expect never 0 "round 3 from eco_rounds/2"
expect access 0 "round 1 session 2 from trunk"
expect unparsed 1 "round 1 from trunk"
exit $status
