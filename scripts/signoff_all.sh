#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_all
results=build/signoff_all/results
rm -f "$results"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"build/signoff_all/$name.log" 2>&1; then
    echo "pass $name $((SECONDS - start))" >>"$results"
  else
    echo "FAIL $name $((SECONDS - start))" >>"$results"
    return 1
  fi
}

# layouts
step channel-final make channel-final
step channel-views make channel-views
step cluster-final make cluster-final CHANNEL_VIEWS=build/channel/views

# sign-off, partition first, since the top's levels check reads its run
step channel-signoff signoff run signoff/channel.toml
step cluster-signoff signoff run signoff/cluster.toml

# own checks
step checks make checks
step check-ir make check-ir
step check-flat-timing make check-flat-timing

passed=0
failed=0
while read -r verdict name seconds; do
  echo "$verdict $name (${seconds} s)"
  grep -hE '^SIGNOFF ' "build/signoff_all/$name.log" | tail -n 1 | sed 's/^/    /'
  if [[ $verdict == pass ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done <"$results"
echo "signoff: $passed passed, $failed failed"
((failed == 0 && passed > 0))
