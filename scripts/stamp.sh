#!/bin/sh
# Usage: stamp.sh STAMP FILE...
# Rewrites STAMP only when the content of the files changes, so that make
# redoes a stage after an edit but not after a fresh checkout.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
