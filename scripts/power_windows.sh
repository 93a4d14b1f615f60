#!/usr/bin/env bash
# Power windows against the workload

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/ihp-sg13g2/scampi/base
netlist=${NETLIST:-$results/6_final.v}
database=${ODB:-$results/6_final.odb}
spef=${SPEF-$results/6_final.spef}
sdc=${SDC:-${database%.odb}.sdc}
build=${POWER_BUILD:-$root/build/power}
windows_dir=${POWER_WINDOWS:-$build/windows}
minimum_coverage=${POWER_MIN_COVERAGE:-95}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "power_windows: FAIL $*"
  exit 1
}

# Each window lies well inside its phase of the bench's own run: the
# workload's events during the drain of set A, the clear of counter macro B1
# after reset, and BIST on the second counter pair. The bench's timing is
# fixed by its seed, and the SRAM enables are checked to match each phase.
windows="workload workload 3100000 10240
clear workload 31500 8000
bist bist 1000000 10240"

# check the tools and inputs
for tool in verilator openroad sha1sum; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$netlist" "$database" "$sdc"; do
  [ -f "$file" ] || fail "$file is missing"
done
if [ -n "$spef" ] && [ ! -f "$spef" ]; then
  fail "$spef is missing"
fi
mkdir -p "$build/models" "$windows_dir"
echo "power_windows: netlist $netlist"
echo "power_windows: database $database, constraints $sdc, parasitics ${spef:-none}"

