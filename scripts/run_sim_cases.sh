#!/usr/bin/env bash
# ============================================================================
# run_sim_cases.sh  Each bad input must fail its simulation check
# ============================================================================
# Usage: run_sim_cases.sh CHECK CASE_DIR WORK_DIR
# A case is an executable that builds its bad input in the folder it is given
# and prints the options for CHECK. Its '# expect:' line is a pattern that
# the check must print, and '# status:' the exit status (1 by default).

set -u
check=$1
cases=$2
work=$3
passed=0
failed=0

rm -rf "$work"
mkdir -p "$work"
for case in "$cases"/*; do
  [ -x "$case" ] || continue
  name=$(basename "$case")
  name=${name%.*}
  expect=$(sed -n 's/^# expect: //p' "$case")
  status_expected=$(sed -n 's/^# status: //p' "$case")
  status_expected=${status_expected:-1}
  if [ -z "$expect" ]; then
    echo "FAIL $name: no '# expect:' line"
    failed=$((failed + 1))
    continue
  fi

  if ! options=$("$case" "$work/$name" 2> "$work/$name.generate.log"); then
    echo "FAIL $name: the bad input was not built"
    tail -3 "$work/$name.generate.log"
    failed=$((failed + 1))
    continue
  fi

  start=$(date +%s)
  # shellcheck disable=SC2086
  "$check" $options --out "$work/$name/run" > "$work/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ $status -eq "$status_expected" ] && grep -qE -- "$expect" "$work/$name.log"; then
    echo "ok   $name rejected (exit $status, $seconds s)"
    grep -E -- "$expect" "$work/$name.log" | head -3 | sed 's/^/       /'
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, '$expect' not reported"
    grep -E "FAIL|ERROR" "$work/$name.log" | head -5
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
