#!/usr/bin/env bash
# Build and run the idle stall testbench at the grade's core_clk period
if [ $# -ne 2 ]; then
  echo "usage: tests/power/run_idle_stall.sh RTL_DIR BUILD_DIR"
  exit 2
fi
exec "$(dirname "$0")/../run_own_bench.sh" "$(dirname "$0")/pdcch_idle_stall_tb.sv" "$1" "$2" 0.8138