# Reuse the windows of an earlier run when asked, to judge altered activity.
if [ "${POWER_SIMULATE:-1}" = 1 ]; then

  # copy the kit's cells with their timing-check delays wired through
  # Verilator ignores specify blocks, which leaves the delayed_ nets of every
  # flop undriven, so the prefix is dropped. The clock gate comes from tb/models.
  awk '/^module sg13g2_slgcp_1 /{skip = 1} !skip {print} /^endmodule/{skip = 0}' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" | sed 's/delayed_//g' > "$build/models/cells.v" \
    || fail "cannot copy the cell models"

  # stub the physical cells that have no model
  sources=("$build/models/cells.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$root"/tb/models/*.v)
  awk -v defined="$(cat "${sources[@]}" | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | tr '\n' ' ')" '
    BEGIN { split(defined, list, " "); for (n in list) known[list[n]] = 1 }
    /^ [A-Za-z_][A-Za-z0-9_$]* [^ ]+ \(/ { type = $1; if (!(type in known)) { missing[type] = 1; ports[type] = "" } }
    type in missing { line = $0
      while (match(line, /\.[A-Za-z_][A-Za-z0-9_]*\(/)) { name = substr(line, RSTART + 1, RLENGTH - 2)
        if (index(" " ports[type] " ", " " name " ") == 0) ports[type] = ports[type] " " name
        line = substr(line, RSTART + RLENGTH) } }
    /\);/ { type = "" }
    END { for (t in missing) {
        if (t ~ /^RM_IHPSG13_/) continue
        if (ports[t] != "" && ports[t] != " pad") { print "no model for " t " (" ports[t] " )" > "/dev/stderr"; bad = 1; continue }
        printf "module %s (%s);\n%s\nendmodule\n", t, (ports[t] == "" ? "" : "pad"), (ports[t] == "" ? "" : "  input pad;") } 
      exit bad }' "$netlist" > "$build/models/stubs.v" || fail "cells without a model in $netlist"
  echo "power_windows: $(grep -c '^module' "$build/models/stubs.v") physical cells stubbed"

  # build the gate-level bench once for each netlist and bench
  srams=()
  for macro in $(grep -o 'RM_IHPSG13_1P_[0-9x]*_c[0-9]_bm_bist' "$netlist" | sort -u); do
    srams+=("$kit/sg13g2_sram/verilog/$macro.v")
  done
  [ ${#srams[@]} -gt 0 ] || fail "no SRAM in $netlist"
  inputs=("${sources[@]}" "$build/models/stubs.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
          "${srams[@]}" "$netlist" "$root/tb/scampi_tb_pkg.sv" "$root/tb/scampi_tb.sv" "$root/tb/power_window_tb.sv")
  stamp=$(cat "${inputs[@]}" | sha1sum | cut -c1-16)
  simulator=$build/obj/power_window_tb
  if [ -x "$simulator" ] && [ "$(cat "$build/obj/stamp" 2> /dev/null)" = "$stamp" ]; then
    echo "power_windows: gate-level bench is up to date"
  else
    echo "power_windows: building the gate-level bench (about half an hour), log $build/build.log"
    rm -rf "$build/obj"
    if ! (cd "$root" && nice -n 5 verilator --binary --timing -j 2 --timescale 1ns/1ps --trace-saif --trace-underscore \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
        -DFUNCTIONAL --x-initial unique --x-assign unique --output-split 20000 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        --top-module power_window_tb --Mdir "$build/obj" -o power_window_tb "${inputs[@]}") > "$build/build.log" 2>&1; then
      grep "%Error" "$build/build.log" | head -n 10
      fail "the gate-level bench does not build, see $build/build.log"
    fi
    echo "$stamp" > "$build/obj/stamp"
  fi

  # simulate the windows, two at a time
  simulate() {
    local name=$1 run=$2 start=$3 length=$4
    rm -f "$windows_dir/$name.saif" "$windows_dir/$name.dump.saif"
    # The bist test's second BIST asks for the fault plusarg, which the kit's
    # models used here ignore; the window closes long before that BIST ends.
    (cd "$root" && nice -n 5 "$simulator" +verilator+seed+1 +test=$run +sram_fault_bist=2 +period_ns=10 \
      +window_start_ns=$start +window_ns=$length +dump_file="$windows_dir/$name.dump.saif") \
      > "$windows_dir/$name.sim.log" 2>&1 || return

    # Keep the chip alone and refer its times to the window. Verilator counts
    # the low time of every net from zero, and the unnamed primitives inside
    # the cells have names that the SAIF reader rejects.
    awk -v start=$((start * 1000)) -v window=$((length * 1000)) '
      !copy && /^\(DURATION / { print "(DURATION " window ")"; next }
      !copy && /^   \(INSTANCE dut$/ { copy = 1 }
      !copy && !done && !/^ / { print; next }
      !copy { next }
      skip != "" { if ($0 == skip) skip = ""; next }
      /^ *\(INSTANCE \$/ { match($0, /^ */); skip = substr($0, 1, RLENGTH) ")"; next }
      /\(T0 [0-9]+\)/ { match($0, /\(T0 [0-9]+\)/); low = substr($0, RSTART + 4, RLENGTH - 5) - start
        if (low < 0) { print "negative low time: " $0 > "/dev/stderr"; exit 1 }
        $0 = substr($0, 1, RSTART - 1) "(T0 " low ")" substr($0, RSTART + RLENGTH) }
      { print }
      $0 == "   )" { copy = 0; done = 1; print ")" }
      END { if (!done) { print "no dut instance in the activity" > "/dev/stderr"; exit 1 } }' \
      "$windows_dir/$name.dump.saif" > "$windows_dir/$name.saif" 2>> "$windows_dir/$name.sim.log" \
      || rm -f "$windows_dir/$name.saif"
  }
  echo "power_windows: simulating the windows, logs in $windows_dir"
  while read -r name run start length; do
    echo "power_windows: $name: +test=$run from $((start / 1000)) us for $length ns"
    simulate "$name" "$run" "$start" "$length" &
    [ "$(jobs -r | wc -l)" -lt 2 ] || wait -n
  done <<< "$windows"
  wait

fi

