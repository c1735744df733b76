#!/usr/bin/env bash
# ============================================================================
# run_cases.sh  Each bad input must be rejected by the floorplan check
# ============================================================================
# Usage: CHECK="openroad ... check_floorplan.tcl" PFA_ODB=placed.odb run_cases.sh CASE_DIR

set -u
cases=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

if [ ! -f "${PFA_ODB:-}" ]; then
  echo "ERROR: no placed database ${PFA_ODB:-}"
  exit 2
fi

# A case names the text that the check must print in its '# expect:' line
for case in "$cases"/*; do
  name=$(basename "$case")
  expect=$(sed -n 's/^# expect: //p' "$case")
  if [ -z "$expect" ]; then
    echo "FAIL $name: no '# expect:' line"
    failed=$((failed + 1))
    continue
  fi
  odb=$PFA_ODB
  extra=()
  case "$name" in
    *.tcl)
      odb=$work/${name%.tcl}.odb
      printf 'read_db %s\nsource %s\nwrite_db %s\n' "$PFA_ODB" "$case" "$odb" > "$work/edit.tcl"
      if ! openroad -no_init -exit "$work/edit.tcl" > "$work/edit.log" 2>&1; then
        echo "FAIL $name: the edit did not apply"
        tail -3 "$work/edit.log"
        failed=$((failed + 1))
        continue
      fi
      ;;
    *.mk)  extra=(PFA_CONFIG="$case") ;;
    *.sdc) extra=(PFA_SDC="$case") ;;
    *)     echo "FAIL $name: unknown kind of case"; failed=$((failed + 1)); continue ;;
  esac
  env PFA_ODB="$odb" "${extra[@]}" PFA_REPORT="$work/report.txt" $CHECK > "$work/check.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -qF -- "$expect" "$work/check.log"; then
    echo "ok   $name rejected (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, '$expect' not reported"
    grep -E "^(FAIL|ERROR)" "$work/check.log" | head -5
    failed=$((failed + 1))
  fi
done

# The check must also fail when it cannot run
env PFA_ODB="$work/missing.odb" $CHECK > "$work/check.log" 2>&1
if [ $? -eq 2 ] && grep -q "could not run" "$work/check.log"; then
  echo "ok   missing database rejected (exit 2)"
  passed=$((passed + 1))
else
  echo "FAIL missing database was not rejected"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
