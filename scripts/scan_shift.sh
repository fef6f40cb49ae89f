#!/usr/bin/env bash
# Scan shift simulation of the final netlist

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
results=$root/build/flow/results/asap7/orpine_sf/base
netlist=${SCAN_NETLIST:-$results/6_final.v}
chains=${SCAN_CHAINS:-$results/scan_chains.txt}
work=${SCAN_WORK:-$root/build/checks/scan_shift}
jobs=${SCAN_JOBS:-2}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
bench=$root/tb/scan_shift_tb.sv
macro=$root/tb/models/fakeregfile_128x64.v

fail() {
  echo "ERROR: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# Name a file by its path in the repository
# The build folder is a link out of the checkout, so a file is also looked up under the link's target.
build_target=$(cd "$root/build" 2>/dev/null && pwd -P || echo "$root/build")
shown() {
  case $1 in
    "$root"/*) echo "${1#"$root"/}" ;;
    "$build_target"/*) echo "build/${1#"$build_target"/}" ;;
    *) echo "$1" ;;
  esac
}

# Check the inputs
for file in "$netlist" "$chains" "$bench" "$macro"; do
  [ -s "$file" ] || fail "missing or empty input $(shown "$file")"
done
for group in AO INVBUF OA SIMPLE SEQ; do
  ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v > /dev/null 2>&1 || fail "no $group cell models in $cells"
done
echo "Netlist: $(shown "$netlist")"
echo "Chains: $(shown "$chains")"

# Read the chain file
# Each line holds chain, position, flop and the polarity that the flop holds. The last flop's QN inverts once more,
# and the flow ends a chain of odd length on an inverter, so both count towards the output's polarity.
plusargs=$(awk '
  NF != 4 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || ($4 != "true" && $4 != "inverted") {
    printf "line %d is not \"chain position flop true|inverted\"\n", NR > "/dev/stderr"; bad = 1; next
  }
  $1 > 7 { printf "line %d names chain %d of 8\n", NR, $1 > "/dev/stderr"; bad = 1; next }
  $2 != length_of[$1] { printf "line %d: chain %d position %d, expected %d\n", NR, $1, $2, length_of[$1] > "/dev/stderr"; bad = 1 }
  { length_of[$1] = $2 + 1; last[$1] = $4 }
  END {
    for (k = 0; k < 8; k++) {
      if (!(k in length_of)) { printf "chain %d is missing\n", k > "/dev/stderr"; bad = 1; continue }
      inverts = (last[k] == "inverted") + 1 + length_of[k] % 2
      printf "+length_%d=%d +inverts_%d=%d ", k, length_of[k], k, inverts % 2
    }
    exit bad
  }' "$chains") || fail "chain file $(shown "$chains") cannot be read"
echo "Chain settings: $plusargs"

# Make cell models for every threshold voltage
# The kit ships models for RVT only. The LVT and SLVT cells behave alike, so their models are renamed copies.
# Flop outputs get 10 ps of delay because the clock tree has none: without it a flop behind more buffers
# samples its neighbour's new value, and the chain seems shorter than it is.
mkdir -p "$work/cells"
models=()
for vt in R L SL; do
  for file in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_TT_*.v; do
    copy=$work/cells/${vt}_$(basename "$file")
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" \
      -e 's/^(\s*)buf \((QN?), int_fwire_(IQN?)\);/\1buf #(0.01) (\2, int_fwire_\3);/' "$file" > "$copy"
    models+=("$copy")
  done
done
grep -q 'buf #(0.01) (QN, int_fwire_IQN)' "$work/cells/R_"asap7sc7p5t_SEQ_RVT_TT_*.v || fail "cannot add the flop output delay"

# Build the bench
# The build is kept while the netlist, bench and models stay the same. Duplicate primitive tables in the kit's
# model files are accepted with a warning.
key=$(cat "$netlist" "$bench" "$macro" "${models[@]}" | md5sum | cut -d' ' -f1)
if [ -x "$work/obj/scan_shift_tb" ] && [ "$(cat "$work/obj/inputs.md5" 2>/dev/null)" = "$key" ]; then
  echo "Reusing the bench built in $(shown "$work/obj")"
else
  echo "Building the bench with Verilator in $(shown "$work/obj")"
  rm -rf "$work/obj"
  # The C++ compiler runs without optimisation, which saves most of the build time of a netlist this size.
  verilator --binary --timing --timescale 1ns/1ps -j "$jobs" --build-jobs "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP --x-initial unique --x-assign unique \
    --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift_tb \
    "$bench" "$netlist" "$macro" "${models[@]}" > "$work/build.log" 2>&1 \
    || { tail -30 "$work/build.log"; fail "the bench does not build, see $(shown "$work/build.log")"; }
  echo "$key" > "$work/obj/inputs.md5"
fi

# Run the shift
# Flops start from random values, so the flush before the pattern is tested too.
echo "Shifting"
set +e
"$work/obj/scan_shift_tb" $plusargs +verilator+rand+reset+2 +verilator+seed+7 > "$work/run.log" 2>&1
status=$?
set -e
grep -E '^(Shifting|chain|ERROR|[0-9]+ of)' "$work/run.log" || true
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$work/run.log"; then
  tail -5 "$work/run.log"
  fail "the shift simulation failed (exit $status), see $(shown "$work/run.log")"
fi
echo "SCAN SHIFT PASS"
