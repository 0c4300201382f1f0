#!/usr/bin/env bash
# Clock gate shares of pdcch

set -u
here=$(pwd)
root=$(cd "$(dirname "$0")/../.." && pwd)

usage() {
  echo "usage: scripts/power/gate_shares.sh [--window START:END] [--netlist FILE | --no-netlist]"
  echo "                                    [--reference FILE | --write-reference FILE] RTL_DIR TB_FILE BUILD_DIR"
  echo "  --window START:END      idle window of the regs run in ns, 230.0:6080.0 by default"
  echo "  --netlist FILE          synthesized netlist, build/pdcch_lp/synth/pdcch.v by default"
  echo "  --no-netlist            skip the register counts"
  echo "  --reference FILE        fail unless every gate's workload and idle edge counts equal those in FILE"
  echo "  --write-reference FILE  write the edge counts of this run to FILE"
  echo "  Any edge passed by a gate in the idle window fails the run."
}

fail() {
  echo "gate_shares: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Take paths relative to the caller, since the bench builds from the repository root
absolute() {
  case "$1" in
    /*) echo "$1" ;;
    *) echo "$here/$1" ;;
  esac
}

# Name a file by its path in the repository where it has one
shown() {
  case "$1" in
    "$root"/*) echo "${1#"$root"/}" ;;
    *) basename "$1" ;;
  esac
}

window=230.0:6080.0
netlist=$root/build/pdcch_lp/synth/pdcch.v
netlist_given=0
use_netlist=1
reference=""
write_reference=""
positional=()
while [ $# -gt 0 ]; do
  case "$1" in
    --window) window="${2:-}"; shift 2 || { usage; exit 2; } ;;
    --netlist) netlist=$(absolute "${2:-}"); netlist_given=1; shift 2 || { usage; exit 2; } ;;
    --no-netlist) use_netlist=0; shift ;;
    --reference) reference=$(absolute "${2:-}"); shift 2 || { usage; exit 2; } ;;
    --write-reference) write_reference=$(absolute "${2:-}"); shift 2 || { usage; exit 2; } ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) positional+=("$1"); shift ;;
  esac
done
if [ ${#positional[@]} -ne 3 ]; then
  usage
  exit 2
fi
if [ $netlist_given -eq 1 ] && [ $use_netlist -eq 0 ]; then
  echo "gate_shares: --netlist and --no-netlist exclude each other"
  exit 2
fi
if [ -n "$reference" ] && [ -n "$write_reference" ]; then
  echo "gate_shares: --reference and --write-reference exclude each other"
  exit 2
fi
if ! [[ "$window" =~ ^[0-9]+(\.[0-9]+)?:[0-9]+(\.[0-9]+)?$ ]]; then
  echo "gate_shares: --window takes START:END in ns, not '$window'"
  exit 2
fi
rtl_dir=$(absolute "${positional[0]}")
rtl_dir=${rtl_dir%/}
bench_file=$(absolute "${positional[1]}")
build_dir=$(absolute "${positional[2]}")
cd "$root"
start=$SECONDS

# Check the inputs and tools
monitor=scripts/power/gate_monitor.sv
for tool in verilator yosys python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
inputs=("$bench_file" "$monitor" scripts/power/gate_shares.py)
[ $use_netlist -eq 0 ] || inputs+=("$netlist")
[ -z "$reference" ] || inputs+=("$reference")
for file in "${inputs[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done
if [ -n "$write_reference" ] && [ ! -d "$(dirname "$write_reference")" ]; then
  fail "no folder for $write_reference"
fi
shopt -s nullglob
rtl=("$rtl_dir"/*.sv)
models=(tb/models/*.v)
shopt -u nullglob
[ ${#rtl[@]} -gt 0 ] || fail "no RTL in $rtl_dir"
[ ${#models[@]} -gt 0 ] || fail "no simulation models in tb/models"
mkdir -p "$build_dir"
build_dir=$(cd "$build_dir" && pwd)
rm -f "$build_dir/shares.md"

# List the clock gates of the RTL
echo "gate_shares: listing the clock gates of $(shown "$rtl_dir")"
rm -f "$build_dir/gates.txt"
if ! yosys -q -l "$build_dir/gates.log" -p "read_slang --top pdcch -D SYNTHESIS --ignore-assertions \
    --blackboxed-module clock_gate --blackboxed-module fakeram_256x64 ${rtl[*]} ${models[*]};
    hierarchy -top pdcch; tee -q -o $build_dir/gates.txt select -list t:clock_gate" > /dev/null 2>&1; then
  grep -m 5 -i "error" "$build_dir/gates.log" | sed 's/^/    /'
  fail "Yosys could not read $(shown "$rtl_dir")"
fi
echo "gate_shares: $(grep -c . "$build_dir/gates.txt") clock gates"

# Build the bench with the monitor, reusing the binary while its sources and flags are unchanged
sources=("$bench_file" "${rtl[@]}" "${models[@]}" "$monitor")
flags="--binary --timing -j 4 --timescale 1ns/1ps --top-module pdcch_tb -Wno-fatal -Wno-lint -Wno-style
  -Wno-INITIALDLY -Wno-ZERODLY --x-initial unique --x-assign unique"
stamp=$({ echo "$flags"; printf '%s\n' "${sources[@]}"; cat "${sources[@]}"; } | sha256sum | cut -d ' ' -f 1)
binary=$build_dir/obj/pdcch_tb
if [ -x "$binary" ] && [ "$(cat "$build_dir/sources.sha256" 2>/dev/null)" = "$stamp" ]; then
  echo "gate_shares: bench is up to date"
else
  echo "gate_shares: building the bench"
  rm -f "$binary" "$build_dir/sources.sha256"
  # shellcheck disable=SC2086
  if ! verilator $flags -Mdir "$build_dir/obj" -o pdcch_tb "${sources[@]}" > "$build_dir/build.log" 2>&1; then
    grep -m 5 "%Error" "$build_dir/build.log" | sed 's/^/    /'
    fail "the bench did not build"
  fi
  echo "$stamp" > "$build_dir/sources.sha256"
fi

# Run the workload and the register run side by side
period_ns=0.8138
mkdir -p "$build_dir/logs"
for name in workload regs; do
  rm -f "$build_dir/logs/$name.log" "$build_dir/logs/$name.code"
  (
    timeout 300 "$binary" "+test=$name" "+period_ns=$period_ns" "+gate_window_start_ns=${window%:*}" \
      "+gate_window_end_ns=${window#*:}" > "$build_dir/logs/$name.log" 2>&1
    echo $? > "$build_dir/logs/$name.code"
  ) &
done
wait

# Judge each log as run_bench.sh does, leaving out the monitor's lines
bench_failed=0
for name in workload regs; do
  log=$build_dir/logs/$name.log
  code=$(cat "$build_dir/logs/$name.code" 2>/dev/null || echo 1)
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^gate_monitor ' -e '^\s*$' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" "$log"; then
    echo "gate_shares: $name BENCH PASS, $(grep -c '^gate_monitor ' "$log") monitor lines"
  else
    error=$(grep -m 1 -e '^ERROR' -e '%Error' -e '%Fatal' "$log")
    echo "gate_shares: $name failed with exit code $code: $(echo "${error:-$last}" | cut -c 1-150)"
    bench_failed=1
  fi
done
[ $bench_failed -eq 0 ] || fail "the bench failed"

# Count, check against the reference and tabulate
rtl_sum=$(export LC_ALL=C; cd "$rtl_dir" && cat -- *.sv | sha256sum | cut -d ' ' -f 1)
options=(--window "$window" --output "$build_dir/shares.md" --rtl "$(shown "$rtl_dir")" --rtl-sum "$rtl_sum")
if [ $use_netlist -eq 1 ]; then
  options+=(--netlist "$netlist"
    --sources "$(shown "$rtl_dir"), the testbench $(shown "$bench_file") and the netlist $(shown "$netlist")")
else
  options+=(--sources "$(shown "$rtl_dir") and the testbench $(shown "$bench_file")")
fi
[ -z "$reference" ] || options+=(--reference "$reference")
[ -z "$write_reference" ] || options+=(--write-reference "$write_reference")
if ! python3 scripts/power/gate_shares.py --gates "$build_dir/gates.txt" --workload "$build_dir/logs/workload.log" \
    --regs "$build_dir/logs/regs.log" "${options[@]}"; then
  if [ -f "$build_dir/shares.md" ]; then
    fail "gated edges refused, see above and $(shown "$build_dir/shares.md")"
  fi
  fail "shares not written"
fi
echo "gate_shares: wrote $(shown "$build_dir/shares.md") in $((SECONDS - start)) s"
echo "1 passed, 0 failed"
