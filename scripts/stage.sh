#!/usr/bin/env bash
set -euo pipefail

usage="usage: stage.sh -o OUTPUT [-i FILE]... [-s SETTING]... [-l LOG] -- COMMAND [ARG]..."

output=""
log=""
inputs=()
settings=()
while [[ $# -gt 0 ]]; do
    case "$1" in
        -o) output="$2"; shift 2 ;;
        -i) inputs+=("$2"); shift 2 ;;
        -s) settings+=("$2"); shift 2 ;;
        -l) log="$2"; shift 2 ;;
        --) shift; break ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
if [[ -z "$output" || $# -eq 0 ]]; then
    echo "$usage" >&2
    exit 2
fi

# INPUT HASH
# Inputs are hashed by content, not by date. A file that is touched but
# unchanged does not rerun the stage. The hash is kept beside the output.
stamp="$output.inputs"
listing=$(
    for file in "${inputs[@]}"; do
        if [[ ! -f "$file" ]]; then
            echo "stage: input $file is missing" >&2
            exit 1
        fi
        printf 'input %s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
    done
    for setting in "${settings[@]}"; do
        printf 'setting %s\n' "$setting"
    done
    printf 'command %s\n' "$*"
)
hash=$(sha256sum <<< "$listing" | cut -d' ' -f1)

if [[ -e "$output" && -f "$stamp" && "$(head -n 1 "$stamp")" == "$hash" ]]; then
    echo "stage: $output is up to date"
    exit 0
fi

# RUN
rm -f "$stamp"
mkdir -p "$(dirname "$output")"
echo "stage: making $output"
status=0
if [[ -n "$log" ]]; then
    mkdir -p "$(dirname "$log")"
    "$@" > "$log" 2>&1 || status=$?
    if [[ $status -ne 0 ]]; then
        tail -n 40 "$log" >&2
    fi
else
    "$@" || status=$?
fi
if [[ $status -ne 0 ]]; then
    echo "stage: command failed with exit $status, $output is not made" >&2
    exit "$status"
fi
if [[ ! -e "$output" ]]; then
    echo "stage: command ended but did not write $output" >&2
    exit 1
fi
{ echo "$hash"; echo "$listing"; } > "$stamp"
