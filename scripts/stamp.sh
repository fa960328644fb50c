#!/bin/sh
# ==============================================================================
# stamp.sh    rewrite a stage stamp when its inputs' content changes
# ==============================================================================

# Usage: stamp.sh STAMP FILE...
# The stamp holds one hash over the named files and the tool versions. It is
# rewritten only when that hash differs, so make sees a new date only then.

stamp=$1
shift

hash=$( (cat "$@" && yosys -V && openroad -version) 2>/dev/null | sha256sum | cut -d' ' -f1)
if [ -z "$hash" ]; then
  echo "stamp.sh: no hash for $stamp" >&2
  exit 1
fi

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
fi
