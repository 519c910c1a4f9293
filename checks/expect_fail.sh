#!/usr/bin/env bash
# Negative test runner

set -u
if [ $# -lt 4 ]; then
  echo "usage: checks/expect_fail.sh NAME PATTERN LOG COMMAND..." >&2
  exit 2
fi
name="$1"
pattern="$2"
log="$3"
shift 3
mkdir -p "$(dirname "$log")"

# Pass only on a non-zero exit that shows the expected failure
# A crash or a missing file also exits non-zero, so the pattern must be seen too.

echo "selftest $name: running, log in $log"
"$@" > "$log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q -- "$pattern" "$log"; then
  echo "selftest $name: pass, failed as expected: $(grep -m1 -- "$pattern" "$log")"
  exit 0
fi
if [ $status -eq 0 ]; then
  echo "selftest $name: FAIL, the check passed on a bad input"
else
  echo "selftest $name: FAIL, exit $status without '$pattern'"
  tail -5 "$log" | sed 's/^/    /'
fi
exit 1
