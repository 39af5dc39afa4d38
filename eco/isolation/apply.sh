#!/usr/bin/env bash
# ==========================================================================
# apply.sh
# Patched copy of the RTL for the isolation ECO
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

# Its own variable: the top Makefile exports FLOW_BUILD for the release build
build=${ISOLATION_BUILD:-build/slothbear_ldb_isolation}
source=$build/source

# The copy is made afresh each time, and a file is replaced only where its
# content changed, so that the stages after it keep their keys
fresh=$(mktemp -d)
trap 'rm -rf "$fresh"' EXIT
cp -r rtl "$fresh/rtl"
patch -p1 --no-backup-if-mismatch -d "$fresh" <eco/isolation/rtl.patch >/dev/null
mkdir -p "$source/rtl"
(cd "$fresh/rtl" && find . -type f) | while read -r file; do
    mkdir -p "$(dirname "$source/rtl/$file")"
    cmp -s "$fresh/rtl/$file" "$source/rtl/$file" || cp "$fresh/rtl/$file" "$source/rtl/$file"
done
(cd "$source/rtl" && find . -type f) | while read -r file; do
    [ -f "$fresh/rtl/$file" ] || rm -f "$source/rtl/$file"
done
ln -sfn "$PWD/flow" "$source/flow"
echo "isolation: patched copy in $source/rtl"
