#!/bin/sh
# A fault patch written for one build folder, applied to the copy in another.
# The patch is applied from inside the copy, since the build folder may be a
# link, which patch refuses in a path.
set -eu
patch_file=$(realpath "$1")
from=$2
to=$3
depth=$(echo "a/$from/" | tr -cd / | wc -c)
grep -q "^+++ b/$from/" "$patch_file" || { echo "plant_fault: $patch_file does not patch $from" >&2; exit 1; }
cd "$to"
patch -p"$depth" --forward < "$patch_file"
