#!/bin/sh
# Runs one flow stage unless its output exists and the content of its
# inputs, with the command, hashes to the value kept beside the output.
# Usage: flow/stage.sh OUTPUT LOG INPUT... -- COMMAND...
set -e
output=$1
log=$2
shift 2

inputs=""
while [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
        echo "stage $output: input $1 is missing" >&2
        exit 1
    fi
    inputs="$inputs $1"
    shift
done
shift

hash=$( (echo "$@"; for file in $inputs; do echo "$file"; cat "$file"; done) | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$output.hash" ] && [ "$(cat "$output.hash")" = "$hash" ]; then
    echo "$output is up to date"
    exit 0
fi

mkdir -p "$(dirname "$output")" "$(dirname "$log")"
rm -f "$output.hash"
echo "$output: $*"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    echo "$output failed after $(( $(date +%s) - start )) s, see $log" >&2
    tail -n 20 "$log" >&2
    exit 1
fi
if [ ! -f "$output" ]; then
    echo "$output was not written, see $log" >&2
    exit 1
fi
echo "$hash" > "$output.hash"
echo "$output done in $(( $(date +%s) - start )) s"
