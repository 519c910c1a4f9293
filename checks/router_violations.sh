#!/usr/bin/env bash
# Router violation gate
# Fails on a route log without a final count, and on violations that
# signoff/pending does not list under the routing check.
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
  if grep -qE '^duc:routing' signoff/pending 2>/dev/null; then
    echo "router_violations: listed in signoff/pending"
  else
    echo "router_violations: FAIL $count violations not listed in signoff/pending"
    exit 1
  fi
fi
echo "router_violations: PASS"
