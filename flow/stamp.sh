#!/bin/sh
# ============================================================================
# stamp.sh : content stamp of a stage's inputs
# ============================================================================

set -eu

# The stamp is rewritten only when its content changes, so make redoes a stage
# on a change of content and never on a fresh checkout's file dates.

stamp=$1
shift

new=$(mktemp "${stamp}.XXXXXX")
trap 'rm -f "$new"' EXIT

# Settings
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  printf '%s\n' "$1" >>"$new"
  shift
done
[ $# -gt 0 ] && shift

# Input files, a missing one is an error
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
  sha256sum "$file" >>"$new"
done

if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  exit 0
fi
mv "$new" "$stamp"
trap - EXIT
echo "stamp: $stamp changed"
