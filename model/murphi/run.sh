#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$here/../../build/murphi}
threads=${MURPHI_THREADS:-4}
model_limit=${MURPHI_MODEL_LIMIT:-300}
mutant_limit=${MURPHI_MUTANT_LIMIT:-120}

design=1
mutants=0
variants=0
case "${1:-}" in
  "") ;;
  --mutants) design=0; mutants=1 ;;
  --variants) design=0; variants=1 ;;
  --all) mutants=1; variants=1 ;;
  *) echo "usage: $0 [--mutants | --variants | --all]" >&2; exit 2 ;;
esac

passed=0
used_seconds=0
failed=0

fail() {
  echo "FAIL  $1"
  failed=$((failed + 1))
}

if ! command -v rumur > /dev/null; then
  fail "rumur not found (Debian package rumur)"
  echo "$passed passed, $failed failed"
  exit 1
fi
if ! command -v cc > /dev/null; then
  fail "no C compiler"
  echo "$passed passed, $failed failed"
  exit 1
fi
mkdir -p "$build" || exit 1

# run NAME MODEL DEADLOCK SECONDS EXPECT [CONSTANT=VALUE ...]
# EXPECT is pass or a pattern (grep -E) for the message of the property that must fail.
run() {
  local name=$1 model=$2 deadlock=$3 seconds=$4 expect=$5
  shift 5
  local source=$build/$name.m
  local log=$build/$name.log

  cp "$here/$model" "$source" || { fail "$name: cannot copy $model"; return; }
  local setting key value
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key: " "$source"; then
      fail "$name: $model has no constant $key"
      return
    fi
    sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$source"
  done

  local build_start=$SECONDS
  if ! rumur --threads "$threads" --deadlock-detection "$deadlock" \
       --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
    fail "$name: rumur rejected the model, see $build/$name.rumur.log"
    return
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    fail "$name: compile failed, see $build/$name.cc.log"
    return
  fi

  local built=$((SECONDS - build_start))
  used_seconds=$((used_seconds + built))
  seconds=$((seconds - built))
  if [ "$seconds" -le 0 ]; then
    fail "$name: no time left after the build"
    return
  fi

  local start=$SECONDS status
  timeout "$seconds" "$build/$name" > "$log" 2>&1
  status=$?
  local took=$((SECONDS - start))
  used_seconds=$((used_seconds + took))
  local states
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | head -1 | cut -d' ' -f1)

  if [ "$status" -eq 124 ]; then
    fail "$name: timed out after ${seconds} s"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      echo "PASS  $name: ${states:-?} states, ${took} s, built in ${built} s"
      passed=$((passed + 1))
    else
      fail "$name: $(grep -m1 -E 'Assertion failed|[Ii]nvariant|deadlock|accepted twice|undefined|error:' "$log" | sed 's/^[[:space:]]*//')"
    fi
  else
    if [ "$status" -ne 0 ] && grep -qE "$expect" "$log"; then
      echo "PASS  $name fails as it must: $(grep -m1 -oE "$expect" "$log") (${states:-?} states, ${took} s)"
      passed=$((passed + 1))
    else
      fail "$name: expected \"$expect\", see $log"
    fi
  fi
}

# model_run MODEL NAME DEADLOCK EXPECT [CONSTANT=VALUE ...], within the model's time budget
model_run() {
  local left=$((model_limit - used_seconds))
  if [ "$left" -le 0 ]; then
    fail "$2: $1 has used its ${model_limit} s"
    return
  fi
  local model=$1 name=$2 deadlock=$3 expect=$4
  shift 4
  run "$name" "$model" "$deadlock" "$left" "$expect" "$@"
}

