#!/bin/bash
set -u

source_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=$(mkdir -p "${1:-build/model}" && cd "${1:-build/model}" && pwd)
failures=0
runs=0

# Each run is a model, its expected outcome and its constant overrides. An expected failure
# names the message that its counterexample must show.
configurations=(
  "chunk_flow pass SETUP_SLOTS=1"
  "chunk_flow pass SETUP_SLOTS=2"
  "chunk_flow pass SETUP_SLOTS=3"
  "chunk_flow pass SETUP_SLOTS=3 BATCH_TRIANGLES=1 L2_DEPTH=4"
  "chunk_flow pass BANK_SLOTS=1 WRITE_BUFFER=1 INDEX_QUEUE=1 SLOT_MAP=1"
  "chunk_flow deadlock SETUP_SLOTS=0"
  "chunk_flow deadlock SETUP_SLOTS=2 MERGE_MIN_CREDITS=3"
  "chunk_flow deadlock CLOSE_AT_CHUNK_END=false"
  "chunk_flow deadlock RECORD_BUFFER=1"
  "chunk_flow pass INSTANCE_WORDS=4"
  "chunk_flow pass INSTANCE_WORDS=5"
  "chunk_flow pass DEAL_RESTART=true"
  "chunk_flow entry DEAL_RESTART=true INSTANCE_WORDS=5"
  "chunk_flow reservation STEER_GRID=true"
  "read_return pass BANK_SLOTS=2"
  "read_return pass BANK_SLOTS=4 L2_DEPTH=4"
  "read_return pass BANK_SLOTS=4 L2_DEPTH=4 INSTANCES=1 INSTANCE_WORDS=9"
  "read_return pass BANK_SLOTS=1 WRITE_BUFFER=1"
  "read_return pass BANK_SLOTS=4 L2_DEPTH=4 BYPASS=false"
  "read_return starved BANK_SLOTS=4 L2_DEPTH=4 READ_WINS=false"
)

for configuration in "${configurations[@]}"; do
  read -r model expected overrides <<< "$configuration"
  name="$model${overrides:+_}$(tr ' =' '_-' <<< "$overrides")"
  runs=$((runs + 1))

  # CONSTANTS
  cp "$source_dir/$model.m" "$build_dir/$name.m"
  for override in $overrides; do
    constant=${override%%=*}
    value=${override#*=}
    sed -i -E "s/^(  $constant: )[^;]*;/\1$value;/" "$build_dir/$name.m"
    if ! grep -q "^  $constant: $value;" "$build_dir/$name.m"; then
      echo "FAIL $name: no constant $constant"
      failures=$((failures + 1))
      continue 2
    fi
  done

  # GENERATE, COMPILE, CHECK
  if ! rumur --quiet --threads 1 --output "$build_dir/$name.c" "$build_dir/$name.m" \
      || ! cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread; then
    echo "FAIL $name: does not build"
    failures=$((failures + 1))
    continue
  fi
  start=$(date +%s)
  timeout 300 "$build_dir/$name" > "$build_dir/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states' "$build_dir/$name.log" | tail -1)

  if [ "$status" -eq 124 ]; then
    verdict="FAIL, past five minutes"
  elif [ "$expected" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$build_dir/$name.log"; then
      verdict="pass"
    else
      verdict="FAIL, $(grep -m1 -iE 'error|deadlock' "$build_dir/$name.log" | sed 's/^\s*//')"
    fi
  elif [ "$status" -ne 0 ] && grep -q "$expected" "$build_dir/$name.log"; then
    verdict="pass, counterexample ($expected) found as expected"
  else
    verdict="FAIL, expected counterexample ($expected) not found"
  fi

  case $verdict in FAIL*) failures=$((failures + 1)) ;; esac
  printf '%-75s %-12s %4ss  %s\n' "$name" "$states" "$seconds" "$verdict"
done

echo "$((runs - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
