#!/usr/bin/env bash
# Checksums of release 1.2's database in a build folder: the synthesized netlist of the mended RTL and the final
# netlist, DEF and SPEF of the STATUS mend's functional ECO. Release 1.2's start, release 1.1's database, is
# checked by release_1x_sums.sh. Usage: release_1_2_sums.sh BUILD_DIR
set -euo pipefail
if [ $# -ne 1 ] || [ ! -d "$1" ]; then
    echo "release_1_2_sums: usage: $0 BUILD_DIR" >&2
    exit 2
fi
exec "$(dirname "$0")/release_sums.sh" release_1_2_sums "$1" \
    pdcch_status/synth/pdcch.v pdcch_status/eco/pdcch.def pdcch_status/eco/pdcch.v pdcch_status/eco/pdcch.spef
