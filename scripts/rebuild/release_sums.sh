#!/usr/bin/env bash
# Checksums of a release's build results
# Usage: release_sums.sh NAME BUILD_DIR FILE... (files relative to BUILD_DIR). A SPEF is summed without its *DATE
# line, the only line that differs between two runs of the same flow.
set -euo pipefail
if [ $# -lt 3 ] || [ ! -d "$2" ]; then
    echo "release_sums: usage: $0 NAME BUILD_DIR FILE..." >&2
    exit 2
fi
name=$1
build=$2
shift 2
for file in "$@"; do
    path=$build/$file
    if [ ! -f "$path" ]; then
        echo "$name: $path not found" >&2
        exit 1
    fi
    case $file in
        *.spef)
            if ! grep -q '^\*DATE ' "$path"; then
                echo "$name: $path has no *DATE line" >&2
                exit 1
            fi
            sum=$(grep -v '^\*DATE ' "$path" | sha256sum | cut -d' ' -f1)
            echo "$sum  $file (without its *DATE line)";;
        *)
            sum=$(sha256sum < "$path" | cut -d' ' -f1)
            echo "$sum  $file";;
    esac
done
