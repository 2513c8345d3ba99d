#!/bin/bash
# Fails when a tool that the flow, the bench or sign-off calls is missing.
missing=0
for command in signoff gatesyn laypnr eqcheck poppy openroad verilator; do
  if ! command -v "$command" >/dev/null 2>&1; then
    echo "required command '$command' is not installed" >&2
    missing=1
  fi
done
exit $missing
