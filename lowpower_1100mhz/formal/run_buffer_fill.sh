#!/usr/bin/env bash
# Buffered insert check on the patched units

set -uo pipefail

# read the arguments: the patched sources and the work folder
patched=$1
work=$2
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
check=$root/formal/buffer_fill.sby

# check the inputs
for file in "$check" "$patched/sf_fill_in.v" "$patched/sf_snoop_cache.v" "$patched/sf_clock_gate.v"; do
  if [ ! -f "$file" ]; then
    echo "ERROR: $file is missing"
    exit 1
  fi
done
patched=$(cd "$patched" && pwd)
mkdir -p "$work"
work=$(cd "$work" && pwd)

# copy the check, changed only where the patched units need it
# The copy reads the patched sources, the clock gate wrapper and the cell model, and runs under multiclock, without
# which the flow stops at the gated clocks. The check takes its clock as a free input, which the solver could hold
# still so that induction never closes, so a small top drives it and the depth doubles to keep eight clock cycles.
# The solver is the one of the equivalence proofs, since the default one did not finish F3 and F4 in 300 s.
top="--top sf_buffer_fill_clocked buffer_fill_clocked.sv sf_buffer_fill_check.sv"
clock="select -assert-count 1 a:gclk %co t:\$dff %i\nformalff -clk2ff a:gclk %co t:\$dff %i"
sed -e "s#^\.\./rtl/\(.*\)\$#$patched/\1#" \
  -e "s#^sf_buffer_fill_check\.sv\$#$root/formal/sf_buffer_fill_check.sv\n$here/buffer_fill_clocked.sv#" \
  -e "s#^fakeregfile_128x64\.v\$#$root/formal/fakeregfile_128x64.v\n$patched/sf_clock_gate.v\n$here/icg_model.v#" \
  -e "s#--top sf_buffer_fill_check sf_buffer_fill_check\.sv \(.*\)\$#$top \1 sf_clock_gate.v icg_model.v#" \
  -e "s#^prep -top sf_buffer_fill_check\$#prep -top sf_buffer_fill_clocked\n$clock#" \
  -e "s#^depth 8\$#depth 16\nmulticlock on#" \
  -e "s#^smtbmc yices\$#smtbmc yices --delegate=y2sat -- --noincr --logic QF_BV#" \
  "$check" > "$work/buffer_fill.sby"

# every change must have applied, or the copy would check something else
changes=$(diff "$check" "$work/buffer_fill.sby" | grep -c '^>')
if [ "$changes" -ne 19 ]; then
  echo "ERROR: the copy of $check has $changes changed lines, expected 19; the check's file has changed"
  exit 1
fi

# run every task, with a limit above the tasks' own in case the driver hangs
echo "formal: buffered insert against the fills in F1 to F4, patched units, log in $work/buffer_fill.log"
(cd "$work" && PATH="$here/bin:$PATH" timeout -k 10 900 sby -f -j 2 --prefix "$work/buffer_fill" buffer_fill.sby) \
  > "$work/buffer_fill.log" 2>&1
status=$?
grep -E 'DONE|summary: (successful|.*failed assertion)' "$work/buffer_fill.log"

# pass only when every task ended as the check expects
tasks=$(sed -n '/^\[tasks\]/,/^\[/p' "$check" | grep -c -v -E '^\[|^$')
expected=$(grep -c -E 'DONE \((PASS|FAIL), rc=0\)' "$work/buffer_fill.log")
if [ "$status" -ne 0 ] || [ "$expected" -ne "$tasks" ]; then
  echo "formal: FAIL, $expected of $tasks tasks as expected, exit $status"
  exit 1
fi
echo "formal: $tasks of $tasks tasks as expected"
