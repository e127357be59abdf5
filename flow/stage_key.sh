#!/usr/bin/env bash
# ==============================================================================
# stage_key.sh: content key of a flow stage's inputs
# ==============================================================================
#
# Usage: stage_key.sh VARS UPSTREAM_STAMP FILE...
#
# Prints one SHA-256 over the files' contents, the values of every setting
# that a Tcl file among them reads as ::env(NAME), and the upstream stage's
# stamp. Dates play no part, so a checkout laid anew keeps its stages.

set -euo pipefail

vars=$1
upstream=$2
shift 2

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stage_key.sh: $file is missing" >&2
    exit 1
  fi
done

{
  for file in "$@"; do
    printf '== %s\n' "$(basename "$file")"
    cat "$file"
  done

  # Settings named in the Tcl files, and the corner libraries and RC scales
  # that common.tcl names by pattern
  names=$(grep -oh 'env([A-Z_][A-Z0-9_]*)' "$@" 2>/dev/null | sed 's/^env(//; s/)$//' | sort -u || true)
  names="$names SLOW_LIB_FILES FAST_LIB_FILES RCX_CAP_SCALE_SLOW RCX_CAP_SCALE_FAST"
  printf '== settings\n'
  for name in $(printf '%s\n' $names | sort -u); do
    grep -E "^export ${name}=" "$vars" || printf 'unset %s\n' "$name"
  done

  printf '== upstream\n'
  if [ -n "$upstream" ]; then
    cat "$upstream"
  fi
} | sha256sum | cut -d' ' -f1
