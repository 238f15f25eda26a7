#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/results

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo "pass $name $((SECONDS - start))" >>build/ci/results
  else
    echo "FAIL $name $((SECONDS - start))" >>build/ci/results
    return 1
  fi
}

# layout chain: the partition through placement, its checks and early sign-off, then the top's
# netlist and its early sign-off
layout() {
  step channel-place make channel-place || return
  step channel-check make channel-check
  step channel-check-cases make channel-check-cases
  step channel-pin-outline make check-pin-order-channel PIN_CHANNEL_ODB=build/channel/placed.odb \
    check-pin-order-cases check-vt-share-cases
  step channel-early make channel-early
  step cluster-synth make cluster-synth || return
  step cluster-early signoff run signoff/cluster.toml -D views=build/cluster/abstract --early build/cluster/orfs/results/asap7/cluster/base/1_2_yosys.v \
    --out build/ci/cluster-early
}

layout &
layout_pid=$!

# function checks
step channel-bench signoff run signoff/channel.toml --only lock,design,bench --out build/ci/channel-bench
step cluster-bench signoff run signoff/cluster.toml --only lock,design,bench --out build/ci/cluster-bench
step channel-mutants signoff run signoff/channel.toml --only mutants --out build/ci/channel-mutants
step cluster-mutants signoff run signoff/cluster.toml --only mutants --out build/ci/cluster-mutants
step channel-coverage signoff run signoff/channel.toml --only coverage --out build/ci/channel-coverage
step cluster-coverage signoff run signoff/cluster.toml --only coverage --out build/ci/cluster-coverage
# stand-in proofs for the top's surviving mutants that the sign-off command cannot prove, and the
# two mutants that the proof must refuse
step mutant-proofs make check-mutant-proofs check-mutant-proofs-cases
# the alternation run and 2,000 random alternation inputs at every allowed queue depth, and each
# against a lowered bound, where it must fail
step wait-depths make check-wait-depths check-wait-depths-cases check-wait-random check-wait-random-cases

wait "$layout_pid"

passed=0
failed=0
while read -r verdict name seconds; do
  echo "$verdict $name (${seconds} s)"
  grep -hE '^SIGNOFF ' "build/ci/$name.log" | tail -n 1 | sed 's/^/    /'
  if [[ $verdict == pass ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 30 "build/ci/$name.log" | sed 's/^/    | /'
  fi
done <build/ci/results

echo "ci: $passed passed, $failed failed"
((failed == 0 && passed > 0))
