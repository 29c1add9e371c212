#!/bin/sh
# Runs every step of continuous integration, also after a failure, and ends
# with the count of steps passed and failed.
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

step function signoff run signoff/frondelite_ct.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step mutants make hand-mutants hand-mutants-bad bench-id-bad
step flow make ci-flow report
step revision make check-revision check-revision-bad
step equivalence make equiv
step views make check-views
step early signoff run signoff/frondelite_ct.toml --early build/frondelite_ct/place.def --out build/signoff/ci-early
step checks make -k check-scan check-targets check-spares check-spares-bad

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
