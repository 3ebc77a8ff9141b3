#!/usr/bin/env bash
# Four-state simulation hook
set -euo pipefail

# Run a file list with its top module in the four-state simulator
files="$1"
top="$2"
echo "simulate: $top from $files"
exec poppy sim -f "$files" --top "$top" --seed 1
