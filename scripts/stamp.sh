#!/bin/sh
# Usage: stamp.sh STAMP FILE... [-- SETTING...]
# Rewrites STAMP only when the content of the files or the settings change, so
# that make redoes a stage after an edit but not after a fresh checkout.
set -e
stamp=$1
shift
files=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files="$files $1"
  shift
done
[ $# -gt 0 ] && shift
mkdir -p "$(dirname "$stamp")"
{
  sha256sum $files
  for setting in "$@"; do
    echo "setting $setting"
  done
} > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
