#!/usr/bin/env bash
# Checksums of release 1.x's three databases in a build folder: the synthesized and final netlists, DEF and SPEF
# of the frozen design, the kit-update ECO and the functional ECO. Usage: release_1x_sums.sh BUILD_DIR
set -euo pipefail
if [ $# -ne 1 ] || [ ! -d "$1" ]; then
    echo "release_1x_sums: usage: $0 BUILD_DIR" >&2
    exit 2
fi
exec "$(dirname "$0")/release_sums.sh" release_1x_sums "$1" \
    pdcch/synth/pdcch.v pdcch/final/pdcch.def pdcch/final/pdcch.v pdcch/final/pdcch.spef \
    pdcch/eco/pdcch.def pdcch/eco/pdcch.v pdcch/eco/pdcch.spef \
    pdcch_ack/synth/pdcch.v pdcch_ack/eco/pdcch.def pdcch_ack/eco/pdcch.v pdcch_ack/eco/pdcch.spef
