#!/bin/sh
# Protocol model checks

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD:-$model_dir/../build/model}
time_limit=${MODEL_TIMEOUT:-300}
threads=2
failures=0
count=0
total=19

mkdir -p "$build_dir" || exit 1
cd "$build_dir" || exit 1

# Check one model with its constants set: run NAME MODEL EXPECTED_ERROR [CONSTANT=VALUE ...]
# An empty EXPECTED_ERROR means the run must pass.
run() {
  name=$1
  model=$2
  expected=$3
  shift 3
  count=$((count + 1))
  echo "[$count/$total] $name: $model $*"

  # Set the constants in a copy of the model
  cp "$model_dir/$model" "$name.m" || { failures=$((failures + 1)); return; }
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if [ "$(grep -c "^  $constant: .*;" "$name.m")" != 1 ]; then
      echo "    FAIL: constant $constant not found once in $model"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$name.m"
  done

  # Generate and compile the verifier
  if ! rumur --quiet --threads $threads --pack-state off --output "$name.c" "$name.m" > "$name.rumur.log" 2>&1; then
    echo "    FAIL: rumur could not generate the verifier (see $build_dir/$name.rumur.log)"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -pthread -o "$name" "$name.c" > "$name.cc.log" 2>&1; then
    echo "    FAIL: the verifier did not compile (see $build_dir/$name.cc.log)"
    failures=$((failures + 1))
    return
  fi

  # Run it under the time limit
  start=$(date +%s)
  timeout "$time_limit" "./$name" > "$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$name.log" | tail -n 1)
  states=${states:-unknown}

  if [ $status -eq 124 ]; then
    echo "    FAIL: no result within $time_limit s"
    failures=$((failures + 1))
  elif [ -z "$expected" ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$name.log"; then
      echo "    pass: $states states in $seconds s"
    else
      message=$(grep -A 2 "error trace for the error" "$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')
      echo "    FAIL (exit $status): ${message:-no result} (trace in $build_dir/$name.log)"
      failures=$((failures + 1))
    fi
  else
    if [ $status -ne 0 ] && grep -A 2 "error trace for the error" "$name.log" | grep -q "$expected"; then
      echo "    failed as expected: \"$expected\" after $states states (trace in $build_dir/$name.log)"
    else
      echo "    FAIL (exit $status): expected the error \"$expected\" (see $build_dir/$name.log)"
      failures=$((failures + 1))
    fi
  fi
}

echo "Message model"
run messages_one_port sf_messages.m "" PORTS=1
run messages_two_ports sf_messages.m "" CREDITS=1 READ_SNOOPS=false

echo "Message model, variants expected to fail"
run messages_insert_when_queued sf_messages.m \
  "filtered invalidate acted on while its line is readable" \
  PORTS=1 INSERT_ON_ACCEPT=false
run messages_without_rule_3 sf_messages.m \
  "line readable with data older than a filtered invalidate" \
  PORTS=1 AGENT_RULE_3=false
run messages_without_rule_4 sf_messages.m \
  "filtered invalidate acted on while its line is readable" \
  PORTS=1 AGENT_RULE_4=false

echo "Pipeline model"
run pipeline_snoop_cache sf_pipeline.m "" LINES=2 STREAM_UNIT=false
run pipeline_stream sf_pipeline.m "" LINES=2 SNOOP_CACHE=false

echo "Pipeline model, original timing, expected to fail"
run pipeline_original_snoop_cache sf_pipeline.m \
  "filtered invalidate of a line that the L1 holds or will hold" \
  LINES=2 STREAM_UNIT=false INSERT_ON_ACCEPT=false PIN_COMPARE=false CHECK_CACHE=false
run pipeline_original_stream sf_pipeline.m \
  "filtered invalidate of a line that the L1 holds or will hold" \
  LINES=2 SNOOP_CACHE=false INSERT_ON_ACCEPT=false PIN_COMPARE=false
run pipeline_no_pin_compare_snoop_cache sf_pipeline.m \
  "filtered invalidate of a line that the L1 holds or will hold" \
  LINES=2 STREAM_UNIT=false PIN_COMPARE=false
run pipeline_insert_when_queued sf_pipeline.m \
  "filtered invalidate of a line that the L1 holds or will hold" \
  LINES=2 STREAM_UNIT=false INSERT_ON_ACCEPT=false CHECK_CACHE=false
run pipeline_insert_when_queued_cache_check sf_pipeline.m \
  "snoop cache and L1 share no line" \
  LINES=2 STREAM_UNIT=false INSERT_ON_ACCEPT=false

echo "Pipeline model, units held while a defeature bit is 1, expected to fail"
run pipeline_no_removal_while_cache_off sf_pipeline.m \
  "filtered invalidate of a line that the L1 holds or will hold" \
  LINES=2 STREAM_UNIT=false REMOVE_WHILE_CACHE_OFF=false CHECK_CACHE=false
run pipeline_no_update_while_stream_off sf_pipeline.m \
  "stream registers hold every L1 line" \
  LINES=2 SNOOP_CACHE=false UPDATE_WHILE_STREAM_OFF=false

echo "Pipeline model, fills in consecutive cycles"
run pipeline_overrun_flag_stream sf_pipeline.m "" \
  LINES=2 SNOOP_CACHE=false CONSECUTIVE_FILLS=true OVERRUN_SAME_WAY=true
run pipeline_consecutive_fills_snoop_cache sf_pipeline.m "" \
  LINES=2 STREAM_UNIT=false CONSECUTIVE_FILLS=true OVERRUN_FLAG=false
run pipeline_overrun_flag_one_cycle_late sf_pipeline.m "" \
  LINES=2 SNOOP_CACHE=false CONSECUTIVE_FILLS=true OVERRUN_SAME_WAY=true OVERRUN_DELAY=1

echo "Pipeline model, fills in consecutive cycles without the overrun flag, expected to fail"
run pipeline_overrun_lost_line sf_pipeline.m \
  "filtered invalidate of a line that the L1 holds or will hold" \
  LINES=2 SNOOP_CACHE=false CONSECUTIVE_FILLS=true OVERRUN_FLAG=false CHECK_STREAM=false
run pipeline_overrun_double_count sf_pipeline.m \
  "filtered invalidate of a line that the L1 holds or will hold" \
  LINES=2 SNOOP_CACHE=false CONSECUTIVE_FILLS=true OVERRUN_SAME_WAY=true ONE_FILL_ADDRESS=false \
  OVERRUN_FLAG=false CHECK_STREAM=false

if [ $failures -ne 0 ]; then
  echo "Model checks FAILED: $failures of $count runs"
  exit 1
fi
echo "Model checks passed: $count runs"
