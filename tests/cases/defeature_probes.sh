#!/usr/bin/env bash
# Defeature run against deliberately broken RTL

set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
# Release 1.1's patched sources by default; PROBE_SOURCES and PROBE_WORK run the probes on a later patch's sources
source_dir=${PROBE_SOURCES:-$root/build/eco1/src}
work=${PROBE_WORK:-$root/build/eco1/probes}
failures=0

if [ ! -d "$source_dir/rtl" ]; then
  echo "ERROR: no patched sources in $source_dir; run make eco1-sources (or eco2-sources)"
  echo "DEFEATURE PROBES FAIL"
  exit 1
fi

# Run a bench run (the defeature run unless a third argument names another) on the patched RTL with one more patch,
# and expect it to fail with the given words
probe() {
  local patch=$1 words=$2 run=${3:-defeature} name
  name=$(basename "$patch" .patch)
  echo "Probe $name: $(head -n 1 "$patch")"
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r "$source_dir/rtl" "$source_dir/tb" "$work/$name/"
  if ! tail -n +2 "$patch" | patch -d "$work/$name" -p1 --quiet; then
    echo "  FAIL  the probe does not apply"
    failures=$((failures + 1))
    return
  fi
  local sources
  sources="$work/$name/tb/sf_ref_model.sv $work/$name/tb/orpine_sf_tb.sv $work/$name/tb/models/fakeregfile_128x64.v"
  sources="$sources $(ls "$work/$name"/rtl/*.v | tr '\n' ' ')"
  make -C "$root" --no-print-directory sim SIM_SOURCES="$sources" SIM_BUILD="$work/$name/sim" \
    SIM_RUNS="test=$run" > "$work/$name/sim.log" 2>&1
  if grep -q "BENCH PASS" "$work/$name/sim.log"; then
    echo "  FAIL  the defeature run passes on the broken RTL"
    failures=$((failures + 1))
  elif ! grep -q "$words" "$work/$name/sim/test=$run.log"; then
    echo "  FAIL  the run fails, but not with '$words'"
    failures=$((failures + 1))
  else
    echo "  ok    caught: $(grep -m 1 "$words" "$work/$name/sim/test=$run.log")"
  fi
}

probe "$root/tests/cases/defeature_hit_in_queue.patch" "lookup hit case"
probe "$root/tests/cases/defeature_no_removal.patch" "that the L1 may hold"

# The directed run's fill overrun cases against broken copies of the flag, on sources that have it
if grep -q fill_overrun "$source_dir/rtl/sf_fill_in.v"; then
  probe "$root/tests/cases/overrun_never_set.patch" "forwarded 0, expected rid 0x[0-9a-f]* forwarded 1" directed
  probe "$root/tests/cases/overrun_no_gate.patch" "forwarded 0, expected rid 0x[0-9a-f]* forwarded 1" directed
  probe "$root/tests/cases/overrun_no_status.patch" "STATUS.fill_overrun read at f-1" directed
fi

if [ "$failures" -ne 0 ]; then
  echo "DEFEATURE PROBES FAIL: $failures probes"
  exit 1
fi
echo "DEFEATURE PROBES PASS"
