#!/usr/bin/env bash
# Fails when a router stage log shows a constraint that matched nothing or a command that did nothing.
set -u
log="${1:?usage: check_stage_log.sh LOG}"
if [ ! -s "$log" ]; then
    echo "FAIL: no stage log $log"
    exit 1
fi
matches=$(grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' "$log")
if [ -n "$matches" ]; then
    echo "FAIL: constraints in $log match nothing:"
    echo "$matches" | head -n 20
    exit 1
fi
echo "PASS: every constraint in $log matched"
