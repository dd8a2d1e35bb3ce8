#!/bin/sh
# Content-keyed stage runner

set -eu

if [ "$#" -lt 4 ]; then
    echo "usage: run_stage.sh NAME INPUT... -- COMMAND..." >&2
    exit 2
fi

name=$1
shift
inputs=""
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
if [ "$#" -eq 0 ]; then
    echo "run_stage: no command for stage $name" >&2
    exit 2
fi
shift

stamps=build/stamps
mkdir -p "$stamps"

# Refuse a missing input
for item in $inputs; do
    if [ ! -e "$item" ]; then
        echo "run_stage: input $item of stage $name is missing" >&2
        exit 3
    fi
done

# Hash every input file by content, in a fixed order
key=$( (for item in $inputs; do
    find "$item" -type f ! -name '*.pyc' -print
done) | LC_ALL=C sort | while read -r file; do
    printf '%s ' "$file"
    sha256sum < "$file"
done | sha256sum | cut -d' ' -f1)

# Skip a stage whose inputs are unchanged
if [ -f "$stamps/$name.sha" ] && [ "$(cat "$stamps/$name.sha")" = "$key" ]; then
    echo "stage $name: inputs unchanged, kept"
    exit 0
fi

echo "stage $name: running"
rm -f "$stamps/$name.sha"
"$@"
echo "$key" > "$stamps/$name.sha"
echo "stage $name: done"
