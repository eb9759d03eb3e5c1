#!/bin/sh
# Usage: stamp.sh STAMP FILE... [-- SETTING...]
# Rewrites STAMP only when the content of the files or the settings change, so
# that make redoes a stage after an edit but not after a fresh checkout.
# Each call writes a file of its own and renames it into place, so that two
# makes that check the same stamp at once do not collide.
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
new=$(mktemp "$stamp.new.XXXXXX")
{
  sha256sum $files
  for setting in "$@"; do
    echo "setting $setting"
  done
} > "$new"
if cmp -s "$new" "$stamp"; then
  rm "$new"
else
  chmod 644 "$new"
  mv "$new" "$stamp"
fi
