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

# The base's and the ECO's function runs are the longest steps, so the
# base's runs in the background beside the ECO's and reports after it.
finish() {
  wait "$1"
  status=$?
  cat "$2"
  return $status
}

mkdir -p build/ci
signoff run signoff/frondelite_ct.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function \
  > build/ci/function.log 2>&1 &
base_function=$!
step eco-function sh -c 'make eco-source eco-synth && signoff run signoff/ack_drop_sources.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-eco-function'
step function finish $base_function build/ci/function.log
step eco-mutants make eco-mutants eco-mutants-bad
step flow make ci-flow report
step equivalence make equiv
step views make check-views
step early signoff run signoff/frondelite_ct.toml --early build/frondelite_ct/place.def --out build/signoff/ci-early
step checks make -k check-scan check-targets check-spares check-spares-bad

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
