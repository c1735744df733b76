#!/usr/bin/env bash
# ============================================================================
# missing_signoff.sh  Base revision with no sign-off record
# ============================================================================
# expect: views need .*/signoff/report\.json, which does not exist

echo "VIEWS_SIGNOFF=$1/signoff"
