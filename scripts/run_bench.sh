#!/usr/bin/env bash
# Build the testbench with Verilator and run its runs

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tb/verilator}
period=${PERIOD_NS:-1.0}
jobs=${BUILD_JOBS:-2}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=${ASAP7_CELLS:-$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $stdcell/asap7sc7p5t_AO_RVT_TT_201020.v}

# runs of the bench, one line each
runs=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=reset"
  "+test=bist"
  "+test=bist_fault +sram_fault=slice[2].u_snoop_cache +fault_macros=30"
  "+test=bist_fault +sram_stuck0=slice[0].u_snoop_cache.u_fill_copy +sram_coupling=slice[3].u_snoop_cache.u_snoop_copy +fault_macros=42"
  "+test=config"
  "+test=wrap"
  "+test=stream"
  "+test=directed"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# build once
mkdir -p "$build"
echo "building the testbench in $build"
verilator --binary --timing -j "$jobs" --build-jobs "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --top-module orpine_sf_tb -Mdir "$build" -o orpine_sf_tb \
  "$root"/tb/sf_ref_model.sv "$root"/tb/orpine_sf_tb.sv "$root"/tb/models/fakeregfile_128x64.v \
  "$root"/rtl/*.v $(printf -- "-v %s " $cells) > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# run each, from the repository root, with plusargs taken literally
set -f
failed=0
cd "$root"
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  start=$(date +%s.%N)
  "$build/orpine_sf_tb" $run "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  printf '%-60s %6.2f s  %s\n' "$run" "$seconds" "$last"
  grep -h '^FIGURE' "$log" | sed 's/^/    /' || true
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    failed=1
    grep -m 5 'ERROR' "$log" | sed 's/^/    /' || true
  fi
done
exit $failed
