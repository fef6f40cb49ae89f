#!/usr/bin/env bash
# Sign-off with the project's own checks

set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
config=${SIGNOFF_CONFIG:-signoff/orpine_sf.toml}
work=$root/build/checks
mkdir -p "$work"

# Run the sign-off command on the routed layout
echo "Sign-off: signoff run $config $*"
signoff run "$config" "$@" 2>&1 | tee "$work/signoff.log"
status=${PIPESTATUS[0]}
verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$work/signoff.log" | tail -n 1)
verdict=${verdict:-"no verdict (exit $status)"}

# Run each own check on the same layout
checks=(
  "floorplan and scan, placed:layout-check"
  "floorplan and scan, final:floorplan-final"
  "scan shift, every chain:scan-shift"
  "four-state reset, final netlist:sim-four-state-netlist"
  "clock skew at port registers:clock-skew"
  "IR map at 1.25 times peak:ir-map"
  "SLVT share:slvt-share"
)
passed=0
failed=0
summary=()
for entry in "${checks[@]}"; do
  name=${entry%%:*}
  target=${entry##*:}
  echo "Check: $name (make $target)"
  if make --no-print-directory "$target" > "$work/$target.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    tail -n 5 "$work/$target.log" | sed 's/^/    /'
  fi
  summary+=("$(printf '%-36s %-4s build/checks/%s.log' "$name" "$result" "$target")")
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
