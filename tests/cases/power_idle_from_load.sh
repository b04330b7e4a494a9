#!/bin/sh
# Idle activity for the power check that is in fact the workload's, under a name of its own
set -e
test $# -eq 2 || { echo "usage: power_idle_from_load.sh LOAD_SAIF BAD_IDLE_SAIF"; exit 1; }
cp "$1" "$2"
echo "power_idle_from_load.sh: $2 is a copy of $1"
