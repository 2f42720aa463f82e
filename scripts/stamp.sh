#!/usr/bin/env bash
# ==============================================================================
# stamp.sh : content stamp of a stage's inputs
# ==============================================================================
# stamp.sh [--dry-run] STAMP FILE... -- SETTING...
set -euo pipefail
export LC_ALL=C

# A dry run of make builds nothing, so a product of an earlier stage can be
# missing. It is then listed as missing, which also marks the stage to run.
dry_run=0
if [ "$1" = "--dry-run" ]; then
    dry_run=1
    shift
fi

stamp=$1
shift
files=()
missing=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    if [ -e "$1" ] || [ $dry_run -eq 0 ]; then
        files+=("$1")
    else
        missing+=("$1")
    fi
    shift
done
if [ $# -gt 0 ]; then
    shift
fi

# ------------------------------------------------------------------------------
# Stamp
# ------------------------------------------------------------------------------
mkdir -p "$(dirname "$stamp")"
trap 'rm -f "$stamp.new"' EXIT
{
    # sha256sum would wait on its input without a file.
    if [ ${#files[@]} -gt 0 ]; then
        sha256sum "${files[@]}"
    fi
    if [ ${#missing[@]} -gt 0 ]; then
        printf 'missing  %s\n' "${missing[@]}"
    fi
    if [ $# -gt 0 ]; then
        printf '%s\n' "$@"
    fi
} > "$stamp.new"

# The old stamp keeps its date while the inputs are the same, so the stage
# is not run again.
if cmp -s "$stamp.new" "$stamp"; then
    exit 0
fi

# ------------------------------------------------------------------------------
# Changed inputs
# ------------------------------------------------------------------------------
if [ -f "$stamp" ]; then
    stage=$(basename "$stamp" .sha256)
    changed=$(comm -13 <(sort "$stamp") <(sort "$stamp.new"))
    if [ -n "$changed" ]; then
        sed "s/^[0-9a-f]\{64\}  //; s/^/$stage: changed /" <<< "$changed"
    else
        comm -23 <(sort "$stamp") <(sort "$stamp.new") | sed "s/^[0-9a-f]\{64\}  //; s/^/$stage: dropped /"
    fi
fi
mv "$stamp.new" "$stamp"
