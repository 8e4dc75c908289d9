#!/usr/bin/env bash
set -u
case_file=$1
output=$2
expected=$(sed -n 's/^# expect: //p' "$case_file")
if [ -z "$expected" ]; then
  echo "$case_file: no expected lines"
  exit 1
fi
missing=0
while IFS= read -r line; do
  if ! grep -qF -- "$line" "$output"; then
    echo "$case_file: no line '$line'"
    missing=1
  fi
done <<< "$expected"
[ $missing -eq 0 ] && echo "$case_file: failed as expected"
exit $missing
