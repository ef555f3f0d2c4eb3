#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_models.sh    Murphi protocol models, checked with rumur
# ----------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/murphi
limit=300
mkdir -p "$work"

for tool in rumur gcc; do
    if ! command -v "$tool" > /dev/null; then
        echo "run_models: $tool not found (Debian package rumur)" >&2
        exit 1
    fi
done

status=0
for model in "$root"/model/murphi/*.m; do
    name=$(basename "$model" .m)

    # Checker with two threads, so that it shares the machine
    rumur --threads 2 --output "$work/$name.c" "$model"
    gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread

    # A model that runs past its limit is cut down, never taken as passed
    if timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1; then
        states=$(grep -Eo '[0-9]+ states' "$work/$name.log" | tail -n 1 || true)
        echo "run_models: $name passed (${states:-state count not printed})"
    else
        echo "run_models: $name FAILED, see build/murphi/$name.log"
        tail -n 20 "$work/$name.log"
        status=1
    fi
done

exit $status
