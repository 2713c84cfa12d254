#!/usr/bin/env bash
# Gate-level simulation hook
set -euo pipefail

top="$1"
file_list="$2"

# Run in four states with the cells' timing off, because the netlists carry no delays
exec poppy sim -nospecify --threads "${SIM_THREADS:-1}" --top "$top" -f "$file_list"
