#!/usr/bin/env bash
set -eu
cd "$(dirname "$0")/.."
out=build/views
rm -rf "$out"
mkdir -p "$out/channel" "$out/cluster"

channel=build/channel/results/asap7/channel/base
cp "$channel/6_final.gds" "$channel/6_final.v" "$channel/6_final.spef" "$channel/6_final.sdc" "$out/channel/"
cp build/channel/views/actsched_channel.lef build/channel/views/actsched_channel_{SS,TT,FF}.lib "$out/channel/"

cluster=build/cluster/orfs/results/asap7/cluster/base
cp "$cluster/6_final.gds" "$cluster/6_final.v" "$cluster/6_final.spef" "$cluster/6_final.sdc" "$out/cluster/"
cp build/cluster/views/actsched_cluster.lef build/cluster/views/actsched_cluster_{SS,TT,FF}.lib \
  build/cluster/views/actsched_cluster_shift_{SS,TT,FF}.lib "$out/cluster/"
ls -l "$out"/*
