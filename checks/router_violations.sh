#!/usr/bin/env bash
# Router violation count
# Fails on a route log without a final count, and on any violation. Run it
# through checks/pending_gate.sh to let a listed miss through.
set -u
log="${1:?route log}"
if [ ! -r "$log" ]; then
  echo "router_violations: FAIL cannot read $log"
  exit 1
fi
count=$(grep -E '^route: [0-9]+ violations after detailed route' "$log" | tail -1 | awk '{print $2}')
if [ -z "$count" ]; then
  echo "router_violations: FAIL no violation count in $log"
  exit 1
fi
echo "router_violations: $count violations after detailed route"
if [ "$count" -gt 0 ]; then
  echo "router_violations: FAIL $count violations"
  exit 1
fi
echo "router_violations: PASS"
