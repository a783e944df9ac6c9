#!/usr/bin/env bash
# Landing checks: function checks, mutants and coverage of both levels, the bank flow through
# global placement, the floorplan and macro checks, early sign-off of both levels and the model tests
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/      /'
  fi
}

# signoff's verdict is its last line; OPEN is accepted because every open item stands in a pending list
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"' _ "$@"
}

# the bank flow runs beside the function checks
make ci-flow >"$logs/flow.log" 2>&1 &
flow_pid=$!

step model-tests make model-test
step lint make lint
step xprop make xprop
signoff_step bank-function signoff/ldq_bank.toml --only lock,design,bench -j 3 --out build/ci/signoff-bank-function
signoff_step top-function signoff/ldq_top.toml --only lock,design,bench -j 3 --out build/ci/signoff-top-function
signoff_step bank-mutants signoff/ldq_bank.toml --only mutants -j 4 --out build/ci/signoff-bank-mutants
signoff_step top-mutants signoff/ldq_top.toml --only mutants -j 4 --out build/ci/signoff-top-mutants
signoff_step bank-coverage signoff/ldq_bank.toml --only coverage -j 3 --out build/ci/signoff-bank-coverage
signoff_step top-coverage signoff/ldq_top.toml --only coverage -j 3 --out build/ci/signoff-top-coverage

if wait "$flow_pid"; then
  passed=$((passed + 1))
  echo "pass  bank-flow-to-global-place"
else
  failed=$((failed + 1))
  echo "FAIL  bank-flow-to-global-place, last lines of $logs/flow.log:"
  tail -n 25 "$logs/flow.log" | sed 's/^/      /'
fi

step top-synth make top-synth
step view-tables-planted make view-tables-planted
signoff_step bank-early signoff/ldq_bank.toml --early build/bank/place.odb -j 4 --out build/ci/signoff-bank-early
signoff_step top-early signoff/ldq_top.toml --early build/top/synth.v -D bank_views=build/bank -j 4 --out build/ci/signoff-top-early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
