#!/bin/bash
# Each step is a make target with its own log. The function checks and the flow through placement
# run side by side, each group in order, and a group goes on past a failed step, so one run shows
# every miss. The end of each failed step's log is printed once both groups are done.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log "$log_dir"/results.*
run_start=$SECONDS

step() {
  local group=$1
  local name=$2
  shift 2
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "PASS $name $((SECONDS - start))" >> "$log_dir/results.$group"
    echo "   PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name $((SECONDS - start))" >> "$log_dir/results.$group"
    echo "   FAIL $name ($((SECONDS - start)) s)"
  fi
}

# CORES
# The sign-off command's jobs in the function group and the flow's 8 threads share 15 cores.
function_cores=7
flow_cores=8

# PLATFORM
# The trimmed platform is a prerequisite of synthesis and equivalence, so it is made once, alone.
step platform platform make platform

# FUNCTION AND EQUIVALENCE
function_group() {
  # The 1 GHz grade's design description may differ from the 850 MHz one in the core_clk period alone.
  step function grades   /usr/bin/python3 scripts/check_design_grades.py design.json design_1ghz.json
  step function function make function SIGNOFF_CORES=$function_cores
  step function xcheck   make xcheck
  step function formal   make formal
  step function whitebox make whitebox

  # Equivalence of the placed netlist waits for placement, and then runs beside the early sign-off
  # run, which is the longest step of the flow group.
  while ! grep -q ' floorplan ' "$log_dir/results.flow" 2> /dev/null && kill -0 $flow_pid 2> /dev/null; do
    sleep 10
  done
  step function equiv make equiv-placed

  # The port check and the spare count, each seen to fail on a spoilt copy of the placed database.
  step function probes make check-probes

  # RELEASES 2.2 AND 2.3
  # The bench, coverage and mutants on the patched copy come last, beside the early run, on the
  # group's cores.
  step function eco-src      make eco-src
  step function eco-function make eco-function-850 SIGNOFF_CORES=$function_cores
}

# FLOW THROUGH GLOBAL PLACEMENT AND EARLY SIGN-OFF
flow_group() {
  step flow synth     make synth
  step flow place     make place
  step flow floorplan make pnr-check
  step flow early     make early SIGNOFF_CORES=$flow_cores
}

flow_group &
flow_pid=$!
function_group &
function_pid=$!
wait $function_pid
wait $flow_pid

# SUMMARY
# A step without a result line counts as failed.
passed=0
failed=0
failed_steps=""
for name in platform grades function xcheck formal whitebox synth place floorplan equiv probes early eco-src eco-function; do
  result=$(grep -h "^[A-Z]* $name " "$log_dir"/results.* 2> /dev/null | tail -n 1)
  if [ "${result%% *}" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "== end of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" 2> /dev/null | sed 's/^/   | /'
  fi
done

[ -n "$failed_steps" ] && echo "failed:$failed_steps"
echo "$passed passed, $failed failed in $((SECONDS - run_start)) s"
[ "$failed" -eq 0 ]
