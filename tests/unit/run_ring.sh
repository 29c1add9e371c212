#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${RING_BUILD:-$root/build/unit/ring}
mkdir -p "$work"

# sources
list=$work/files.f
{
  echo "--timescale 1ps/1ps"
  echo "$root/tests/unit/ct_ring_tb.v"
  for file in "$root"/rtl/ct_ring*.v; do
    echo "$file"
  done
  if [ -d "$root/models" ]; then
    for file in "$root"/models/*.v; do
      [ -f "$file" ] && echo "-v $file"
    done
  fi
  echo "-y $root/rtl"
  echo "+libext+.v"
} > "$list"

# runs
# the first two are the design clocks at two phases. the others change the
# ratio: a slower core, a core slower than the ring, and a faster ring. age and
# latency limits are in ring_clk cycles and only hold 16 at the design ratio.
runs="
+seed=1 +ring_period=10000 +core_period=1176 +core_offset=337
+seed=2 +ring_period=10000 +core_period=1176 +core_offset=5003
+seed=3 +ring_period=10000 +core_period=3100 +core_offset=1201
+seed=4 +ring_period=10000 +core_period=13000 +core_offset=4000 +age_limit=40 +latency_limit=40
+seed=5 +ring_period=4000 +core_period=1176 +core_offset=97 +latency_limit=20
"

# SIMULATE, if set, compiles and runs the list in one command
# (-f LIST --top TOP +ARGS). otherwise the bench is built once with Verilator.
if [ -z "${SIMULATE:-}" ]; then
  verilator --binary --timing -Wno-fatal --build-jobs 4 \
    --top-module ct_ring_tb -f "$list" -Mdir "$work/obj" -o ct_ring_tb > "$work/build.log" 2>&1 || {
      tail -n 30 "$work/build.log"
      echo "ring: bench did not build"
      exit 1
    }
fi

passed=0
failed=0
number=0
while read -r args; do
  [ -n "$args" ] || continue
  number=$((number + 1))
  log=$work/run$number.log
  if [ -n "${SIMULATE:-}" ]; then
    $SIMULATE -f "$list" --top ct_ring_tb $args < /dev/null > "$log" 2>&1 || true
  else
    "$work/obj/ct_ring_tb" $args < /dev/null > "$log" 2>&1 || true
  fi
  grep '^ct_ring_tb: ring' "$log" || true
  if grep -q '^ct_ring_tb: PASS$' "$log"; then
    passed=$((passed + 1))
  else
    grep -E 'error|watchdog|too many' "$log" | head -n 10 || true
    echo "ring: run $number failed ($args)"
    failed=$((failed + 1))
  fi
done <<EOF
$runs
EOF

echo "ring: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || exit 1
echo "RING UNIT PASS"
