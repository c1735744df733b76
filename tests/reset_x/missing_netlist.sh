#!/usr/bin/env bash
# ============================================================================
# missing_netlist.sh  Netlist path that names no file
# ============================================================================
# expect: could not run, no netlist
# status: 2

echo "--netlist $1/pfa.v"
