#!/usr/bin/env bash
# Build and run one of the project's own benches of the top pdcch (a file TOP.sv with module TOP) on an RTL folder,
# at a core_clk period in ns
set -u

if [ $# -ne 4 ] || ! [[ "$4" =~ ^[0-9]+\.[0-9]+$ ]]; then
  echo "usage: tests/run_own_bench.sh BENCH_FILE RTL_DIR BUILD_DIR PERIOD_NS"
  exit 2
fi
period_ns=$4
top=$(basename "$1" .sv)
if ! bench=$(cd "$(dirname "$1")" 2>/dev/null && pwd)/$(basename "$1") || [ ! -f "$bench" ]; then
  echo "no bench file $1"
  echo "0 passed, 1 failed"
  exit 1
fi
shift

# Resolve both folders before moving to the repository root
if ! rtl_dir=$(cd "$1" 2>/dev/null && pwd); then
  echo "no RTL folder $1"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$2"
build_dir=$(cd "$2" && pwd)
cd "$(dirname "$0")/.."

shopt -s nullglob
rtl=("$rtl_dir"/*.sv)
models=(tb/models/*.v)
if [ ${#rtl[@]} -eq 0 ] || [ ${#models[@]} -eq 0 ]; then
  echo "missing $rtl_dir/*.sv or tb/models/*.v"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build
echo "building $top from $rtl_dir in $build_dir"
rm -rf "$build_dir/obj"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module "$top" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
    --x-initial unique --x-assign unique -Mdir "$build_dir/obj" -o "$top" \
    "$bench" "${rtl[@]}" "${models[@]}" > "$build_dir/build.log" 2>&1; then
  grep -m 5 "%Error" "$build_dir/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run
log="$build_dir/$top.log"
start=$(date +%s.%N)
timeout 60 "$build_dir/obj/$top" "+period_ns=$period_ns" 2>&1 | tee "$log"
code=${PIPESTATUS[0]}
seconds=$(echo "$(date +%s.%N) - $start" | bc)

# Judge by the exit status and the bench's last line, skipping Verilator's closing lines
last=$(grep -v -e '^- ' -e '^\s*$' "$log" | tail -n 1)
if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" "$log"; then
  verdict=pass
  passed=1
  failed=0
else
  verdict=FAIL
  passed=0
  failed=1
fi
printf '%s %s, exit status %d, %.1f s\n' "$top" "$verdict" "$code" "$seconds"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
