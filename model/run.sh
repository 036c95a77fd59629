#!/bin/sh
# Protocol model checks: both models must pass, every variant must fail
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/model}
mkdir -p "$build"
build=$(cd "$build" && pwd)

command -v rumur >/dev/null || { echo "rumur not installed (apt-get install rumur)"; exit 1; }

passed=0
failed=0

# check NAME MODEL THREADS EXPECTED [SED]
# EXPECTED is "pass" or the text of the error the variant must report.
# SED overrides one constant of the model.
check() {
  name=$1
  model=$here/$2.m
  threads=$3
  expected=$4
  edit=${5:-}

  source=$build/$name.m
  if [ -n "$edit" ]; then
    sed -e "$edit" "$model" > "$source"
    if cmp -s "$model" "$source"; then
      echo "FAIL $name: the override matches no constant"
      failed=$((failed + 1))
      return
    fi
  else
    cp "$model" "$source"
  fi

  # Single-threaded variants give the shortest trace.
  rumur --threads "$threads" --deadlock-detection off --colour off \
    "$source" --output "$build/$name.c" > "$build/$name.rumur.log" 2>&1 &&
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
    > "$build/$name.cc.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "FAIL $name: verifier did not build, see $build/$name.rumur.log"
    failed=$((failed + 1))
    return
  fi

  start=$(date +%s)
  timeout 300 "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1)

  if [ $status -eq 124 ]; then
    echo "FAIL $name: no result within 300 s"
    failed=$((failed + 1))
  elif [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
      echo "PASS $name: no error, $states, ${seconds} s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: $(grep -A2 'error trace for' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//'), see $build/$name.log"
      failed=$((failed + 1))
    fi
  else
    if grep -A2 'error trace for' "$build/$name.log" | grep -qF "$expected"; then
      echo "PASS $name: counterexample \"$expected\", trace in $build/$name.log"
      passed=$((passed + 1))
    else
      echo "FAIL $name: expected the error \"$expected\", see $build/$name.log"
      failed=$((failed + 1))
    fi
  fi
}

# message model
check messages rce_messages 4 pass
check messages_credit_delay rce_messages 1 "credit lost" \
  's/^  CREDIT_DELAY: 3;/  CREDIT_DELAY: 2;/'
check messages_no_quiet rce_messages 1 "entry closed by the response to a read from before the core reset" \
  's/^  QUIET_CYCLES: 4;/  QUIET_CYCLES: 0;/'
check messages_short_quiet rce_messages 1 "entry closed by the response to a read from before the core reset" \
  's/^  QUIET_CYCLES: 4;/  QUIET_CYCLES: 3;/'
check messages_early_enable rce_messages 1 "response delivered for a request from before the port fence" \
  's/^  FENCE_WAITS_FOR_COUNT: true;/  FENCE_WAITS_FOR_COUNT: false;/'
check messages_output_holds rce_messages 1 "response delivered for a request from before the port fence" \
  's/^  OUTPUT_DROPS_ON_FENCE: true;/  OUTPUT_DROPS_ON_FENCE: false;/'

# bank pipeline model
check bank_pipeline rce_bank_pipeline 4 pass
check bank_pipeline_late_link rce_bank_pipeline 1 "walk reads a link before it is written" \
  's/^  LINK_WRITE_LATE: false;/  LINK_WRITE_LATE: true;/'
check bank_pipeline_late_tail rce_bank_pipeline 1 "every slot is free or on exactly one list" \
  's/^  TAIL_WRITE_LATE: false;/  TAIL_WRITE_LATE: true;/'
check bank_pipeline_close_first rce_bank_pipeline 1 "every slot is free or on exactly one list" \
  's/^  CLOSE_BEFORE_APPEND: false;/  CLOSE_BEFORE_APPEND: true;/'

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
