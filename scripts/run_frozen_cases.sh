#!/usr/bin/env bash
# ============================================================================
# run_frozen_cases.sh  Each bad input must fail the frozen layout check
# ============================================================================
# Usage: BASE_ODB=db PFA_FLOW=flow FROZEN_CHECK="openroad ..." run_frozen_cases.sh CASE_DIR

CASE_DB=${BASE_ODB:-}
source "$(dirname "$0")/cases_common.sh"

run() {
  local base=$1 eco=$2 log=$3
  PFA_BASE_ODB="$base" PFA_ODB="$eco" PFA_REPORT="$work/report.txt" timeout "$limit" $FROZEN_CHECK > "$log" 2>&1
}

# ============================================================================
# Unedited database
# ============================================================================
# Cases are judged against an unedited copy written the same way, so that a
# finding comes from the edit and not from writing the database out again.
# The base must pass against itself and against that copy.
if ! copy "" "$work/base.odb"; then
  echo "ERROR: the base database could not be copied"
  tail -3 "$work/edit.log"
  exit 2
fi
for eco in "$BASE_ODB" "$work/base.odb"; do
  run "$BASE_ODB" "$eco" "$work/base.log"
  status=$?
  if [ $status -ne 0 ] || ! grep -q "^FROZEN CHECK PASSED" "$work/base.log"; then
    echo "ERROR: the base database does not pass against $eco (exit $status)"
    grep -E "^(FAIL|ERROR)" "$work/base.log" | head -5
    exit 2
  fi
done
echo "ok   base database passes against itself and its copy"

# ============================================================================
# Cases
# ============================================================================
# A case names the texts the check must print in its '# expect:' lines and
# its exit status in '# exit:' (default 1). An edit goes into the ECO side
# unless '# edit: base' says otherwise. A .odb case is given as the ECO
# database as it stands.
for case in "$cases"/*; do
  name=$(basename "$case")
  mapfile -t expects < <(sed -n 's/^# expect: //p' "$case")
  wanted=$(sed -n 's/^# exit: //p' "$case")
  wanted=${wanted:-1}
  side=$(sed -n 's/^# edit: //p' "$case")
  if [ ${#expects[@]} -eq 0 ]; then
    echo "FAIL $name: no '# expect:' line"
    failed=$((failed + 1))
    continue
  fi
  base=$work/base.odb
  eco=$work/base.odb
  edited=""
  case "$name" in
    *.tcl)
      edited=$work/${name%.tcl}.odb
      if ! copy "$case" "$edited"; then
        echo "FAIL $name: the edit did not apply"
        tail -3 "$work/edit.log"
        failed=$((failed + 1))
        continue
      fi
      if [ "$side" = base ]; then base=$edited; else eco=$edited; fi
      ;;
    *.odb) eco=$case ;;
    *)     echo "FAIL $name: unknown kind of case"; failed=$((failed + 1)); continue ;;
  esac
  run "$base" "$eco" "$work/check.log"
  status=$?
  [ -n "$edited" ] && rm -f "$edited"
  missing=""
  for text in "${expects[@]}"; do
    grep -qF -- "$text" "$work/check.log" || missing=$text
  done
  if [ $status -eq "$wanted" ] && [ -z "$missing" ]; then
    echo "ok   $name rejected (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status (expected $wanted), '${missing:-${expects[0]}}' not reported"
    grep -E "^(FAIL|ERROR)" "$work/check.log" | head -5
    failed=$((failed + 1))
  fi
done

# ============================================================================
# Missing and damaged inputs
# ============================================================================
# OpenROAD may crash on a database cut short instead of reporting it; the
# crash fails the make target all the same, so it counts as a rejection.
head -c 1000000 "$work/base.odb" > "$work/truncated.odb"
for pair in "missing.odb base.odb" "base.odb missing.odb" "base.odb truncated.odb"; do
  set -- $pair
  run "$work/$1" "$work/$2" "$work/check.log" 2> /dev/null
  status=$?
  label="base $1 against $2"
  if [ $status -eq 2 ] && grep -q "could not run" "$work/check.log"; then
    echo "ok   $label rejected (exit 2)"
    passed=$((passed + 1))
  elif [ $status -gt 128 ] && ! grep -q "^FROZEN CHECK PASSED" "$work/check.log"; then
    echo "ok   $label rejected (crash, exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL $label was not rejected (exit $status)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
