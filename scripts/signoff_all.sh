#!/usr/bin/env bash
# make signoff: every level to GDS, the sign-off command at each level and the project's own
# checks. A failing step does not stop the steps that do not need its result; the summary names
# each step with its time, and the run fails if any step failed.
#
# Order: the partition's layout and views first; then the top's layout, with the partition's
# sign-off beside it (it reads only the partition); the top's sign-off once its layout exists; and
# the own checks beside the top's sign-off, once it reports its parasitics item (the checks read
# both sign-off runs' parasitics), except the IR check, which reads the top sign-off's power table
# and runs after it. The flat checks take about 23 GB each and run one after another, beside the
# lighter checks.
#
# SIGNOFF_FLAGS goes to both sign-off runs, for example --record, which writes their figures to
# runs/signoff.csv. Sign-off does not take --release together with --record ('CI and releases
# compare figures with the record; write it in a run of your own'), so a release records the
# figures first (make signoff SIGNOFF_FLAGS=--record) and then runs signoff run --release at each
# level against them.
set -u
flags=(${SIGNOFF_FLAGS:-})
cd "$(dirname "$0")/.."
mkdir -p build/signoff_all
results=build/signoff_all/results
rm -f "$results"
begin=$SECONDS

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "$(date -u +%H:%M:%S) start $name" >>build/signoff_all/progress
  if "$@" >"build/signoff_all/$name.log" 2>&1; then
    echo "pass $name $((SECONDS - start))" >>"$results"
  else
    echo "FAIL $name $((SECONDS - start))" >>"$results"
    return 1
  fi
}

: >build/signoff_all/progress

# partition
step channel-final make channel-final
step channel-views make channel-views

# the top's layout, and the partition's sign-off beside it
step channel-signoff signoff run "${flags[@]}" signoff/channel.toml &
channel_signoff=$!
step cluster-final make cluster-final CHANNEL_VIEWS=build/channel/views
wait $channel_signoff

# the top's sign-off (its levels check reads the partition's run)
# Its folder is emptied first, so that parasitics from an earlier run are not taken for this one's.
rm -rf build/signoff/cluster
# The wait below reads this step's log, so the previous run's log goes first: the check steps of
# the thirteenth top's run started before its sign-off had written any parasitics, having read the
# twelfth top's log before the new step had emptied it.
rm -f build/signoff_all/cluster-signoff.log
step cluster-signoff signoff run "${flags[@]}" signoff/cluster.toml &
cluster_signoff=$!

# The checks start once sign-off's log reports its parasitics item (about a minute and a half in
# on the ninth top), or when the sign-off run ends without it; the checks then fail on the missing
# files. Sign-off makes its folders before it fills them, so a folder's presence says nothing:
# waiting for the placement folder let the checks start ten seconds in, before any parasitics.
while ! grep -qE '^[A-Z/]+ +parasitics ' build/signoff_all/cluster-signoff.log 2>/dev/null &&
  kill -0 "$cluster_signoff" 2>/dev/null; do
  sleep 10
done
for corner in SS TT FF; do
  test -s "build/signoff/cluster/parasitics/$corner.spef" ||
    echo "$(date -u +%H:%M:%S) no parasitics for $corner in build/signoff/cluster" >>build/signoff_all/progress
done

# own checks: the flat ones in series, beside the rest
# make -k: each check's corners and parts run even when an earlier one fails (the first run of
# this script, without it, stopped each of the three at its first failing corner)
(
  step check-flat-timing make -k check-flat-timing
  step check-clock-insertion-flat make -k check-clock-insertion-flat
) &
flat=$!
step checks make -k checks-beside-signoff
wait $flat
wait $cluster_signoff

# IR at 1.25 times peak reads both sign-offs' power tables
step check-ir make check-ir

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
echo "signoff: $passed passed, $failed failed, $(((SECONDS - begin) / 60)) min"
((failed == 0 && passed > 0))