# DESIGN
if [ "$design" -eq 1 ]; then
  used_seconds=0
  model_run rpl_messages.m messages stuck pass SUITE=1
  echo "      rpl_messages.m: ${used_seconds} s"

  used_seconds=0
  model_run rpl_pipeline.m pipeline off pass SUITE=1
  model_run rpl_pipeline.m pipeline_b3 off pass BYPASS_ENTRIES=3 SEQ_CHOICES=2
  model_run rpl_pipeline.m pipeline_b4 off pass BYPASS_ENTRIES=4 SEQ_CHOICES=2
  echo "      rpl_pipeline.m: ${used_seconds} s"

  # Release 2.1 started a complete head whose word was still queued, which a lane fault shows
  run pipeline_release21 rpl_pipeline.m off "$mutant_limit" "released with the dispatched bit at 1 before its dispatch" \
    RELEASE=21 FAULTS=1 DSP_STALLS=1 INITS=0 SEQ_CHOICES=2
fi

# MUTANTS
if [ "$mutants" -eq 1 ]; then
  run messages_m1 rpl_messages.m stuck "$mutant_limit" "commit did not get the newest window" MUTANT=1
  run messages_m2 rpl_messages.m stuck "$mutant_limit" "second cipher job for one sequence number" MUTANT=2
  run messages_m3 rpl_messages.m stuck "$mutant_limit" \
    "window from the other side of an SA init|SA init flush does not match the rule" MUTANT=3
  run messages_m4 rpl_messages.m stuck "$mutant_limit" \
    "at most ROB_SIZE packets between acceptance and release|second cipher job for one sequence number" MUTANT=4
  run messages_m5 rpl_messages.m stuck "$mutant_limit" "duplicate verdict against a packet flushed by an SA init" MUTANT=5
  run messages_m12 rpl_messages.m stuck "$mutant_limit" "second cipher job for one sequence number" MUTANT=12
  run messages_stale rpl_messages.m stuck "$mutant_limit" "result of an earlier packet taken for this one" \
    STALE_RESULTS=1 INITS=0 FAULTS=1

  run pipeline_m1 rpl_pipeline.m off "$mutant_limit" "commit did not get the newest window" MUTANT=1
  run pipeline_m2 rpl_pipeline.m off "$mutant_limit" "second cipher job for one sequence number" MUTANT=2
  run pipeline_m3 rpl_pipeline.m off "$mutant_limit" \
    "SA init flush does not match the rule|window from the other side of an SA init" MUTANT=3
  run pipeline_m4 rpl_pipeline.m off "$mutant_limit" "second cipher job for one sequence number" MUTANT=4
  run pipeline_m5 rpl_pipeline.m off "$mutant_limit" "duplicate verdict against a packet flushed by an SA init" MUTANT=5
  run pipeline_m6 rpl_pipeline.m off "$mutant_limit" "commit did not get the newest window" MUTANT=6
  run pipeline_m7 rpl_pipeline.m off "$mutant_limit" "second cipher job for one sequence number" MUTANT=7
  run pipeline_m8 rpl_pipeline.m off "$mutant_limit" "duplicate verdict against a packet flushed by an SA init" MUTANT=8
  run pipeline_m9 rpl_pipeline.m off "$mutant_limit" "commit did not get the newest window" MUTANT=9
  run pipeline_m10 rpl_pipeline.m off "$mutant_limit" "SA init flush does not match the rule" \
    MUTANT=10 DSP_STALLS=1 SEQ_CHOICES=2
  run pipeline_m11 rpl_pipeline.m off "$mutant_limit" "engine stuck with nothing held outside" \
    MUTANT=11 DSP_STALLS=1 SEQ_CHOICES=2
  run pipeline_m12 rpl_pipeline.m off "$mutant_limit" "second cipher job for one sequence number" \
    MUTANT=12 CD_STALLS=1 SEQ_CHOICES=2
  run pipeline_b1 rpl_pipeline.m off "$mutant_limit" "a complete head was refused a start" BYPASS_ENTRIES=1
fi

# VARIANTS
if [ "$variants" -eq 1 ]; then
  run pipeline_b1_slow rpl_pipeline.m off "$model_limit" pass BYPASS_ENTRIES=1 FULL_RATE=0
  run pipeline_both_stalls rpl_pipeline.m off "$model_limit" pass DSP_STALLS=1 CD_STALLS=1 SEQ_CHOICES=2
  run pipeline_init_held_head rpl_pipeline.m off "$model_limit" pass INITS=1 FAULTS=1 DSP_STALLS=1 PACKETS=2 SEQ_CHOICES=2
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
