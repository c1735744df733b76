#!/usr/bin/env bash
# ============================================================================
# missing_report.sh  Chain report path that names no file
# ============================================================================
# expect: could not run, no chain report
# status: 2

echo "--netlist $NETLIST --chains $1/scan_chains.rpt"
