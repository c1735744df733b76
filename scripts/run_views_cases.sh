#!/usr/bin/env bash
# ============================================================================
# run_views_cases.sh  Each bad input must stop the views
# ============================================================================
# Usage: run_views_cases.sh "make ... views" CASE_DIR WORK_DIR
# A case is an executable that builds its bad input in the folder it is given
# and prints make variables for the views. Its '# expect:' line is a pattern
# that the target must print. Every case writes into its own folder, never
# into build/views.

set -u
target=$1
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
  if [ -z "$expect" ]; then
    echo "FAIL $name: no '# expect:' line"
    failed=$((failed + 1))
    continue
  fi

  mkdir -p "$work/$name"
  if ! options=$("$case" "$work/$name" 2> "$work/$name.generate.log"); then
    echo "FAIL $name: the bad input was not built"
    tail -3 "$work/$name.generate.log"
    failed=$((failed + 1))
    continue
  fi

  start=$(date +%s)
  # shellcheck disable=SC2086
  $target $options VIEWS_OUT="$work/$name/views" > "$work/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ $status -ne 0 ] && grep -qE -- "$expect" "$work/$name.log" && [ ! -e "$work/$name/views" ]; then
    echo "ok   $name rejected (exit $status, $seconds s)"
    grep -E -- "$expect" "$work/$name.log" | head -2 | sed 's/^/       /'
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, '$expect' not reported or views written"
    grep -E "ERROR" "$work/$name.log" | head -5
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
