#!/usr/bin/env bash
# ============================================================================
# stamp.sh : content stamp, rewritten only when its inputs change
# ============================================================================
set -euo pipefail

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

# file names and contents, and the words of the recipe
{
  printf '%s\n' "${STAMP_TEXT:-}"
  for file in "$@"; do
    printf '%s  ' "$file"
    sha256sum < "$file"
  done
} > "$stamp.new"

if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
