#!/bin/bash
# Check one model, or a variant of it broken by a one-line edit, and add a line to the summary.
# usage: check.sh NAME SOURCE OUTDIR [EDIT EXPECT]
# EXPECT is an extended regular expression, so that a variant may name more than one check.
set -u
name=$1
source=$2
out=$3
edit=${4:-}
expect=${5:-}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}

mkdir -p "$out"
model=$out/$name.m
if [ -z "$edit" ]; then
  cp "$source" "$model"
else
  sed -e "$edit" "$source" > "$model"
  changed=$(diff "$source" "$model" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "$name: the edit changed $changed lines, not one" >&2
    exit 1
  fi
fi

rumur --threads "$threads" --deadlock-detection stuck --output "$out/$name.c" "$model" || exit 1
gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^\t\([0-9]*\) states, \([0-9]*\) rules fired.*/\1/p' "$out/$name.log")
found=$(awk '/error trace for the error/ { armed = 1; next } armed && NF { print; exit } /liveness property .* violated/ { print; exit }' "$out/$name.log" | sed 's/^[[:space:]]*//; s/^.*\.m:[0-9.-]*: //; s/ within rule.*//; s/:$//')

if [ "$status" -eq 124 ]; then
  result="TIMEOUT"
elif [ -z "$edit" ]; then
  if grep -q 'No error found' "$out/$name.log"; then result="pass"; else result="FAIL"; fi
else
  if grep -q -E "$expect" "$out/$name.log"; then result="caught"; else result="MISSED"; fi
fi

printf '%-34s %-8s %10s states %5s s  %s\n' "$name" "$result" "${states:-?}" "$seconds" "$found" | tee -a "$out/summary.txt"
[ "$result" = pass ] || [ "$result" = caught ]
