#!/bin/bash
# Content stamp for a flow stage

# Write the hashes of the given files to the stamp, but only when they differ
# from the stamp's content, so that a fresh checkout with new file dates does
# not rebuild a stage whose inputs are unchanged.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "stamp: inputs of $(basename "$stamp" .sha) changed"
fi
