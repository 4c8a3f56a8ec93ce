#!/bin/bash
# ECO check cases
set -u
cd "$(dirname "$0")/../.."
base=${1:?usage: run.sh BASE.def WORK_DIR}
work=${2:?usage: run.sh BASE.def WORK_DIR}
started=$SECONDS

# Build the cases
echo "eco_checks: building cases from $base in $work"
if ! python3 tests/eco_checks/make_cases.py "$base" "$work"; then
  echo "eco_checks: FAIL, the cases could not be built"
  exit 1
fi

# Run both checks on a case and compare with the expected verdicts
status=0
run_case() {
  local name=$1 def=$2 list=$3 touched=$4 expected="$5 $6"
  python3 scripts/check_wiring.py --base "$base" --eco "$work/$def" --touched "$work/$touched" \
    > "$work/$name.wiring.log" 2>&1 &
  local job=$!
  local taken=PASS wiring=PASS
  python3 scripts/check_taken.py --base "$base" --eco "$work/$def" --list "$work/$list" > "$work/$name.taken.log" 2>&1 \
    || taken=FAIL
  wait $job || wiring=FAIL
  if [ "$wiring $taken" = "$expected" ]; then
    echo "eco_checks: $name: wiring $wiring, taken $taken, as expected"
  else
    echo "eco_checks: $name: wiring $wiring, taken $taken, expected $expected, see $work/$name.*.log"
    status=1
  fi
}

#        case       ECO DEF        list            touched nets       wiring taken
run_case good       good.def       good.list       good.touched       PASS PASS
run_case clock      clock.def      good.list       good.touched       FAIL PASS
run_case moved      moved.def      good.list       good.touched       FAIL PASS
run_case unlisted   good.def       unlisted.list   good.touched       PASS FAIL
run_case untaken    good.def       untaken.list    good.touched       PASS FAIL
run_case aoi        aoi.def        good.list       aoi.touched        PASS FAIL
run_case inverting  inverting.def  inverting.list  inverting.touched  PASS FAIL
run_case truncated  truncated.def  good.list       good.touched       FAIL FAIL
run_case missing    missing.def    good.list       good.touched       FAIL FAIL

if [ $status -eq 0 ]; then
  echo "eco_checks: PASS ($((SECONDS - started)) s)"
else
  echo "eco_checks: FAIL ($((SECONDS - started)) s)"
fi
exit $status
