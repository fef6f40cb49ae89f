#!/usr/bin/env bash
# Power budget on an instance table cut off mid-row

set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
case_folder=$root/tests/cases/power_budget_truncated

# Run the budget and require its refusal of the last row
echo "power budget on $case_folder"
output=$(python3 "$root/scripts/power_budget.py" "$case_folder" 2>&1)
status=$?
echo "$output" | grep '^POWER BUDGET'
if [ "$status" -ne 0 ] && grep -q '^POWER BUDGET FAIL: .*instances.tsv:8: unparsed row (3 fields, not 6)' <<< "$output"; then
  echo "POWER BUDGET CASE PASS: the truncated table was refused"
  exit 0
fi
echo "POWER BUDGET CASE FAIL: the budget did not refuse the truncated table (exit $status)"
exit 1
