#!/usr/bin/env bash
# Content hash of a flow stage's inputs
set -euo pipefail

# Usage: stage_hash.sh STAMP FILE... [-- WORD...]
# STAMP is rewritten only when the hash changes, so make reruns the stage on content alone.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

# Hash every file by its name within the checkout and its content, then every word as given
# Names drop the checkout's own path, so that another clone of the same commit finds its stages up to date.
hash=$(
  while [[ $# -gt 0 && $1 != -- ]]; do
    [[ -f $1 ]] || { echo "stage_hash: missing input $1" >&2; exit 1; }
    printf 'file %s ' "${1#"$PWD"/}"
    sha256sum < "$1"
    shift
  done
  [[ $# -gt 0 ]] && shift
  for word in "$@"; do
    printf 'word %s\n' "$word"
  done
)
hash=$(printf '%s\n' "$hash" | sha256sum | cut -d' ' -f1)

# Touch the stamp only on a change
if [[ -f $stamp && $(cat "$stamp") == "$hash" ]]; then
  echo "stage_hash: $(basename "$stamp" .hash) inputs unchanged"
else
  echo "$hash" > "$stamp"
  echo "stage_hash: $(basename "$stamp" .hash) inputs changed"
fi
