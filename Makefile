# Chard-CCU implementation flow
SHELL := /bin/bash
.DEFAULT_GOAL := help

include mk/common.mk
-include tools/tools.mk
-include mk/*.mk

LEVELS := ccu_lane ccu_top

.PHONY: help ci check-lock check-function check-early signoff

help:
	@echo "make ci        checks run on every landing (about 20 minutes)"
	@echo "make model     protocol models, outside CI"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"

# sign-off groups run on every landing
check-lock:
	signoff lock

check-function:
	signoff run signoff/ccu_lane.toml --only lock,design,bench --out build/signoff_ci/ccu_lane
	signoff run signoff/ccu_top.toml --only lock,design,bench --out build/signoff_ci/ccu_top
