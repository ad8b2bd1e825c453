#!/usr/bin/env bash
# Runs one check on its bad input and passes only if the check fails with every expected message.
# Usage: expect_failure.sh OUT_DIR CASE MESSAGE... -- COMMAND...
set -u

out=$1
name=$2
shift 2
messages=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  messages+=("$1")
  shift
done
if [[ $# -lt 2 || ${#messages[@]} -eq 0 ]]; then
  echo "expect_failure: $name: no expected message or no command" >&2
  exit 2
fi
shift

mkdir -p "$out"
log=$out/$name.log
"$@" > "$log" 2>&1
status=$?

# A check that can't run also exits non-zero, so the messages tell a real
# failure from a missing tool or file.
missing=()
for message in "${messages[@]}"; do
  grep -q -F -- "$message" "$log" || missing+=("$message")
done
if [[ $status -eq 0 ]]; then
  result="PASSED its bad input"
elif [[ ${#missing[@]} -gt 0 ]]; then
  result="failed without '${missing[0]}' (exit $status)"
else
  result="failed as expected"
fi

printf '%-28s %s (log %s)\n' "$name" "$result" "$log" | tee -a "$out/summary.txt"
[[ $result == "failed as expected" ]]
