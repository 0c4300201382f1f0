#!/usr/bin/env bash
# STATUS sweep over LANES and clock periods
set -u
cd "$(dirname "$0")/../.."

out=build/status-sweep
jobs=6
trees=()
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out="${2:-}"; shift 2 ;;
    --jobs) jobs="${2:-}"; shift 2 ;;
    -*) echo "usage: scripts/status/status_sweep.sh [--out DIR] [--jobs N] TREE ..."; exit 2 ;;
    *) trees+=("$1"); shift ;;
  esac
done
if [ ${#trees[@]} -eq 0 ]; then
  echo "status_sweep: no source tree given"
  exit 2
fi
for tree in "${trees[@]}"; do
  if [ ! -f "$tree/tb/run_bench.sh" ] || [ ! -f "$tree/rtl/pdcch.sv" ]; then
    echo "status_sweep: $tree has no tb/run_bench.sh or rtl/pdcch.sv"
    exit 2
  fi
done
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Run status_edges on one tree at one LANES and period
run_one() {
  local tree=$1 lanes=$2 period=$3
  local name
  name=$(echo "$tree" | tr '/.' '__')_lanes${lanes}_${period}
  bash "$tree/tb/run_bench.sh" --lanes "$lanes" --period "$period" --build "$OUT/$name" status_edges \
      > "$OUT/$name.log" 2>&1
  local verdict=FAIL
  if grep -q '^1 passed, 0 failed$' "$OUT/$name.log"; then
    verdict=pass
  fi
  local log="$OUT/$name/lanes$lanes/logs/test=status_edges.log"
  local sweep
  sweep=$(grep -h '^STATUS sweep' "$log" 2>/dev/null | tr '\n' ' ')
  printf '%-5s %-24s LANES %s period %s ns  %s\n' "$verdict" "$tree" "$lanes" "$period" "${sweep:-no sweep lines}"
}
export -f run_one
export OUT="$out"

for tree in "${trees[@]}"; do
  for lanes in 2 3 4; do
    for period in 0.9042 0.8138; do
      echo "$tree $lanes $period"
    done
  done
done | xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$1" "$2"' | sort -k2,2 -k4,4 -k6,6 > "$out/results.txt"
cat "$out/results.txt"
passed=$(grep -c '^pass ' "$out/results.txt")
failed=$(grep -c '^FAIL ' "$out/results.txt")
expected=$(( ${#trees[@]} * 6 ))
if [ $((passed + failed)) -ne $expected ]; then
  echo "status_sweep: $((passed + failed)) results for $expected runs"
  failed=$((expected - passed))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
