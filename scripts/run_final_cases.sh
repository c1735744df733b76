#!/usr/bin/env bash
# ============================================================================
# run_final_cases.sh  Each bad input must fail the final or clock check
# ============================================================================
# Usage: PFA_ODB=db FINAL_CHECK="openroad ..." CLOCK_CHECK="openroad ..." run_final_cases.sh CASE_DIR

CASE_DB=${PFA_ODB:-}
source "$(dirname "$0")/cases_common.sh"

run() {
  local kind=$1 corner=$2 log=$3
  shift 3
  local command=$FINAL_CHECK
  [ "$kind" = clock ] && command=$CLOCK_CHECK
  env "$@" PFA_CORNER=$corner PFA_REPORT="$work/report.txt" timeout "$limit" $command > "$log" 2>&1
}

label() {
  if [ "$1" = clock ]; then echo "clock check, $2 corner"; else echo "$1 check"; fi
}

# The unedited database's log for a check and corner, made on first use
baseline() {
  local log=$work/base_$1_$2.log
  if [ ! -f "$log" ]; then
    run $1 $2 "$log" PFA_ODB="$work/base.odb"
    local status=$?
    if [ $status -ne 0 ] && [ $status -ne 1 ]; then
      echo "ERROR: the $(label $1 $2) cannot run on the unedited database (exit $status)" >&2
      grep -E "^ERROR" "$log" | head -3 >&2
      return 1
    fi
    echo "     $(label $1 $2) on the unedited database: exit $status, $(grep -c '^FAIL' "$log") findings" >&2
  fi
  echo "$log"
}

# ============================================================================
# Unedited database
# ============================================================================
# The copy has no SPEF beside it, so every clock run takes estimated
# parasitics. A case counts only for a finding that this run does not make.
if ! copy "" "$work/base.odb"; then
  echo "ERROR: the database could not be copied"
  tail -3 "$work/edit.log"
  exit 2
fi
baseline final slow > /dev/null || exit 2
baseline clock slow > /dev/null || exit 2

# ============================================================================
# Cases
# ============================================================================
# A case names its check in '# check:' and the texts it must print in its
# '# expect:' lines, at least one of which the unedited database must not
# print. A clock case may name a corner in '# corner:' (default slow).
for case in "$cases"/*; do
  name=$(basename "$case")
  mapfile -t expects < <(sed -n 's/^# expect: //p' "$case")
  expect=${expects[0]:-}
  kind=$(sed -n 's/^# check: //p' "$case")
  corner=$(sed -n 's/^# corner: //p' "$case")
  corner=${corner:-slow}
  if [ -z "$expect" ] || { [ "$kind" != final ] && [ "$kind" != clock ]; }; then
    echo "FAIL $name: no '# expect:' line or no '# check: final|clock' line"
    failed=$((failed + 1))
    continue
  fi
  odb=$work/base.odb
  extra=()
  case "$name" in
    *.tcl)
      odb=$work/${name%.tcl}.odb
      if ! copy "$case" "$odb"; then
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
  base=$(baseline $kind $corner) || exit 2
  run $kind $corner "$work/check.log" PFA_ODB="$odb" "${extra[@]}"
  status=$?
  [ "$odb" != "$work/base.odb" ] && rm -f "$odb"
  missing=""
  new=0
  for text in "${expects[@]}"; do
    grep -qF -- "$text" "$work/check.log" || missing=$text
    grep -qF -- "$text" "$base" || new=1
  done
  if [ $new -eq 0 ]; then
    echo "FAIL $name: '${expects[*]}' is reported on the unedited database as well"
    failed=$((failed + 1))
  elif { [ $status -eq 1 ] || [ $status -eq 2 ]; } && [ -z "$missing" ]; then
    echo "ok   $name rejected by the $(label $kind $corner) (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, '${missing:-$expect}' not reported"
    grep -E "^(FAIL|ERROR)" "$work/check.log" | head -5
    failed=$((failed + 1))
  fi
done

# ============================================================================
# Missing inputs
# ============================================================================
for kind in final clock; do
  run $kind slow "$work/check.log" PFA_ODB="$work/missing.odb"
  if [ $? -eq 2 ] && grep -q "could not run" "$work/check.log"; then
    echo "ok   missing database rejected by the $kind check (exit 2)"
    passed=$((passed + 1))
  else
    echo "FAIL missing database was not rejected by the $kind check"
    failed=$((failed + 1))
  fi
done
run clock slow "$work/check.log" PFA_ODB="$work/base.odb" PFA_SPEF="$work/missing.spef"
if [ $? -eq 2 ] && grep -q "missing.spef does not exist" "$work/check.log"; then
  echo "ok   missing SPEF rejected by the clock check (exit 2)"
  passed=$((passed + 1))
else
  echo "FAIL missing SPEF was not rejected by the clock check"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
