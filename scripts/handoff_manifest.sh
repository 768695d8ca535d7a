#!/usr/bin/env bash
set -euo pipefail

if [[ $# -lt 2 ]]; then
    echo "usage: handoff_manifest.sh MANIFEST FILE..." >&2
    exit 2
fi
manifest="$1"
shift

# COMMIT
# Tracked files that differ from the commit mark the set as modified.
# Untracked files do not, since the build folder and scratch files are never
# committed.
commit=$(git rev-parse HEAD)
if [[ -n "$(git status --porcelain --untracked-files=no)" ]]; then
    commit="$commit modified"
fi

# FILES
listing=$(
    printf 'commit %s\n' "$commit"
    printf '%-28s %12s  %s\n' file bytes sha256
    for file in "$@"; do
        if [[ ! -f "$file" ]]; then
            echo "handoff_manifest: $file is missing" >&2
            exit 1
        fi
        printf '%-28s %12s  %s\n' "$(basename "$file")" "$(stat -c %s "$file")" \
            "$(sha256sum < "$file" | cut -d' ' -f1)"
    done
)
mkdir -p "$(dirname "$manifest")"
printf '%s\n' "$listing" > "$manifest"
