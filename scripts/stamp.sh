#!/bin/sh
stamp=$1
shift
sum=$( (for file in "$@"; do printf '%s\n' "$file"; sha256sum < "$file"; done) | sha256sum | cut -d' ' -f1)

# rewritten only on a change of content, so that make goes by content and not by date
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    mkdir -p "$(dirname "$stamp")"
    printf '%s\n' "$sum" > "$stamp"
fi
