#!/bin/sh
# usage: stamp.sh STAMP FILE... [-- WORD...]
set -e
stamp=$1
shift
new=$(mktemp)
trap 'rm -f "$new"' EXIT
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ ! -f "$1" ]; then
    echo "stamp.sh: missing input $1" >&2
    exit 1
  fi
  sha256sum "$1" >> "$new"
  shift
done
if [ "$1" = "--" ]; then
  shift
  printf '%s\n' "$*" | sha256sum | sed 's/-$/words/' >> "$new"
fi
mkdir -p "$(dirname "$stamp")"
if ! cmp -s "$new" "$stamp"; then
  cp "$new" "$stamp"
  echo "stamp.sh: $(basename "$stamp") changed"
fi
