#!/bin/bash
set -euo pipefail

name=$1
stamp=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# Content of every input and the command line itself
hash=$({
  printf '%s\n' "$*"
  for input in "${inputs[@]}"; do
    printf '%s\n' "$input"
    cat "$input"
  done
} | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: inputs unchanged"
  exit 0
fi

rm -f "$stamp"
"$@"
echo "$hash" > "$stamp"
echo "$name: done in $SECONDS s"
