#!/bin/sh
# Rewrites STAMP only when the contents of the FILES differ from those it records,
# so that make redoes a stage on a change of content and never on a new date alone.
# Usage: scripts/stamp.sh STAMP FILE...
set -eu

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
