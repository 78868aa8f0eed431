#!/bin/bash
# ============================================================================
# copy_fresh.sh : copy a file made after a level's database
# ============================================================================
#
# usage: flow/handoff/copy_fresh.sh STAMP FILE COPY [PATTERN]
#
# STAMP is the stage stamp of the database, whose date is taken as the
# database's own, because flow/stage.sh touches the databases of every
# stage it reuses. PATTERN, an extended regular expression, must match a
# line of FILE.

set -uo pipefail

stamp=$1
file=$2
copy=$3
pattern=${4:-}

if [ ! -f "$stamp" ]; then
    echo "copy_fresh: FAIL no stage stamp $stamp, so the database's date is unknown"
    exit 1
fi
if [ ! -s "$file" ]; then
    echo "copy_fresh: FAIL missing or empty $file"
    exit 1
fi
if [ "$file" -ot "$stamp" ]; then
    echo "copy_fresh: FAIL $file ($(date -u -r "$file" +%FT%TZ)) is older than its database ($(date -u -r "$stamp" +%FT%TZ))"
    exit 1
fi
if [ -n "$pattern" ] && ! grep -qE -- "$pattern" "$file"; then
    echo "copy_fresh: FAIL $file has no line matching '$pattern'"
    exit 1
fi

mkdir -p "$(dirname "$copy")"
cp "$file" "$copy"
