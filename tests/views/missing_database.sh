#!/usr/bin/env bash
# ============================================================================
# missing_database.sh  Variant with no routed database
# ============================================================================
# expect: views need .*/no_such_variant/6_final\.odb, which does not exist

echo "VARIANT=no_such_variant VIEWS=missing_database"
