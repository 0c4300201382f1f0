#!/usr/bin/env bash
# Gate edge check on gating mutants
# Usage: scripts/power/gate_faults.sh RTL_DIR TB_FILE REFERENCE BUILD_DIR
set -u
if [ $# -ne 4 ]; then
  echo "usage: scripts/power/gate_faults.sh RTL_DIR TB_FILE REFERENCE BUILD_DIR"
  exit 2
fi
rtl_dir=$1
bench=$2
reference=$3
build_dir=$4

# Name, file, text, replacement and the gate whose count must differ, one mutant a line. Each changes no port:
# lane 0's gate held open, the pilot estimator's READY term inverted, and the pass gate without its reset term.
mutants=(
  "lane_open|pdcch.sv|assign lane_active[i] = lanes_on|assign lane_active[i] = (i == 0) \|\| lanes_on|g_lane[0].u_clock_gate"
  "pilot_ready|pdcch_pilot_est.sv|((phase == PHASE_READY \|\||((phase != PHASE_READY \|\||u_pilot.u_unit_gate"
  "pass_reset|pdcch_seq.sv|assign pass_enable = clock_on \|\||assign pass_enable = 1'b0 \|\||u_seq.u_pass_gate"
)

refused=0
for mutant in "${mutants[@]}"; do
  name=$(echo "$mutant" | awk -F'|' '{ print $1 }')
  file=$(echo "$mutant" | awk -F'|' '{ print $2 }')
  gate=$(echo "$mutant" | awk -F'|' '{ print $NF }')
  text=$(echo "$mutant" | sed 's/\\|/\x01/g' | awk -F'|' '{ print $3 }' | tr '\001' '|')
  replacement=$(echo "$mutant" | sed 's/\\|/\x01/g' | awk -F'|' '{ print $4 }' | tr '\001' '|')
  dir=$build_dir/$name
  rm -rf "$dir" && mkdir -p "$dir/rtl" && cp "$rtl_dir"/*.sv "$dir/rtl/"

  # Apply the mutant as plain text
  TEXT=$text REPLACEMENT=$replacement python3 -c '
import os, sys
path = sys.argv[1]
source = open(path).read()
text, replacement = os.environ["TEXT"], os.environ["REPLACEMENT"]
if source.count(text) != 1:
    sys.exit(f"{path}: {text!r} found {source.count(text)} times, not once")
open(path, "w").write(source.replace(text, replacement))
' "$dir/rtl/$file" || { echo "gate_faults: $name does not apply"; continue; }

  echo "gate_faults: $name in $file"
  if scripts/power/gate_shares.sh --no-netlist --reference "$reference" "$dir/rtl" "$bench" "$dir/run" \
      > "$dir/gate_shares.log" 2>&1; then
    echo "gate_faults: $name passed the check, see $dir/gate_shares.log"
  elif grep -F "$gate differs from the reference" "$dir/gate_shares.log"; then
    refused=$((refused + 1))
  else
    echo "gate_faults: $name failed without naming $gate, see $dir/gate_shares.log"
  fi
done

if [ $refused -eq ${#mutants[@]} ]; then
  echo "PASS gate_faults: the check refused $refused of ${#mutants[@]} gating mutants"
else
  echo "FAIL gate_faults: the check refused $refused of ${#mutants[@]} gating mutants"
  exit 1
fi
