#!/usr/bin/env bash
# Lockstep port comparison of two pdcch RTL versions
#
# usage: scripts/power/port_compare.sh [--tb FILE] [--extra TOP:FILE[:RUNS]]... [--fault PATCH]
#                                      REF_RTL_DIR DUT_RTL_DIR BUILD_DIR
#   --tb FILE               testbench, build/pdcch_1228/tb/pdcch_tb.sv by default
#   --extra TOP:FILE[:RUNS] another bench to run, RUNS separated by commas, for example
#                           'power_tb:tests/power/power_tb.sv:+test=idle,+test=burst +seed=3'
#   --fault PATCH           apply PATCH (patch -p1, paths such as rtl/pdcch.sv) to the copy of DUT_RTL_DIR
#   The bench drives the DUT, and a copy of the REF design with its modules renamed runs beside it on the same
#   inputs. Every run gets +period_ns=0.8138, must end with BENCH PASS and must show no port difference.

set -u
here=$(pwd)
root=$(cd "$(dirname "$0")/../.." && pwd)

usage() {
  sed -n '/^# usage/,/^$/s/^# \{0,1\}//p' "$0"
}

# Take paths relative to the caller, since the benches run from the repository root
absolute() {
  case "$1" in
    /*) echo "$1" ;;
    *) echo "$here/$1" ;;
  esac
}

bench_file=$root/build/pdcch_1228/tb/pdcch_tb.sv
extras=()
patch_file=""
positional=()
while [ $# -gt 0 ]; do
  case "$1" in
    --tb) bench_file=$(absolute "${2:-}"); shift 2 || { usage; exit 2; } ;;
    --extra) extras+=("${2:-}"); shift 2 || { usage; exit 2; } ;;
    --fault) patch_file=$(absolute "${2:-}"); shift 2 || { usage; exit 2; } ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) positional+=("$1"); shift ;;
  esac
done
if [ ${#positional[@]} -ne 3 ]; then
  usage
  exit 2
fi
ref_source=$(absolute "${positional[0]}")
dut_source=$(absolute "${positional[1]}")
build_dir=$(absolute "${positional[2]}")
cd "$root"

monitor=scripts/power/port_monitor.sv
prefix=ref_
shopt -s nullglob
models=(tb/models/*.v)
shopt -u nullglob
for file in "$bench_file" "$monitor" ${patch_file:+"$patch_file"}; do
  if [ ! -f "$file" ]; then
    echo "port_compare: $file is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
if [ ${#models[@]} -eq 0 ]; then
  echo "port_compare: no simulation models in tb/models"
  echo "0 passed, 1 failed"
  exit 1
fi

# List the benches: top module, file and runs
period_ns=0.8138
locked_runs=(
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
bench_tops=(pdcch_tb)
bench_files=("$bench_file")
bench_runs=("$(IFS=','; echo "${locked_runs[*]}")")
for extra in ${extras[@]+"${extras[@]}"}; do
  top=${extra%%:*}
  rest=${extra#*:}
  file=${rest%%:*}
  runs=""
  [ "$rest" != "$file" ] && runs=${rest#*:}
  if [ -z "$top" ] || [ "$top" = "$extra" ] || [ -z "$file" ]; then
    echo "port_compare: --extra takes TOP:FILE[:RUNS], not '$extra'"
    exit 2
  fi
  if printf '%s\n' "${bench_tops[@]}" | grep -q -x -F "$top"; then
    echo "port_compare: bench $top is given twice, give all its runs in one --extra"
    exit 2
  fi
  file=$(absolute "$file")
  if [ ! -f "$file" ]; then
    echo "port_compare: bench $file is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
  bench_tops+=("$top")
  bench_files+=("$file")
  bench_runs+=("$runs")
done

# Copy both RTL folders, so that edits made during the comparison reach neither build
mkdir -p "$build_dir"
build_dir=$(cd "$build_dir" && pwd)
for side in ref dut; do
  if [ $side = ref ]; then source_dir=$ref_source; else source_dir=$dut_source; fi
  source_name=$source_dir
  [ "${source_dir#"$root"/}" != "$source_dir" ] && source_name=${source_dir#"$root"/}
  copy_dir=$build_dir/$side/rtl
  shopt -s nullglob
  files=("$source_dir"/*.sv)
  shopt -u nullglob
  if [ ${#files[@]} -eq 0 ]; then
    echo "port_compare: no RTL in $source_dir"
    echo "0 passed, 1 failed"
    exit 1
  fi
  if [ "$(cd "$source_dir" && pwd)" = "$copy_dir" ]; then
    echo "port_compare: $source_dir is the build's own copy, give the original folder"
    exit 2
  fi
  rm -rf "$copy_dir"
  mkdir -p "$copy_dir"
  cp "${files[@]}" "$copy_dir/"
  echo "port_compare: $side RTL $source_name, ${#files[@]} files"
done

# Apply the fault to the DUT copy. A fault that cannot be placed is a usage error, never a pass.
if [ -n "$patch_file" ]; then
  if ! patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d "$build_dir/dut" < "$patch_file" \
      > "$build_dir/dut/patch.log" 2>&1; then
    sed 's/^/    /' "$build_dir/dut/patch.log"
    echo "port_compare: ERROR $patch_file does not apply to the DUT RTL $dut_source"
    exit 2
  fi
  if diff -q -r "$dut_source" "$build_dir/dut/rtl" > /dev/null 2>&1; then
    echo "port_compare: ERROR $patch_file changed nothing in the DUT RTL $dut_source"
    exit 2
  fi
  echo "port_compare: fault $(basename "$patch_file") applied to the DUT copy"
fi

# Rename every module that the REF copy defines, so that it can share one simulation with the DUT
ref_rtl=$build_dir/ref/rtl
mapfile -t ref_modules < <(sed -n 's/^[[:space:]]*module[[:space:]]\{1,\}\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' \
  "$ref_rtl"/*.sv | sort -u)
mapfile -t library_cells < <(sed -n 's/^[[:space:]]*module[[:space:]]\{1,\}\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' \
  "${models[@]}" | sort -u)
if ! printf '%s\n' "${ref_modules[@]}" | grep -q -x pdcch; then
  echo "port_compare: the REF RTL defines no module pdcch"
  echo "0 passed, 1 failed"
  exit 1
fi
overlap=$(printf '%s\n' "${ref_modules[@]}" | grep -x -F -f <(printf '%s\n' "${library_cells[@]}"))
if [ -n "$overlap" ]; then
  echo "port_compare: the REF RTL defines library cells: $(echo $overlap)"
  echo "0 passed, 1 failed"
  exit 1
fi
perl -pi -e 'BEGIN { $names = join "|", split / /, shift } s/\b($names)\b/'"$prefix"'$1/g' \
  "${ref_modules[*]}" "$ref_rtl"/*.sv

# Check the renamed copy: every definition carries the prefix, and every instance names a renamed module or a
# library cell. Comments and strings are blanked first, keeping their line breaks for the line numbers.
if ! perl -e '
    my ($prefix, $old, $cells) = splice @ARGV, 0, 3;
    my %old = map { $_ => 1 } split / /, $old;
    my %cell = map { $_ => 1 } split / /, $cells;
    my %keyword = map { $_ => 1 } qw(always always_comb always_ff always_latch and assert assign assume automatic
      begin bit case casex casez cover default disable else end final for foreach fork function genvar if iff
      initial inout input int join localparam logic module nand negedge new nor not or output parameter posedge
      priority property repeat return sequence static task typedef unique unique0 void wait while wire xor);
    my $errors = 0;
    for my $file (@ARGV) {
      open my $in, "<", $file or die "cannot read $file\n";
      my $text = do { local $/; <$in> };
      $text =~ s{//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\\n])*"}{ (my $blank = $&) =~ tr/\n//cd; $blank }gse;
      while ($text =~ /^\s*module\s+(\w+)/mg) {
        next if $1 =~ /^\Q$prefix\E/;
        print "    $file: module $1 keeps its name\n";
        $errors++;
      }
      while ($text =~ /^[ \t]*([A-Za-z_]\w*)\b(?:\s*#\s*\(|\s+([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)?\()/mg) {
        my ($type, $name) = ($1, $2 // "");
        next if $keyword{$type} || $keyword{$name};
        my $line = 1 + (substr($text, 0, $-[0]) =~ tr/\n//);
        if ($old{$type}) {
          print "    $file:$line: $type is not renamed\n";
          $errors++;
        } elsif (!$cell{$type} && !($type =~ /^\Q$prefix\E(.*)$/ && $old{$1})) {
          print "    $file:$line: $type is neither a REF module nor a library cell\n";
          $errors++;
        }
      }
    }
    exit($errors > 0);
  ' "$prefix" "${ref_modules[*]}" "${library_cells[*]}" "$ref_rtl"/*.sv; then
  echo "port_compare: the renamed REF RTL still names modules that are not its own"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "port_compare: ${#ref_modules[@]} REF modules renamed to $prefix*"

# Build one bench with both designs, reusing the binary while its sources and flags are unchanged. A module
# defined twice is an error, because Verilator would otherwise keep one of the two definitions.
build_bench() {
  local top=$1 file=$2
  local work=$build_dir/bench/$top
  local sources=("$file" "$build_dir/dut/rtl"/*.sv "$ref_rtl"/*.sv "${models[@]}" "$monitor")
  local flags="--binary --timing -j 4 --timescale 1ns/1ps --top-module $top -Wno-fatal -Wno-lint -Wno-style
    -Werror-MODDUP -Wno-INITIALDLY -Wno-ZERODLY --x-initial unique --x-assign unique"
  local stamp
  stamp=$({ echo "$top $flags"; printf '%s\n' "${sources[@]}"; cat "${sources[@]}"; } | sha256sum | cut -d ' ' -f 1)
  mkdir -p "$work"
  if [ -x "$work/obj/$top" ] && [ "$(cat "$work/sources.sha256" 2>/dev/null)" = "$stamp" ]; then
    echo "port_compare: $top is up to date"
    return 0
  fi
  rm -f "$work/obj/$top" "$work/sources.sha256"
  # shellcheck disable=SC2086
  if ! verilator $flags -Mdir "$work/obj" -o "$top" "${sources[@]}" > "$work/build.log" 2>&1; then
    echo "port_compare: $top did not build:"
    grep -m 5 "%Error" "$work/build.log" | sed 's/^/    /'
    return 1
  fi
  echo "$stamp" > "$work/sources.sha256"
  echo "port_compare: $top built"
}

start=$SECONDS
built=()
for index in "${!bench_tops[@]}"; do
  if build_bench "${bench_tops[$index]}" "${bench_files[$index]}"; then built+=(1); else built+=(0); fi
done
echo "port_compare: builds took $((SECONDS - start)) s"

# Judge the bench from its own lines, leaving out the simulator's and the monitor's
bench_passed() {
  local log=$1 code=$2 last
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^PORT ' -e '^\s*$' "$log" | tail -n 1)
  [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" "$log"
}

# Run and compare
passed=0
failed=0
start=$SECONDS
for index in "${!bench_tops[@]}"; do
  top=${bench_tops[$index]}
  work=$build_dir/bench/$top
  IFS=',' read -r -a runs <<< "${bench_runs[$index]}"
  [ ${#runs[@]} -eq 0 ] && runs=("")
  for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/+//g; s/ \+/,/g; s/^,//; s/,$//')
    if [ "$top" != pdcch_tb ]; then name="$top${name:+.$name}"; fi
    if [ "${built[$index]}" -ne 1 ]; then
      failed=$((failed + 1))
      printf '%-28s FAIL  not built\n' "$name"
      continue
    fi
    run_start=$SECONDS
    mkdir -p "$work/logs"
    log=$work/logs/$name.log
    # shellcheck disable=SC2086
    timeout 300 "$work/obj/$top" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
    code=$?

    # Check the bench and the monitor's count
    problems=()
    details=()
    if ! bench_passed "$log" "$code"; then
      problems+=("bench failed")
      error=$(grep -m 1 -e '^ERROR' -e '%Error' -e '%Fatal' "$log")
      [ -z "$error" ] && error=$(grep -v -e '^- ' -e '^FIGURE ' -e '^PORT ' -e '^\s*$' "$log" | tail -n 1)
      details+=("log: $(echo "${error:-no output}" | cut -c 1-150), exit code $code")
    fi
    summary=$(grep -E '^PORT COMPARE: [0-9]+ core cycles, [0-9]+ reg cycles, [0-9]+ mismatches$' "$log" | tail -n 1)
    read -r core_cycles reg_cycles mismatches < <(echo "$summary" | tr -cs '0-9' ' ')
    if [ -z "$summary" ]; then
      problems+=("no PORT COMPARE line")
      cycles="-"
    else
      cycles="$core_cycles core, $reg_cycles reg"
      [ "$mismatches" -ne 0 ] && problems+=("$mismatches port mismatches")
      [ "$core_cycles" -eq 0 ] && problems+=("no core cycle compared")
      [ "$reg_cycles" -eq 0 ] && problems+=("no reg cycle compared")
    fi
    if grep -q '^PORT MISMATCH' "$log"; then
      [ -n "$summary" ] && [ "$mismatches" -ne 0 ] || problems+=("port mismatch")
      mapfile -t -O ${#details[@]} details < <(grep -m 3 '^PORT MISMATCH' "$log")
    fi

    # Report the run
    if [ ${#problems[@]} -eq 0 ]; then
      passed=$((passed + 1))
      printf '%-28s pass  %-22s %4d s\n' "$name" "$cycles" $((SECONDS - run_start))
    else
      failed=$((failed + 1))
      printf '%-28s FAIL  %-22s %4d s  %s\n' "$name" "$cycles" $((SECONDS - run_start)) \
        "$(IFS=';'; echo "${problems[*]}" | sed 's/;/, /g')"
      [ ${#details[@]} -gt 0 ] && printf '    %s\n' "${details[@]}"
    fi
  done
done
echo "port_compare: runs took $((SECONDS - start)) s, logs in $build_dir/bench"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
