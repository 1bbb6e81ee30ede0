#!/bin/bash
# Steps of the continuous-integration run; each must pass.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export JOBS=${JOBS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

signoff_verdict() {
  local out=$1
  shift
  signoff run "$@" --out "$out" -j "$JOBS"
  local status=$?
  [ $status -eq 0 ] || return $status
  grep -q '"verdict"' "$out/report.json" || return 1
}

# FUNCTION
step cases make check-cases
step function signoff_verdict build/signoff/ci-function signoff/mre_top.toml --only lock,design,bench,coverage,mutants

# FLOW OF THE MAIN PARTITION
# The slice is placed and held to the floorplan; the other levels are
# synthesised for their early sign-off meanwhile.
step flow make -j3 ci-flow build/mre_lookup/1_synth.v build/mre_top/1_synth.v

# EARLY SIGN-OFF OF EVERY LEVEL
step early-slice signoff_verdict build/signoff/ci-early-slice signoff/mre_slice.toml --early build/mre_slice/4_place.odb
step early-lookup signoff_verdict build/signoff/ci-early-lookup signoff/mre_lookup.toml --early build/mre_lookup/1_synth.v
step early-top signoff_verdict build/signoff/ci-early-top signoff/mre_top.toml --early build/mre_top/1_synth.v

echo
for name in "${failures[@]}"; do
  echo "failed step: $name"
done
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
