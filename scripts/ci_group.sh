#!/usr/bin/env bash
# ============================================================================
# ci_group.sh : run make steps in order, record each outcome
# ============================================================================
set -u
prefix=$1
make_command=$2
shift 2

: > "$prefix.result"
: > "$prefix.log"
for step in "$@"; do
  if $make_command --no-print-directory "$step" >> "$prefix.log" 2>&1; then
    echo "ci step $step passed" >> "$prefix.result"
  else
    echo "ci step $step failed" >> "$prefix.result"
  fi
done
