#!/bin/sh
# Replay subsystem smoke case, on Icarus because it builds in a second
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
exec python3 "$root/tb/unit/replay/run.py" --sim icarus case1_posted_before_read
