#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
  grep -E '^SIGNOFF ' "build/ci/$name.log" | tail -n 1 | sed 's/^/   /'
}

# function checks
step channel-bench signoff run signoff/channel.toml --only lock,design,bench --out build/ci/channel-bench
step cluster-bench signoff run signoff/cluster.toml --only lock,design,bench --out build/ci/cluster-bench

echo
if ((failed)); then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
