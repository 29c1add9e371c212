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

# The function checks are the longest step, so they run in the background
# beside the flow, on eight cores of their own, and report at the end.
finish() {
  wait "$1"
  status=$?
  cat "$2"
  return $status
}

mkdir -p build/ci
signoff run signoff/frondelite_ct.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function \
  > build/ci/function.log 2>&1 &
function_run=$!
step mutants make hand-mutants hand-mutants-bad bench-id-bad
step flow make ci-flow report
step revision make check-revision check-revision-bad
step equivalence make equiv
step views make check-views
step early signoff run signoff/frondelite_ct.toml --early build/frondelite_ct/place.def --out build/signoff/ci-early
step checks make -k check-scan check-targets check-spares check-spares-bad
step function finish $function_run build/ci/function.log

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
