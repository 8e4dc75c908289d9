#!/usr/bin/env bash
# Passes only when the given command fails, to show that a check catches a bad input.
if "$@"; then
  echo "expected a failure from: $*"
  exit 1
fi
echo "failed as expected: $*"
