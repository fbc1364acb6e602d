#!/bin/sh
set -eu

stamp=$1
settings=$2
shift 2

# SETTINGS AND INPUT HASHES
mkdir -p "$(dirname "$stamp")"
{
  printf '%s\n' "$settings"
  sha256sum -- "$@"
} > "$stamp.new.$$"

# The stamp keeps its date while its content is unchanged, so that make reruns a step only
# when the content of an input has changed. Each call writes its own temporary file, because
# targets that share a stage can check its stamp at the same time.
if cmp -s "$stamp.new.$$" "$stamp"; then
  rm -f "$stamp.new.$$"
else
  mv -f "$stamp.new.$$" "$stamp"
fi
