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

# every level to GDS from the checkout, then the sign-off command at each level and the
# project's own checks; a failure of one step does not stop the others, and the log says which
# failed
signoff:
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bash scripts/signoff_all.sh

# hand-off views of both levels, collected under build/views
views: channel-final channel-views cluster-final cluster-views
	bash scripts/collect_views.sh

clean:
	rm -rf build/*
