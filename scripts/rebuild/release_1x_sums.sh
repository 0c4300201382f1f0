#!/usr/bin/env bash
# Checksums of release 1.x's three databases in a build folder: the synthesized and final netlists, DEF and SPEF
# of the frozen design, the kit-update ECO and the functional ECO. A SPEF is summed without its *DATE line, the
# only line that differs between two runs of the same flow. Usage: release_1x_sums.sh BUILD_DIR
set -euo pipefail
if [ $# -ne 1 ] || [ ! -d "$1" ]; then
    echo "release_1x_sums: usage: $0 BUILD_DIR" >&2
    exit 2
fi
build=$1
files="pdcch/synth/pdcch.v pdcch/final/pdcch.def pdcch/final/pdcch.v pdcch/final/pdcch.spef
pdcch/eco/pdcch.def pdcch/eco/pdcch.v pdcch/eco/pdcch.spef
pdcch_ack/synth/pdcch.v pdcch_ack/eco/pdcch.def pdcch_ack/eco/pdcch.v pdcch_ack/eco/pdcch.spef"
for file in $files; do
    path=$build/$file
    if [ ! -f "$path" ]; then
        echo "release_1x_sums: $path not found" >&2
        exit 1
    fi
    case $file in
        *.spef)
            if ! grep -q '^\*DATE ' "$path"; then
                echo "release_1x_sums: $path has no *DATE line" >&2
                exit 1
            fi
            sum=$(grep -v '^\*DATE ' "$path" | sha256sum | cut -d' ' -f1)
            echo "$sum  $file (without its *DATE line)";;
        *)
            sum=$(sha256sum < "$path" | cut -d' ' -f1)
            echo "$sum  $file";;
    esac
done
