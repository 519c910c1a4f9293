#!/usr/bin/env bash
# Verdicts of several check logs

set -u
if [ $# -lt 2 ]; then
  echo "usage: checks/verdicts_duc4.sh TAG LOG..." >&2
  exit 2
fi
tag="$1"
shift

# Take the last verdict line of each log
# A log that is missing or ends without a verdict counts as a failure.
failed=0
for log in "$@"; do
  if [ ! -r "$log" ]; then
    echo "$tag: FAIL no log $log"
    failed=$((failed + 1))
    continue
  fi
  verdict=$(grep -E "^$tag: (PASS|FAIL)" "$log" | tail -1)
  if [ -z "$verdict" ]; then
    echo "$tag: FAIL no verdict in $log"
    tail -3 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
    continue
  fi
  grep -E "^$tag: result " "$log" | tail -1
  echo "$verdict  ($log)"
  case "$verdict" in
    "$tag: PASS"*) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

if [ $failed -gt 0 ]; then
  echo "$tag: FAIL $failed of $# runs"
  exit 1
fi
echo "$tag: PASS $# runs"