# check that each window ran inside its phase
status=0
while read -r name run start length; do
  log=$windows_dir/$name.sim.log
  traffic=$(grep "^power_window: core_cycles" "$log")
  errors=$(sed -n 's/^power_window: bench_errors \([0-9]*\)$/\1/p' "$log")
  if [ -z "$traffic" ] || [ -z "$errors" ] || [ ! -s "$windows_dir/$name.saif" ]; then
    grep "BENCH\|power_window" "$log" | head -n 10
    echo "power_windows: FAIL $name: the window did not close with its activity, see $log"
    status=1
    continue
  fi
  # Reject a window that measures the idle chip. Before any test starts the
  # bench prints two notes of its own (periods and lanes), and every test
  # prints one when it begins.
  notes=$(sed -n '/^power_window: open/q; /^\[[a-z_]*\] /p' "$log" | wc -l)
  if [ "$notes" -lt 3 ]; then
    grep "BENCH\|power_window\|^\[" "$log" | head -n 10
    echo "power_windows: FAIL $name: the test printed nothing before the window opened, so it never started, see $log"
    status=1
    continue
  fi
  read -r cycles decisions words frames <<< "$(echo "$traffic" | awk '{print $3, $5, $7, $9}')"
  echo "power_windows: $name: $cycles core cycles, $decisions decisions, $words readout words, $frames SPI frames, $errors bench errors"
  expected=$((length / 10))
  if [ "$errors" -ne 0 ]; then
    grep "BENCH ERROR" "$log" | head -n 5
    echo "power_windows: FAIL $name: the bench reported errors before the window closed"
    status=1
  elif [ "$cycles" -lt $((expected - 2)) ] || [ "$cycles" -gt $((expected + 2)) ]; then
    echo "power_windows: FAIL $name: $cycles core cycles, expected $expected"
    status=1
  elif [ "$name" = workload ] && { [ "$decisions" -lt 1 ] || [ "$words" -lt 100 ]; }; then
    echo "power_windows: FAIL workload: the window misses the events or the readout stream"
    status=1
  elif [ "$name" != workload ] && [ "$decisions" -ne 0 ]; then
    echo "power_windows: FAIL $name: events decided inside the window"
    status=1
  fi
done <<< "$windows"
[ $status -eq 0 ] || exit 1

# report the power of each window, two at a time
echo "power_windows: report_power at the typical corner, logs in $windows_dir"
while read -r name run start length; do
  (POWER_WINDOW=$name POWER_ACTIVITY=$windows_dir/$name.saif POWER_SCOPE=dut \
    POWER_ODB=$database POWER_SDC=$sdc POWER_SPEF=$spef POWER_MIN_COVERAGE=$minimum_coverage \
    nice -n 5 openroad -no_init -threads 1 -exit "$root/scripts/power_windows.tcl" > "$windows_dir/$name.power.log" 2>&1) &
  [ "$(jobs -r | wc -l)" -lt 2 ] || wait -n
done <<< "$windows"
wait

# compare the windows with the workload
declare -A core
declare -A total
while read -r name run start length; do
  log=$windows_dir/$name.power.log
  grep "^power_windows: $name:" "$log"
  core[$name]=$(sed -n "s/^power_windows: $name: core \([0-9.e+-]*\) mW$/\1/p" "$log")
  total[$name]=$(sed -n "s/^power_windows: $name: total \([0-9.e+-]*\) mW$/\1/p" "$log")
  if [ -z "${core[$name]}" ] || [ -z "${total[$name]}" ] || grep -q "^power_windows: FAIL" "$log"; then
    grep "FAIL\|Error" "$log" | head -n 5
    echo "power_windows: FAIL $name: no power figure, see $log"
    status=1
  fi
done <<< "$windows"
[ $status -eq 0 ] || exit 1

awk -v workload="${core[workload]}" -v clear="${core[clear]}" -v bist="${core[bist]}" \
    -v workload_total="${total[workload]}" -v clear_total="${total[clear]}" -v bist_total="${total[bist]}" \
    -v parasitics="${spef:-estimated from placement}" 'BEGIN {
  printf "power_windows: workload %.1f mW, clear %.1f mW (%.2f), bist %.1f mW (%.2f)\n", workload, clear, clear / workload, bist, bist / workload
  printf "power_windows: with the pads: workload %.1f mW, clear %.1f mW, bist %.1f mW\n", workload_total, clear_total, bist_total
  printf "power_windows: estimates at the typical corner with the kit SRAM models, parasitics %s\n", parasitics
  if (clear > workload || bist > workload) { print "power_windows: FAIL a window draws more than the workload"; exit 1 }
  print "power_windows: PASS the counter clear and BIST stay within the workload power" }'
