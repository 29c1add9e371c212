#!/usr/bin/env bash
# unit test of the bank
# SIMULATOR, if set, is a further command that compiles and runs a Verilog file
# list (-f LIST --top TOP) with the plusarg +seed=N.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/bank}
simulators=${SIMULATORS:-"icarus${SIMULATOR:+ command}"}
threads=${THREADS:-4}
seed=${SEED:-1}
mkdir -p "$build"

files="$root/tests/unit/ct_bank_tb.v"
for unit in ct_bank ct_bank_record_port ct_bank_link_port ct_sram_256x64 ct_sram_256x32 ct_clock_gate; do
  files="$files $root/rtl/$unit.v"
done
files="$files $root/models/fakeram_256x64.v $root/models/fakeram7_256x32.v $root/models/ICGx1_ASAP7_75t_R.v"
list="$build/ct_bank_tb.f"
printf '%s\n' $files > "$list"

failed=0
for simulator in $simulators; do
  log="$build/ct_bank_tb.$simulator.log"
  case $simulator in
    icarus)
      iverilog -g2012 -s ct_bank_tb -o "$build/ct_bank_tb.vvp" $files > "$log" 2>&1 &&
        vvp -n "$build/ct_bank_tb.vvp" +seed="$seed" >> "$log" 2>&1 || true
      ;;
    verilator)
      verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
        --top-module ct_bank_tb -Mdir "$build/ct_bank_tb.obj" $files > "$log" 2>&1 &&
        "$build/ct_bank_tb.obj/Vct_bank_tb" +seed="$seed" >> "$log" 2>&1 || true
      ;;
    command)
      $SIMULATOR -f "$list" --top ct_bank_tb +seed="$seed" > "$log" 2>&1 || true
      ;;
    *)
      echo "unknown simulator $simulator"
      exit 2
      ;;
  esac

  # Icarus prints a failed assertion and runs on, so its log is searched too
  if grep -q "^ct_bank_tb PASS" "$log" && ! grep -q "^ERROR:" "$log"; then
    echo "ct_bank_tb $simulator pass"
  else
    echo "ct_bank_tb $simulator FAIL, see $log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "BANK UNIT FAIL"
  exit 1
fi
echo "BANK UNIT PASS"
