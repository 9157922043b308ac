#!/bin/sh
# Content stamp of a stage's inputs
# Usage: flow/stamp.sh STAMP FILE...

set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

# Rewrite the stamp only when the inputs' content changed, so that make reruns the stage then and only then
digest=$(for file in "$@"; do printf '%s ' "$file"; sha256sum < "$file"; done | sha256sum | cut -d ' ' -f 1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "$digest" > "$stamp"
    echo "stamp: inputs of $(basename "$stamp" .sha256) changed"
fi
