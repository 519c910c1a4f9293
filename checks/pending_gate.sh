#!/usr/bin/env bash
# Own check against the pending list
# Usage: checks/pending_gate.sh KEY COMMAND...
# Runs COMMAND; a failure passes the gate only when signoff/pending lists KEY,
# and the listed reason is printed so that the miss stays visible.
set -u
key="${1:?key}"
shift
"$@"
status=$?
if [ "$status" -eq 0 ]; then
  echo "pending_gate: $key passed"
  exit 0
fi
row=$(grep -E "^$key[[:space:]]" signoff/pending 2>/dev/null | head -1)
if [ -n "$row" ]; then
  echo "pending_gate: $key failed (exit $status) and is listed: $row"
  exit 0
fi
echo "pending_gate: FAIL $key failed (exit $status) and signoff/pending does not list it"
exit "$status"
