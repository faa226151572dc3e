#!/bin/bash
# Usage: key.sh KEY FILE... < SETTINGS
# Writes the hash of the files' content and of the settings on stdin to KEY,
# and leaves KEY untouched while that hash stays the same.
set -eo pipefail
key=$1
shift
mkdir -p "$(dirname "$key")"
new=$(
  {
    for file in "$@"; do
      if [ ! -f "$file" ]; then
        echo "key.sh: missing input $file" >&2
        exit 1
      fi
      printf '%s ' "$file"
      sha256sum < "$file"
    done
    cat
  } | sha256sum | cut -d' ' -f1
)
if [ ! -f "$key" ] || [ "$(cat "$key")" != "$new" ]; then
  echo "$new" > "$key"
fi
