#!/usr/bin/env bash
# Content stamp: rewrites TARGET only when the hash of the files changes
set -euo pipefail

target=$1
shift
mkdir -p "$(dirname "$target")"
sha256sum "$@" > "$target.new"
if cmp -s "$target.new" "$target"; then
  rm "$target.new"
else
  mv "$target.new" "$target"
fi
