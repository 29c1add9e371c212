#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WALK_BUILD:-$root/build/unit/walk}
simulator=${SIMULATOR:-verilator}
seed=${SEED:-}
libraries=(-y "$root/rtl" -y "$root/models")
bench="$root/tests/unit/ct_walk_tb.v"

mkdir -p "$work"
cd "$work"

case "$simulator" in
  verilator)
    rm -rf obj_walk
    verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -CFLAGS -O1 \
      "${libraries[@]}" --top-module ct_walk_tb --Mdir obj_walk -o walk_tb "$bench" > build.log 2>&1 \
      || { cat build.log; exit 1; }
    ./obj_walk/walk_tb +verilator+quiet ${seed:++seed=$seed} | grep -v '^- ' | tee run.log
    ;;
  icarus)
    iverilog -g2012 "${libraries[@]}" -s ct_walk_tb -o walk_tb.vvp "$bench"
    vvp -n walk_tb.vvp ${seed:++seed=$seed} | tee run.log
    ;;
  *)
    echo "unknown simulator $simulator" >&2
    exit 2
    ;;
esac

grep -q "^WALK UNIT PASS" run.log
