#!/usr/bin/env bash
# Installed tool check
set -u

# Report each tool that the flow calls and that is missing
missing=0
for command in signoff verilator tclsh openroad klayout gatesyn laypnr poppy eqcheck; do
  if ! command -v "$command" >/dev/null; then
    echo "tools: $command is not installed"
    missing=1
  fi
done
exit $missing
