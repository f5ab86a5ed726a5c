#!/bin/sh
# Run a build stage only when the content of its inputs has changed.
# usage: scripts/stage.sh STAMP OUTPUT "INPUT FILES..." COMMAND...
set -eu
stamp=$1
output=$2
inputs=$3
shift 3

digest=$(for file in $inputs; do
    if [ -d "$file" ]; then
        find "$file" -type f | LC_ALL=C sort | xargs sha256sum
    elif [ -e "$file" ]; then
        sha256sum "$file"
    else
        echo "stage: missing input $file" >&2
        exit 1
    fi
done | sha256sum | cut -d' ' -f1)

# Make variables and the command itself count as inputs too
digest=$(printf '%s %s\n' "$digest" "$*" | sha256sum | cut -d' ' -f1)

if [ -e "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "stage: $output is up to date"
    exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
if [ ! -e "$output" ]; then
    echo "stage: $output was not made" >&2
    exit 1
fi
echo "$digest" > "$stamp"
