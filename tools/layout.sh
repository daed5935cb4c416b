#!/bin/sh
# usage: layout.sh SCRIPT LOG, with NUM_CORES from the make flow
set -e
laypnr -no_init -no_splash -exit -threads "$NUM_CORES" -log "$2" "$1"

# the tool only warns about a constraint that matches nothing, so the stage stops here
if grep -E '^\[WARNING STA-03[0-9][0-9]\] .* not found\.$' "$2" >&2; then
  echo "layout.sh: $2 names objects that do not exist" >&2
  exit 1
fi
