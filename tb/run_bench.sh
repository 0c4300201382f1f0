#!/usr/bin/env bash
# Build and run the pdcch testbench
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: tb/run_bench.sh [--lanes N] [--period NS] [--rtl DIR] [--build DIR] [TEST ...]"
  echo "  --lanes N   run on a copy of the RTL whose LANES default is N (2 to 4)"
  echo "  --period NS core_clk period in ns, 0.9042 by default (0.8138 for the 1228.8 MHz grade)"
  echo "  --rtl DIR   RTL folder, rtl by default"
  echo "  --build DIR build folder, build/tb by default"
}

build_dir=build/tb
rtl_dir=rtl
lanes=""
period_ns=0.9042
names=()
while [ $# -gt 0 ]; do
  case "$1" in
    --lanes) lanes="${2:-}"; shift 2 ;;
    --period) period_ns="${2:-}"; shift 2 ;;
    --build) build_dir="${2:-}"; shift 2 ;;
    --rtl) rtl_dir="${2:-}"; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) names+=("$1"); shift ;;
  esac
done
if [ -n "$lanes" ] && ! [[ "$lanes" =~ ^[2-4]$ ]]; then
  echo "--lanes takes 2, 3 or 4"
  exit 2
fi
if ! [[ "$period_ns" =~ ^[0-9]+\.[0-9]+$ ]]; then
  echo "--period takes a time in ns, such as 0.8138"
  exit 2
fi
if [ -z "$build_dir" ] || [ -z "$rtl_dir" ]; then
  usage
  exit 2
fi

runs=(
  "+test=basic"
  "+test=sizes"
  "+test=gaps"
  "+test=edges"
  "+test=stalls +seed=1"
  "+test=regs"
  "+test=core_reset"
  "+test=reg_reset"
  "+test=core_reset_access"
  "+test=both_resets +seed=2"
  "+test=workload"
  "+test=status_edges"
)

# Pick runs by test name
if [ ${#names[@]} -gt 0 ]; then
  chosen=()
  for name in "${names[@]}"; do
    found=0
    for run in "${runs[@]}"; do
      case " $run " in
        *" +test=$name "*) chosen+=("$run"); found=1 ;;
      esac
    done
    if [ $found -eq 0 ]; then
      echo "no run named $name"
      exit 2
    fi
  done
  runs=("${chosen[@]}")
fi

shopt -s nullglob
rtl=("$rtl_dir"/*.sv)
models=(tb/models/*.v)
if [ ${#rtl[@]} -eq 0 ] || [ ${#models[@]} -eq 0 ]; then
  echo "missing $rtl_dir/*.sv or tb/models/*.v"
  exit 1
fi

# Copy the RTL with another LANES default; the bench reads LANES from ID
if [ -n "$lanes" ]; then
  build_dir="$build_dir/lanes$lanes"
  copy_dir="$build_dir/rtl"
  echo "LANES $lanes: copying $rtl_dir to $copy_dir"
  rm -rf "$copy_dir"
  mkdir -p "$copy_dir"
  cp "${rtl[@]}" "$copy_dir/"
  sed -i -E "s/^(\s*parameter int LANES = )[0-9]+/\1$lanes/" "$copy_dir/pdcch.sv"
  if ! grep -q -E "^\s*parameter int LANES = $lanes\b" "$copy_dir/pdcch.sv"; then
    echo "could not set LANES in $copy_dir/pdcch.sv"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  rtl=("$copy_dir"/*.sv)
fi

# Build
mkdir -p "$build_dir/logs"
binary="$build_dir/obj/pdcch_tb"
sources="tb/pdcch_tb.sv ${rtl[*]} ${models[*]}"
newer=$(find $sources -newer "$binary" 2>/dev/null | head -n 1)
# rebuild when the source list changed too, for example with another --rtl
if [ -x "$binary" ] && [ -z "$newer" ] && [ -z "$lanes" ] && [ "$(cat "$build_dir/sources.txt" 2>/dev/null)" = "$sources" ]; then
  echo "bench is up to date in $build_dir"
else
  echo "building the bench in $build_dir"
  rm -f "$binary"
fi
if [ ! -x "$binary" ] && ! verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module pdcch_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
    --x-initial unique --x-assign unique -Mdir "$build_dir/obj" -o pdcch_tb \
    tb/pdcch_tb.sv "${rtl[@]}" "${models[@]}" > "$build_dir/build.log" 2>&1; then
  grep -m 5 "%Error" "$build_dir/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "$sources" > "$build_dir/sources.txt"

# Run
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  log="$build_dir/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$binary" $run "+period_ns=$period_ns" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-28s %-4s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -m 1 '^ERROR' "$log" | cut -c 1-150)"
  grep '^FIGURE ' "$log" | sed 's/^/    /'
done
printf 'all runs %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
