SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all ci bench bench-channel bench-cluster early signoff views model clean

all: bench

-include model/model.mk
-include flow/flow.mk
-include flow/cluster.mk
-include scripts/checks.mk

bench: bench-channel bench-cluster

bench-channel:
	signoff run signoff/channel.toml --only lock,design,bench --out build/bench/channel

bench-cluster:
	signoff run signoff/cluster.toml --only lock,design,bench --out build/bench/cluster

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*
