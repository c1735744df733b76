# ============================================================================
# cases_common.sh  Set-up shared by the layout checks' case runners
# ============================================================================
# Sourced with the case folder as $1 and the database that the cases edit in
# CASE_DB. Gives a work folder, the pass and fail counts, and copy().

set -u
cases=$1
limit=${CASE_TIMEOUT:-3600}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

if [ ! -f "${CASE_DB:-}" ]; then
  echo "ERROR: no database ${CASE_DB:-}"
  exit 2
fi

# A copy of the database, with a case's edit applied when one is given
copy() {
  {
    echo "read_db $CASE_DB"
    [ -n "$1" ] && echo "source $1"
    echo "write_db $2"
  } > "$work/edit.tcl"
  timeout "$limit" openroad -no_init -exit -threads 1 "$work/edit.tcl" > "$work/edit.log" 2>&1
}
