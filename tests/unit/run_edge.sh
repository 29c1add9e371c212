#!/usr/bin/env bash
# unit tests of the edge units, stations and wrappers
# SIMULATOR, if set, is a further command that compiles and runs a Verilog file
# list (-f LIST --top TOP).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/edge}
simulators=${SIMULATORS:-"icarus verilator${SIMULATOR:+ command}"}
threads=${THREADS:-4}
mkdir -p "$build"

models=$(ls "$root"/models/*.v)

declare -A units
units[ct_wrappers_tb]="ct_sram_256x64 ct_sram_256x32 ct_regfile_128x64 ct_regfile_32x46 ct_clock_gate ct_sync ct_reset_sync"
units[ct_station_tb]="ct_station ct_clock_gate"
units[ct_credit_tb]="ct_credit"
units[ct_desc_port_tb]="ct_desc_port ct_clock_gate"
units[ct_ack_tb]="ct_ack ct_clock_gate"
units[ct_issue_tb]="ct_issue ct_input_skid ct_clock_gate"
units[ct_cpl_tb]="ct_cpl ct_regfile_32x46 ct_clock_gate"

failed=0
for bench in ${BENCHES:-ct_wrappers_tb ct_station_tb ct_credit_tb ct_desc_port_tb ct_ack_tb ct_issue_tb ct_cpl_tb}; do
  files="$root/tests/unit/$bench.v"
  for unit in ${units[$bench]}; do
    files="$files $root/rtl/$unit.v"
  done
  files="$files $models"
  list="$build/$bench.f"
  printf '%s\n' $files > "$list"

  for simulator in $simulators; do
    log="$build/$bench.$simulator.log"
    case $simulator in
      icarus)
        iverilog -g2012 -o "$build/$bench.vvp" $files > "$log" 2>&1 &&
          vvp -n "$build/$bench.vvp" >> "$log" 2>&1 || true
        ;;
      verilator)
        verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
          --top-module "$bench" -Mdir "$build/$bench.obj" $files > "$log" 2>&1 &&
          "$build/$bench.obj/V$bench" >> "$log" 2>&1 || true
        ;;
      command)
        $SIMULATOR -f "$list" --top "$bench" > "$log" 2>&1 || true
        ;;
      *)
        echo "unknown simulator $simulator"
        exit 2
        ;;
    esac

    if grep -q "^$bench PASS" "$log"; then
      echo "$bench $simulator pass"
    else
      echo "$bench $simulator FAIL, see $log"
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "EDGE UNIT FAIL"
  exit 1
fi
echo "EDGE UNIT PASS"
