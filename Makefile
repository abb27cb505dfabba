SHELL := /bin/bash
BUILD := build
NUM_CORES ?= 8

.PHONY: all bench bench-bank early check-floorplan ci signoff clean-build

all: bench

bench:
	signoff run signoff/cqm_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top

bench-bank:
	signoff run signoff/cqm_bank.toml --only lock,design,bench --out $(BUILD)/signoff/bench_bank

mutants:
	signoff run signoff/cqm_top.toml --only mutants --out $(BUILD)/signoff/mutants_top

mutants-bank:
	signoff run signoff/cqm_bank.toml --only mutants --out $(BUILD)/signoff/mutants_bank

-include flow/bank/bank.mk
-include flow/top/top.mk

ci:
	bash scripts/ci_steps.sh

clean-build:
	rm -rf $(BUILD)/*
