SHELL := /bin/bash
BUILD := build
NUM_CORES ?= 8

.PHONY: all bench bench-bank mutants mutants-bank bank-check-placed bank-check-placed-bad ci signoff clean-build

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
-include flow/checks.mk
-include flow/handoff.mk
-include flow/insertion.mk
-include flow/chip/chip.mk

# macro legality and supplies of the placed bank; the spoilt copy must fail with exit code 1
BANK_PLACED_ODB = build/cqm_bank/results/asap7/cqm_bank/base/3_place.odb

bank-check-placed:
	CHECK_ODB=$(BANK_PLACED_ODB) openroad -no_init -exit scripts/check_placed.tcl -log build/cqm_bank/check_placed.log

bank-check-placed-bad:
	CHECK_EDIT=tests/cases/placed_bad.tcl CHECK_ODB=$(BANK_PLACED_ODB) \
	  openroad -no_init -exit scripts/check_placed.tcl -log build/cqm_bank/check_placed_bad.log; test $$? -eq 1
	grep -q "^FAIL macros:" build/cqm_bank/check_placed_bad.log
	grep -q "^FAIL supplies:" build/cqm_bank/check_placed_bad.log

ci:
	bash scripts/ci_steps.sh

# both levels from the sources to GDS, the sign-off of each and the project's own checks;
# it takes hours, so it stays out of CI
signoff:
	NUM_CORES=$(NUM_CORES) bash scripts/signoff_steps.sh

clean-build:
	rm -rf $(BUILD)/*
