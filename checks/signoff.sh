#!/bin/sh
# Checks the machine, builds every stage from the checkout to the repaired
# GDS, then runs the sign-off command and the project's own checks, also
# after a failure.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0

step() {
  name=$1
  shift
  echo "== $name: $*"
  start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    verdict=passed
  else
    failed=$((failed + 1))
    verdict=FAILED
  fi
  echo "== $name $verdict in $(($(date +%s) - start)) s"
}

# every step's programs and modules, or a stop before the first step
echo "== needs: make needs"
if ! make needs; then
  echo "== needs FAILED: the FAIL lines above name what is missing"
  exit 1
fi

step layout make layout reports
step views make check-views
# five cores: at three the run peaked at 26.8 GB of the machine's 47 GB
# (run r11), and at four 22.0 GB until the layout checks; five keeps the
# worst case under 40 GB and shortens the run by about a fifth
step signoff signoff run signoff/frondelite_ct.toml -j 5 --record --out build/signoff/frondelite_ct
step checks make -k check-scan check-xprop check-targets check-latency check-bus-plan check-congestion check-spares check-revision
step handoff make views check-handoff readme-picture

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
