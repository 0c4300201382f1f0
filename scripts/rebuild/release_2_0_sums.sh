#!/usr/bin/env bash
# Checksums of release 2.0's database in a build folder: the synthesized and final netlists, DEF and SPEF of the
# speed grade. Usage: release_2_0_sums.sh BUILD_DIR
set -euo pipefail
if [ $# -ne 1 ] || [ ! -d "$1" ]; then
    echo "release_2_0_sums: usage: $0 BUILD_DIR" >&2
    exit 2
fi
exec "$(dirname "$0")/release_sums.sh" release_2_0_sums "$1" \
    pdcch_1228/synth/pdcch.v pdcch_1228/final/pdcch.def pdcch_1228/final/pdcch.v pdcch_1228/final/pdcch.spef
