#!/bin/sh
# Rewrite a stage's stamp only when the content of its inputs changes
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(for file in "$@"; do printf '%s\n' "$file"; cat "$file"; done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
fi
