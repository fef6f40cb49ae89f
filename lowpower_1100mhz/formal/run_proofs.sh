#!/usr/bin/env bash
# Equivalence proofs of the clock-gated units

set -uo pipefail

# read the arguments: pass or fail, the released and the patched sources, the work folder and the units
# With pass, every unit's proof and cover must pass. With fail, every unit's proof must fail on an assertion whose
# source line holds the text in EXPECT_ASSERT, as it does on a deliberately broken patch.
expect=$1
released=$2
patched=$3
work=$4
shift 4
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
failures=0

# check the inputs
if [ "$expect" != pass ] && [ "$expect" != fail ]; then
  echo "ERROR: expected pass or fail, not $expect"
  exit 1
fi
for dir in "$released" "$patched"; do
  if [ ! -d "$dir" ]; then
    echo "ERROR: no sources in $dir"
    exit 1
  fi
done
released=$(cd "$released" && pwd)
patched=$(cd "$patched" && pwd)
mkdir -p "$work"
work=$(cd "$work" && pwd)

# print the DONE line of one task, or a note when the task left none
done_line() {
  local log=$work/${1}_$2/logfile.txt
  if [ -f "$log" ] && grep -q "DONE (" "$log"; then
    grep -o "DONE (.*)" "$log" | tail -n 1
  else
    echo "DONE line missing"
  fi
}

for unit in "$@"; do
  if [ "$expect" = pass ]; then
    tasks="prove cover"
  else
    tasks="prove"
  fi
  echo "formal: sf_$unit against release 1.4, tasks $tasks, log in $work/$unit.log"
  start=$SECONDS

  # run the tasks one after the other, with a limit above the tasks' own in case the driver hangs
  (cd "$here" && PATH="$here/bin:$PATH" RELEASED_RTL=$released PATCHED_RTL=$patched \
    timeout -k 10 300 sby -f -j 1 --prefix "$work/$unit" "$unit.sby" $tasks) > "$work/$unit.log" 2>&1
  status=$?
  seconds=$((SECONDS - start))
  prove=$(done_line "$unit" prove)

  if [ "$expect" = pass ]; then
    cover=$(done_line "$unit" cover)
    reached=$(grep -c "Reached cover statement" "$work/${unit}_cover/logfile.txt" 2>/dev/null)
    if [ "$status" -eq 0 ] && [ "$prove" = "DONE (PASS, rc=0)" ] && [ "$cover" = "DONE (PASS, rc=0)" ] &&
      grep -q "successful proof by k-induction" "$work/${unit}_prove/logfile.txt"; then
      echo "sf_$unit: PASS, proof by k-induction and $reached covers reached, $seconds s"
    else
      echo "sf_$unit: FAIL, proof $prove, cover $cover, exit $status, $seconds s"
      grep -h -E "Assert failed|Unreached cover|ERROR|TIMEOUT" "$work/${unit}"_*/logfile.txt | head -n 5
      failures=$((failures + 1))
    fi
  else
    # find the source line of the assertion that failed in the base case
    location=$(grep -h "basecase: .*Assert failed in" "$work/${unit}_prove/logfile.txt" 2>/dev/null | head -n 1 |
      grep -o "Assert failed in [^:]*: [^ ]*" | sed 's/.*: //')
    file=${location%%:*}
    line=${location#*:}
    line=${line%%.*}
    text=""
    if [ -n "$location" ] && [ -f "$here/$file" ]; then
      text=$(sed -n "${line}p" "$here/$file" | sed 's/^ *//')
    fi
    if [ "$prove" = "DONE (FAIL, rc=2)" ] && [ -n "$text" ] && [[ "$text" == *"${EXPECT_ASSERT:-}"* ]]; then
      echo "sf_$unit: FAIL as expected, $seconds s, at $file:$line: $text"
    elif [ -n "$text" ]; then
      echo "sf_$unit: not the expected failure ($prove, exit $status), $seconds s, at $file:$line: $text"
      failures=$((failures + 1))
    else
      echo "sf_$unit: the proof did not fail on an assertion ($prove, exit $status), $seconds s"
      failures=$((failures + 1))
    fi
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "formal: $failures of $# units not as expected"
  exit 1
fi
echo "formal: $# units as expected"
