#!/usr/bin/env bash
# Verdict of scripts/sign_off.sh on stand-in commands

set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# Run the script with a stand-in sign-off command and make
# The first argument is the command's verdict line, the second the make target that fails, if any.
verdict_of() {
  mkdir -p "$work/bin" "$work/tree/scripts" "$work/tree/build"
  cp "$root/scripts/sign_off.sh" "$work/tree/scripts/"
  printf '#!/bin/sh\necho "%s"\ncase "%s" in "SIGNOFF PASS"*) exit 0;; esac\nexit 1\n' "$1" "$1" > "$work/bin/signoff"
  printf '#!/bin/sh\nfor arg; do [ "$arg" = "%s" ] && exit 2; done\nexit 0\n' "$2" > "$work/bin/make"
  chmod +x "$work/bin/signoff" "$work/bin/make"
  PATH="$work/bin:$PATH" bash "$work/tree/scripts/sign_off.sh" > "$work/out.log" 2>&1
  echo "$? $(tail -n 1 "$work/out.log")"
}

# Compare each case with its expected last line
expect() {
  local result
  result=$(verdict_of "$1" "$2")
  if [[ "$result" == "$3"* ]]; then
    echo "ok    $4"
  else
    echo "FAIL  $4: got '$result'"
    failures=$((failures + 1))
  fi
}

expect "SIGNOFF PASS orpine_sf: 29 passed" "" "0 orpine_sf: SIGNED OFF" "pass and every own check pass"
expect "SIGNOFF PASS orpine_sf: 29 passed" "scan-shift" "1 orpine_sf: NOT SIGNED OFF" "one own check fails"
expect "SIGNOFF FAIL orpine_sf: 1 failed" "" "1 orpine_sf: NOT SIGNED OFF" "the command fails"
expect "SIGNOFF OPEN orpine_sf: 1 pending" "" "1 orpine_sf: NOT SIGNED OFF" "an item is pending"
expect "SIGNOFF PARTIAL orpine_sf" "" "1 orpine_sf: NOT SIGNED OFF" "a partial run"
expect "" "" "1 orpine_sf: NOT SIGNED OFF" "no verdict"

if [ "$failures" -ne 0 ]; then
  echo "SIGN-OFF VERDICT FAIL: $failures cases"
  exit 1
fi
echo "SIGN-OFF VERDICT PASS"
