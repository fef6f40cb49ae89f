#!/usr/bin/env bash
# Sign-off with the project's own checks

set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
config=${SIGNOFF_CONFIG:-signoff/orpine_sf.toml}
work=${SIGNOFF_WORK:-$root/build/checks}
mkdir -p "$work"

# Run the sign-off command on the routed layout
echo "Sign-off: signoff run $config $*"
signoff run "$config" "$@" 2>&1 | tee "$work/signoff.log"
status=${PIPESTATUS[0]}
verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$work/signoff.log" | tail -n 1)
verdict=${verdict:-"no verdict (exit $status)"}

# Run each own check on the same layout
# An ECO layout has no placed stage of its own, so its configuration names the checks and the layout they read.
declare -A names=(
  [layout-check]="floorplan and scan, placed"
  [floorplan-final]="floorplan and scan, final"
  [gate-enable-final]="clock gates' test enable, final"
  [scan-shift]="scan shift, every chain"
  [sim-four-state-netlist]="four-state reset, final netlist"
  [clock-skew]="clock skew at port registers"
  [ir-map]="IR map at 1.25 times peak"
  [slvt-share]="SLVT share"
  [spares-check]="spare cells, final"
  [spares-check-change]="spare cells, with the change's list"
)
read -r -a targets <<< "${SIGNOFF_CHECKS:-layout-check floorplan-final scan-shift sim-four-state-netlist clock-skew ir-map slvt-share}"
passed=0
failed=0
summary=()
for target in "${targets[@]}"; do
  name=${names[$target]:-}
  if [ -z "$name" ]; then
    echo "ERROR: unknown own check $target"
    exit 2
  fi
  echo "Check: $name (make $target)"
  if eval "make --no-print-directory ${SIGNOFF_CHECK_VARS:-} $target" > "$work/$target.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    tail -n 5 "$work/$target.log" | sed 's/^/    /'
  fi
  summary+=("$(printf '%-36s %-4s %s/%s.log' "$name" "$result" "${work#"$root"/}" "$target")")
done

# Summarise
echo
echo "Sign-off command: $verdict"
printf '%s\n' "${summary[@]}"
echo "Own checks: $passed passed, $failed failed"
if [[ "$verdict" == "SIGNOFF PASS "* ]] && [ "$status" -eq 0 ] && [ "$failed" -eq 0 ]; then
  echo "orpine_sf: SIGNED OFF (SIGNOFF PASS and all $passed own checks pass)"
  exit 0
fi
echo "orpine_sf: NOT SIGNED OFF ($verdict; $failed of $((passed + failed)) own checks failed)"
exit 1
