#!/bin/sh
# Arguments: the simulator command that runs tests/xcheck/xcheck.f with the top rpl_xcheck_tb.
set -u
if [ $# -eq 0 ]; then
  echo "usage: $0 SIMULATOR-COMMAND..." >&2
  exit 2
fi
log=$(mktemp)
trap 'rm -f "$log"' EXIT
"$@" >"$log" 2>&1
status=$?
grep -v -i 'warning' "$log" | tail -n 25
if [ $status -ne 0 ]; then
  echo "x-check: simulator exited with status $status" >&2
  exit 1
fi
if [ "$(grep -E '^XCHECK (PASS|FAIL)' "$log" | tail -n 1)" != "XCHECK PASS" ]; then
  echo "x-check: no XCHECK PASS line" >&2
  exit 1
fi
exit 0
