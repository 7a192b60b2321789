#!/bin/bash
# Each step is a make target; a step that fails prints the end of its log, and the
# later steps that need its results are still tried, so one run shows every miss.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "   FAIL $name ($((SECONDS - start)) s); end of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/   | /'
  fi
}

# FUNCTION
# The 1 GHz grade's design description may differ from the 850 MHz one in the core_clk period alone.
step grades    /usr/bin/python3 scripts/check_design_grades.py design.json design_1ghz.json
step platform  make platform
step function  make function
step xcheck    make xcheck
step formal    make formal
step whitebox  make whitebox

# FLOW THROUGH GLOBAL PLACEMENT
step synth     make synth
step place     make place
step floorplan make pnr-check

# EQUIVALENCE AND CONSTRAINTS ON THE PLACED DESIGN
step equiv     make equiv-placed
step early     make early

# RELEASE 1.0
# The 1.1 rebuild adds a sign-off extraction of 12 to 17 minutes and is left to make release-1.1.
step release   make release-1.0

[ -n "$failed_steps" ] && echo "failed:$failed_steps"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
